// Observe-only boundary-scan cell, used on the clock pin
module sd_observe_cell (
  input  logic tck,
  input  logic capture,
  input  logic shift,
  input  logic pin,
  input  logic serial_in,
  output logic serial_out
);

  logic capture_q;

  always_ff @(posedge tck) begin
    if (capture) begin
      capture_q <= pin;
    end else if (shift) begin
      capture_q <= serial_in;
    end
  end

  assign serial_out = capture_q;

endmodule
