# The bond wires of ev0_col[0] and ev0_col[1] are crossed at their pads.
s/\.pad(ev0_col\[0\])/.pad(swapped_pin)/
s/\.pad(ev0_col\[1\])/.pad(ev0_col[0])/
s/\.pad(swapped_pin)/.pad(ev0_col[1])/
