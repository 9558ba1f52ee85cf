# A swap no longer marks the drain busy, so the fitter finishes a frame that no drain started.
s/drain_busy <= 1'b1;/drain_busy <= 1'b0;/
