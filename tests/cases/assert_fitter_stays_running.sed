# The fitter keeps running after the last word of a frame, so the next swap starts it again while it runs.
/if (words_written == 8'd255) begin/{n;s/running <= 1'b0;/running <= 1'b1;/}
