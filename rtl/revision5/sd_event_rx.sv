// Event receiver of one lane, with its boundary-scan cells and the capture flops at the pads.
// Every data pin passes through its boundary cell's mux into a capture flop on
// each rising clk edge, and the mux passes the pin unless EXTEST is the current
// instruction. The lane's 20 cells form its part of the boundary register, and
// lane 0 also holds the observe-only cell of the clock pin at the tdi end.
module sd_event_rx #(
  parameter bit OBSERVE_CLOCK = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pin_valid,
  input  logic       pin_ref,
  input  logic [7:0] pin_col,
  input  logic [9:0] pin_ts,
  input  logic       test_mode,
  input  logic       tck,
  input  logic       bsr_capture,
  input  logic       bsr_shift,
  input  logic       bsr_update,
  input  logic       bsr_extest,
  input  logic       bsr_si,
  output logic       bsr_so,
  output logic       ev_valid,
  output logic       ev_ref,
  output logic [7:0] ev_col,
  output logic [9:0] ev_ts
);

  // Bit i of this vector is bit i of the lane's part of the boundary
  // register, valid at bit 0 next to tdo and ts[9] at bit 19 next to tdi.
  logic [19:0] pins;
  logic [19:0] samples;
  logic [19:0] to_core;
  logic [20:0] chain;

  assign pins = {pin_ts, pin_col, pin_ref, pin_valid};

  // In scan test the cells sample 0, not the pins. The tester drives the pins
  // against clk then, and a capture from them into the tck domain would have
  // no time bound that the pads can meet.
  assign samples = pins & {20{~test_mode}};

  // clock observe cell
  if (OBSERVE_CLOCK) begin : g_clock
    sd_observe_cell u_bsc_clk (
      .tck        (tck),
      .capture    (bsr_capture),
      .shift      (bsr_shift),
      .pin        (clk),
      .serial_in  (bsr_si),
      .serial_out (chain[20])
    );
  end else begin : g_no_clock
    assign chain[20] = bsr_si;
  end

  // data pin cells, shifting from bit 19 towards bit 0
  for (genvar i = 0; i < 20; i++) begin : g_pin
    sd_boundary_cell u_bsc (
      .tck        (tck),
      .capture    (bsr_capture),
      .shift      (bsr_shift),
      .update     (bsr_update),
      .extest     (bsr_extest),
      .pin        (pins[i]),
      .sample     (samples[i]),
      .serial_in  (chain[i + 1]),
      .serial_out (chain[i]),
      .core       (to_core[i])
    );
  end

  assign bsr_so = chain[0];

  // capture flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
    end else begin
      ev_valid <= to_core[0];
    end
  end

  always_ff @(posedge clk) begin
    ev_ref <= to_core[1];
    ev_col <= to_core[9:2];
    ev_ts <= to_core[19:10];
  end

endmodule
