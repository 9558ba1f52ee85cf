# Functional constraints without the TAP clock, which leaves the TAP's
# registers and tdo untimed
source constraints/func.sdc
delete_clock [get_clocks tck]
