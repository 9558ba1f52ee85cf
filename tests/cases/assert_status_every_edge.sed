# The status registers load at every edge instead of on the phase enable.
s/end else if (phase_q) begin/end else begin/
