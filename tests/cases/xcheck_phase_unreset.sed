# The status phase flop loses its reset, so the status pins never leave X.
/u_core\.u_status\.phase_q\$_DFF/,/;/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
