// Input boundary-scan cell with the EXTEST mux in front of the core
module sd_boundary_cell (
  input  logic tck,
  input  logic capture,
  input  logic shift,
  input  logic update,
  input  logic extest,
  input  logic pin,
  input  logic sample,
  input  logic serial_in,
  output logic serial_out,
  output logic core
);

  logic capture_q;
  logic update_q;

  // capture and shift stage
  always_ff @(posedge tck) begin
    if (capture) begin
      capture_q <= sample;
    end else if (shift) begin
      capture_q <= serial_in;
    end
  end

  // update stage, on the falling edge as in Update-DR
  always_ff @(negedge tck) begin
    if (update) begin
      update_q <= capture_q;
    end
  end

  // Keep this a plain mux. It sits between the pad and the capture flop, and
  // its delay is paid from the event input budget.
  assign core = extest ? update_q : pin;

  assign serial_out = capture_q;

endmodule
