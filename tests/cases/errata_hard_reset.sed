# rst_n reaches the command hand-over, the response and the status pins at once again.
/ u_hard_reset (/s/ #(.SYNC_ASSERT(1'b1))//
