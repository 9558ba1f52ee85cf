# A spectrum read stays pending after its data has come back, so the next command is taken beside it.
/end else if (spectrum_read_done) begin/{n;s/spectrum_read_pending <= 1'b0;/spectrum_read_pending <= 1'b1;/}
