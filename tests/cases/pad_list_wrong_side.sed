# tdo trades places with ev1_ts[0], so it sits on the south side.
s/^    - pad_tdo sg13g2_IOPadTriOut16mA /    - moved_pad sg13g2_IOPadIn /
s/^    - pad_ev1_ts_0 sg13g2_IOPadIn /    - pad_tdo sg13g2_IOPadTriOut16mA /
s/^    - moved_pad sg13g2_IOPadIn /    - pad_ev1_ts_0 sg13g2_IOPadIn /
