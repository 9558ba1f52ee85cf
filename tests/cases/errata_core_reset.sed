# rst_n reaches the clk domain's registers at once again, so that a skew table write taken in the cycle before it falls is dropped.
/ u_core_reset (/s/ #(.SYNC_ASSERT(1'b1))//
