// Status pins: registers that load on every other clk edge, or the scan outputs in test mode
module sd_status (
  input  logic       clk,
  input  logic       hard_rst_n,
  input  logic       ready,
  input  logic       drain_busy,
  input  logic       swap_pending,
  input  logic       test_mode,
  input  logic [3:0] scan_out,
  output logic [3:0] status
);

  // The status outputs are timed as two-cycle paths, which holds only because
  // these registers load on the phase enable alone. The phase survives a soft reset.
  logic       phase_q;
  logic [3:0] status_q;

  always_ff @(posedge clk or negedge hard_rst_n) begin
    if (!hard_rst_n) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= ~phase_q;
    end
  end

  always_ff @(posedge clk or negedge hard_rst_n) begin
    if (!hard_rst_n) begin
      status_q <= 4'b0000;
    end else if (phase_q) begin
      status_q <= {~status_q[3], swap_pending, drain_busy, ready};
    end
  end

  assign status = test_mode ? scan_out : status_q;

  // Checks start at the first falling edge of hard_rst_n, where the simulator
  // clears the registers, so that no power-up value is judged. Synthesis drops
  // the flag, which only assertions read.
  logic reset_seen = 1'b0;

  always @(negedge hard_rst_n) begin
    reset_seen <= 1'b1;
  end

  // two-cycle status path
  status_two_cycle: assert property (@(posedge clk) disable iff (!hard_rst_n)
    reset_seen && hard_rst_n && !phase_q |=> $stable(status_q));

endmodule
