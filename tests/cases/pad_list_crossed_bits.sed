# ev0_col[7] and ev0_col[6] trade places on the west side.
s/^    - pad_ev0_col_6 /    - crossed_pad /
s/^    - pad_ev0_col_7 /    - pad_ev0_col_6 /
s/^    - crossed_pad /    - pad_ev0_col_7 /
