# The scan input of the status phase flop is tied low, which cuts its chain in two.
/u_core\.u_status\.phase_q\$_DFF/,/;/s/\.SCD([^)]*)/.SCD(1'b0)/
