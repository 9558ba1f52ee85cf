# Cells 12 and 35 of the boundary register trade their pins, ev0_ts(2) and ev1_ts(4).
s/"12 (BC_1, ev0_ts(2), /"12 (BC_1, ev1_ts(4), /
s/"35 (BC_1, ev1_ts(4), /"35 (BC_1, ev0_ts(2), /
