// Fitter: drains the finished frame's buffers and writes the spectrum
//
// Each of the LANES lanes takes every LANES-th bank and queues one spectrum word
// per column. The writer here hands the queued words to the spectrum store, lowest
// lane first, and holds each until the store takes it. The frame is done when the
// 256th word has been taken. Each lane has its own clock gate, so a lane that
// has finished its banks, or has only masked ones, stops while the others drain.
module sd_fitter #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        clk_free,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        start,
  input  logic [7:0]  weight [32],
  input  logic [4:0]  gate_first,
  input  logic [4:0]  gate_last,
  input  logic [3:0]  mask,
  input  logic        buffer,
  input  logic [3:0]  bank_old_busy,
  output logic [3:0]  drain_valid,
  output logic [9:0]  drain_address [4],
  output logic [3:0]  drain_buffer,
  input  logic [3:0]  drain_data_valid,
  input  logic [31:0] drain_data [4],
  output logic        spectrum_write,
  output logic [7:0]  spectrum_address,
  output logic [47:0] spectrum_data,
  input  logic        spectrum_ready,
  output logic        busy,
  output logic        done,
  output logic        clock_request
);

  // lanes
  logic        lane_issue_read [LANES];
  logic [1:0]  lane_issue_bank [LANES];
  logic [9:0]  lane_issue_address [LANES];
  logic        lane_result_valid [LANES];
  logic [7:0]  lane_result_address [LANES];
  logic [47:0] lane_result_data [LANES];
  logic        lane_result_pop [LANES];
  logic        lane_clock_request [LANES];
  logic        lane_clk [LANES];

  // The lane gates take the free-running clock beside the fitter's root gate,
  // so that no register of a lane sits a gate deeper in the clock tree.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    sd_clock_gate u_clock_gate (
      .clk         (clk_free),
      .enable      (lane_clock_request[lane]),
      .test_enable (test_mode),
      .gated_clk   (lane_clk[lane])
    );

    sd_fitter_lane #(
      .LANES (LANES),
      .LANE  (lane)
    ) u_lane (
      .clk              (lane_clk[lane]),
      .rst_n            (rst_n),
      .start            (start),
      .weight           (weight),
      .gate_first       (gate_first),
      .gate_last        (gate_last),
      .mask             (mask),
      .bank_old_busy    (bank_old_busy),
      .issue_read       (lane_issue_read[lane]),
      .issue_bank       (lane_issue_bank[lane]),
      .issue_address    (lane_issue_address[lane]),
      .drain_data_valid (drain_data_valid),
      .drain_data       (drain_data),
      .result_valid     (lane_result_valid[lane]),
      .result_address   (lane_result_address[lane]),
      .result_data      (lane_result_data[lane]),
      .result_pop       (lane_result_pop[lane]),
      .clock_request    (lane_clock_request[lane])
    );
  end

  // drain ports, one lane per bank
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    localparam int OWNER = bank % LANES;

    assign drain_valid[bank] = lane_issue_read[OWNER] & (lane_issue_bank[OWNER] == 2'(bank));
    assign drain_address[bank] = lane_issue_address[OWNER];
    assign drain_buffer[bank] = buffer;
  end

  // writer
  logic        pick_valid;
  logic [1:0]  pick;
  logic [7:0]  pick_address;
  logic [47:0] pick_data;
  logic        write_free;
  logic        load;

  always_comb begin
    pick_valid = 1'b0;
    pick = 2'd0;
    pick_address = lane_result_address[0];
    pick_data = lane_result_data[0];
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_result_valid[lane]) begin
        pick_valid = 1'b1;
        pick = 2'(lane);
        pick_address = lane_result_address[lane];
        pick_data = lane_result_data[lane];
      end
    end
  end

  assign write_free = ~spectrum_write | spectrum_ready;
  assign load = write_free & pick_valid;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pop
    assign lane_result_pop[lane] = load & (pick == 2'(lane));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spectrum_write <= 1'b0;
    end else if (write_free) begin
      spectrum_write <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      spectrum_address <= pick_address;
      spectrum_data <= pick_data;
    end
  end

  // frame progress
  logic       running;
  logic       accepted;
  logic [7:0] words_written;

  assign accepted = spectrum_write & spectrum_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      words_written <= 8'd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
      end
      if (accepted) begin
        words_written <= words_written + 8'd1;
        if (words_written == 8'd255) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // Busy includes the start cycle, so that the register file cannot start again
  // before the lanes have seen start.
  assign busy = running | start;

  // The clock also runs in the done cycle, because done needs one more edge to fall.
  assign clock_request = start | running | done;

  // Checks start at the first falling edge of rst_n, where the simulator
  // clears the registers, so that no power-up value is judged. Synthesis drops
  // the flag, which only assertions read.
  logic reset_seen = 1'b0;

  always @(negedge rst_n) begin
    reset_seen <= 1'b1;
  end

  // no start while running
  property start_when_idle;
    @(posedge clk) disable iff (!rst_n) reset_seen && rst_n && start |-> ~running;
  endproperty

  check_start_when_idle: assert property (start_when_idle);

endmodule
