# A swap no longer waits for the drain, so a held request swaps the buffers while the fitter still reads one.
s/assign swap = swap_request \&\& !drain_busy \&\& /assign swap = swap_request \&\& /
