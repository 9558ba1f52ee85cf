// Event receiver of one lane, with its boundary-scan cells and the capture flops at the pads.
// Every data pin passes through its boundary cell's mux into a capture flop on
// each rising clk edge, and the mux passes the pin unless EXTEST is the current
// instruction. The lane's cells (20 with an 8-bit column, 21 with a 9-bit one)
// form its part of the boundary register, and lane 0 also holds the
// observe-only cell of the clock pin at the tdi end.
module sd_event_rx #(
  parameter int COLUMN_BITS   = 8,
  parameter bit OBSERVE_CLOCK = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pin_valid,
  input  logic       pin_ref,
  input  logic [COLUMN_BITS-1:0] pin_col,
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
  output logic [COLUMN_BITS-1:0] ev_col,
  output logic [9:0] ev_ts
);

  localparam int PINS = COLUMN_BITS + 12;

  // Bit i of this vector is bit i of the lane's part of the boundary
  // register, valid at bit 0 next to tdo and ts[9] at the top next to tdi.
  logic [PINS-1:0] pins;
  logic [PINS-1:0] samples;
  logic [PINS-1:0] to_core;
  logic [PINS:0]   chain;

  assign pins = {pin_ts, pin_col, pin_ref, pin_valid};

  // In scan test the cells sample 0, not the pins. The tester drives the pins
  // against clk then, and a capture from them into the tck domain would have
  // no time bound that the pads can meet.
  assign samples = pins & {PINS{~test_mode}};

  // clock observe cell
  if (OBSERVE_CLOCK) begin : g_clock
    sd_observe_cell u_bsc_clk (
      .tck        (tck),
      .capture    (bsr_capture),
      .shift      (bsr_shift),
      .pin        (clk),
      .serial_in  (bsr_si),
      .serial_out (chain[PINS])
    );
  end else begin : g_no_clock
    assign chain[PINS] = bsr_si;
  end

  // data pin cells, shifting from the top towards bit 0
  for (genvar i = 0; i < PINS; i++) begin : g_pin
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
    ev_col <= to_core[COLUMN_BITS+1:2];
    ev_ts <= to_core[PINS-1:COLUMN_BITS+2];
  end

endmodule
