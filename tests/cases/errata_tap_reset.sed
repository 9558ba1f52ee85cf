# The TAP reset reaches the BIST request's synchronizer at once again, not at the next clk edge.
/ u_tap_reset (/s/ #(.SYNC_ASSERT(1'b1))//
