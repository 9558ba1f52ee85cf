# The engine drops BIST_EN at the edge after its last march access instead of two cycles later.
s/^\( *\)state <= LEAVE;/\1state <= LEAVE;\n\1bist_enable <= 1'b0;/
