`timescale 1ns/1ps
// Latency of one lane into one bank, from the capture edge to the macro's port A write

// The released parts' RTL has no column parameter, so the units get one only
// when the build names the column count.
`ifdef SUNDIAL_COLUMNS
`define COLUMN_PARAMETER #(.COLUMN_BITS($clog2(`SUNDIAL_COLUMNS)))
`define RECEIVER_PARAMETERS #(.COLUMN_BITS($clog2(`SUNDIAL_COLUMNS)), .OBSERVE_CLOCK(0))
`else
`define SUNDIAL_COLUMNS 256
`define COLUMN_PARAMETER
`define RECEIVER_PARAMETERS #(.OBSERVE_CLOCK(0))
`endif

module latency_tb;

  localparam real PERIOD_NS = 10.0;
  localparam int EVENTS = 200;
  localparam int LATENCY_GOAL = 9;

  // Bank 0 on the 256-column parts, as released. On the 512-column part the
  // last bank, whose channel is the farthest route from the broadcast root.
  localparam int COLUMNS = `SUNDIAL_COLUMNS;
  localparam int COLUMN_BITS = $clog2(COLUMNS);
  localparam int BANKS = COLUMNS / 64;
  localparam int BANK = (COLUMNS > 256) ? BANKS - 1 : 0;
  localparam int FIRST_COLUMN = 64 * BANK;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // pins of lane 0
  logic                   pin_valid = 1'b0;
  logic [COLUMN_BITS-1:0] pin_col = '0;
  logic [9:0]             pin_ts = '0;

  // root clock gates as in the core
  logic lane_clock_request;
  logic bank_clock_request;
  logic gate_clock_request;
  logic bank_own_request;
  logic [BANKS-1:0] slot_request;
  logic clk_lane;
  logic clk_bank;

  sd_clock_gate u_gate_lane (
    .clk         (clk),
    .enable      (lane_clock_request),
    .test_enable (1'b0),
    .gated_clk   (clk_lane)
  );

  sd_clock_gate u_gate_bank (
    .clk         (clk),
    .enable      (bank_clock_request),
    .test_enable (1'b0),
    .gated_clk   (clk_bank)
  );

  // receiver
  logic                   rx_valid;
  logic                   rx_ref;
  logic [COLUMN_BITS-1:0] rx_col;
  logic [9:0]             rx_ts;
  logic                   bsr_out;

  sd_event_rx `RECEIVER_PARAMETERS u_rx (
    .clk         (clk),
    .rst_n       (rst_n),
    .pin_valid   (pin_valid),
    .pin_ref     (1'b0),
    .pin_col     (pin_col),
    .pin_ts      (pin_ts),
    .test_mode   (1'b0),
    .tck         (1'b0),
    .bsr_capture (1'b0),
    .bsr_shift   (1'b0),
    .bsr_update  (1'b0),
    .bsr_extest  (1'b0),
    .bsr_si      (1'b0),
    .bsr_so      (bsr_out),
    .ev_valid    (rx_valid),
    .ev_ref      (rx_ref),
    .ev_col      (rx_col),
    .ev_ts       (rx_ts)
  );

  // gate unit with its skew table
  logic [12:0] edges [33];
  logic        centroid_load = 1'b0;
  logic        gate_valid;
  logic [COLUMN_BITS-1:0] gate_col;
  logic [4:0]  gate_bin;
  logic        gate_frame;
  logic        gate_gated;
  logic        table_request = 1'b0;
  logic        table_write = 1'b0;
  logic [COLUMN_BITS-1:0] table_address = '0;
  logic [15:0] table_write_data = '0;
  logic [15:0] table_read_data;
  logic        table_done;
  logic        gate_bist_fail;
  logic        gate_bist_done;

  initial begin
    for (int i = 0; i < 33; i++) edges[i] = 13'(16 * i);
  end

  sd_gate_unit `COLUMN_PARAMETER u_gate (
    .clk              (clk_lane),
    .clk_free         (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .in_valid         (rx_valid & ~rx_ref),
    .in_col           (rx_col),
    .in_ts            (rx_ts),
    .centroid         (10'd0),
    .centroid_load    (centroid_load),
    .edges            (edges),
    .collect_buffer   (1'b0),
    .out_valid        (gate_valid),
    .out_col          (gate_col),
    .out_bin          (gate_bin),
    .out_frame        (gate_frame),
    .out_gated        (gate_gated),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_read_data  (table_read_data),
    .table_done       (table_done),
    .bist_run         (1'b0),
    .bist_fail        (gate_bist_fail),
    .bist_done        (gate_bist_done),
    .clock_request    (gate_clock_request)
  );

  // crossbar, lane 1 idle
  logic [BANKS-1:0] frame_mask [2];
  logic [BANKS-1:0] bank_clearing;
  logic [1:0]       slot_valid   [BANKS];
  logic [9:0]       slot_address [BANKS][2];
  logic [1:0]       slot_half    [BANKS];
  logic [1:0]       slot_frame   [BANKS];
  logic [1:0]       lane_masked;
  logic             bank_busy_clearing;

  assign frame_mask[0] = '0;
  assign frame_mask[1] = '0;
  assign bank_clearing = BANKS'(bank_busy_clearing) << BANK;

  sd_hist_xbar `COLUMN_PARAMETER u_xbar (
    .clk_lane      ({1'b0, clk_lane}),
    .clk_bank      (BANKS'(clk_bank) << BANK),
    .rst_n         (rst_n),
    .lane0_valid   (gate_valid),
    .lane0_col     (gate_col),
    .lane0_bin     (gate_bin),
    .lane0_frame   (gate_frame),
    .lane1_valid   (1'b0),
    .lane1_col     ('0),
    .lane1_bin     (5'd0),
    .lane1_frame   (1'b0),
    .frame_mask    (frame_mask),
    .bank_clearing (bank_clearing),
    .slot_valid    (slot_valid),
    .slot_address  (slot_address),
    .slot_half     (slot_half),
    .slot_frame    (slot_frame),
    .lane_masked   (lane_masked),
    .slot_request  (slot_request)
  );

  // as in the core
  assign lane_clock_request = gate_clock_request | lane_masked[0];
  assign bank_clock_request = bank_own_request | slot_request[BANK];

  // the measured bank, with no drain and no BIST
  logic [1:0]  accepted;
  logic [1:0]  lost;
  logic        old_busy;
  logic        drain_data_valid;
  logic [31:0] drain_data;
  logic [1:0]  bank_bist_fail;
  logic [1:0]  bank_bist_done;

  sd_hist_bank u_bank (
    .clk              (clk_bank),
    .clk_free         (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .slot_valid       (slot_valid[BANK]),
    .slot_address     (slot_address[BANK]),
    .slot_half        (slot_half[BANK]),
    .slot_frame       (slot_frame[BANK]),
    .accepted         (accepted),
    .lost             (lost),
    .collect_buffer   (1'b0),
    .old_busy         (old_busy),
    .clear_one        (1'b0),
    .clear_one_buffer (1'b0),
    .clearing         (bank_busy_clearing),
    .drain_valid      (1'b0),
    .drain_address    (10'd0),
    .drain_buffer     (1'b1),
    .drain_data_valid (drain_data_valid),
    .drain_data       (drain_data),
    .bist_run         (1'b0),
    .bist_fail        (bank_bist_fail),
    .bist_done        (bank_bist_done),
    .clock_request    (bank_own_request)
  );

  // rising edges numbered from 1, the one at half a period; the last one at or before now
  function automatic longint edge_now();
    return longint'($floor(($realtime - PERIOD_NS / 2.0) / PERIOD_NS + 0.001)) + 1;
  endfunction

  // port A of the collecting buffer's macro wrapper, seen at the edge that takes the write
  longint write_edge = -1;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  bit          watching = 0;

  always @(posedge clk_bank) begin
    if (watching && u_bank.u_buf0.write_enable) begin
      write_edge = edge_now();
      write_address = u_bank.u_buf0.write_address;
      write_data = u_bank.u_buf0.write_data;
    end
  end

  int failures = 0;
  int counts [64][32];
  int skew [64];
  int worst = 0;
  bit [31:0] random_state = 32'h1234_5678;

  function automatic int random_range(int low, int high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return low + int'(random_state % (high - low + 1));
  endfunction

  task automatic write_skew(input int column, input int value);
    @(posedge clk);
    #2.5;
    table_request = 1'b1;
    table_write = 1'b1;
    table_address = COLUMN_BITS'(FIRST_COLUMN + column);
    table_write_data = 16'(value);
    @(posedge clk);
    #2.5;
    table_request = 1'b0;
    table_write = 1'b0;
    repeat (4) @(posedge clk);
  endtask

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state ^= 32'(seed) * 32'h9E37_79B9;
    // reset rises for a few cycles and falls again, so that the asynchronous
    // resets behind the synchronizers see a falling edge
    repeat (3) @(posedge clk);
    #3.1;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #3.1;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #3.1;
    rst_n = 1'b1;
    @(posedge clk);
    #2.5;
    centroid_load = 1'b1;
    @(posedge clk);
    #2.5;
    centroid_load = 1'b0;

    for (int c = 0; c < 64; c++) begin
      skew[c] = random_range(0, 40);
      write_skew(c, skew[c]);
      for (int b = 0; b < 32; b++) counts[c][b] = 0;
    end
    wait (!bank_busy_clearing);
    repeat (20) @(posedge clk);
    watching = 1;

    // single events, each after the pipeline has gone idle
    for (int n = 0; n < EVENTS; n++) begin
      int column = random_range(0, 63);
      int t = random_range(0, 511);
      int bin = t / 16;
      longint capture;
      int latency;
      repeat (random_range(20, 60)) @(posedge clk);
      #2.5;
      pin_valid = 1'b1;
      pin_col = COLUMN_BITS'(FIRST_COLUMN + column);
      pin_ts = 10'(t + skew[column]);
      capture = edge_now() + 1;
      write_edge = -1;
      @(posedge clk);
      #2.5;
      pin_valid = 1'b0;
      repeat (LATENCY_GOAL + 8) @(posedge clk);
      counts[column][bin]++;
      if (write_edge < 0) begin
        failures++;
        $display("BENCH FAIL latency: event %0d (column %0d, bin %0d) was never written", n, FIRST_COLUMN + column, bin);
        continue;
      end
      latency = int'(write_edge - capture) + 1;
      if (latency > worst) worst = latency;
      if (write_address != 10'({column[5:0], bin[4:1]})) begin
        failures++;
        $display("BENCH FAIL latency: event %0d written at word %0d, expected %0d", n, write_address,
                 {column[5:0], bin[4:1]});
      end else if (write_data[16 * bin[0] +: 16] != 16'(counts[column][bin])) begin
        failures++;
        $display("BENCH FAIL latency: column %0d bin %0d written as %0d, expected %0d", FIRST_COLUMN + column, bin,
                 write_data[16 * bin[0] +: 16], counts[column][bin]);
      end
    end

    $display("latency of bank %0d, columns %0d to %0d", BANK, FIRST_COLUMN, FIRST_COLUMN + 63);
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > LATENCY_GOAL) begin
      failures++;
      $display("BENCH FAIL latency: %0d cycles from capture to the bin write, the goal is %0d", worst, LATENCY_GOAL);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL latency: %0d failures", failures);
    end
  end

  initial begin
    #(2_000_000);
    $fatal(1, "BENCH FAIL latency: watchdog");
  end

endmodule
