# Revision 2 on the revision 1 base: the table refusal during BIST
#
# RTL: table_blocked = table_lane_enabled | bist_busy | bist_starting in the
# register file, and table_access = table_request & ~bist_run in each gate
# unit. The nets below are the base's, each checked against its driver.
#
#   net       function in the base                        driver
#   _05528_   ~table_lane_enabled (three loads, all in    a22oi _26766_
#             the table request, flag and response cones)
#   net3329   ~bist_busy (~u_mbist.run)                   inverter rebuffer3329
#   _08818_   ~bist_starting (~u_mbist.start)             or4 _30056_
#   _04259_   ~table_access of gate unit 0, from          or2 _25501_, pin B
#             table_request and bist_hold (_04258_)
#   _04301_   the same for gate unit 1, pin B on _04300_  or2 _25543_
#             (bist_hold) behind a repair buffer
#
# The loads of ~table_lane_enabled move to ~table_blocked, made by a spare
# NAND3 of the three enables and a spare inverter. Each gate unit's OR2 takes
# bist_run on the pin that had bist_hold.

set lane_open [expect_driver _05528_ _26766_ sg13g2_a22oi_1]
set run_low [expect_driver net3329 rebuffer3329 sg13g2_inv_1]
set start_low [expect_driver _08818_ _30056_ sg13g2_or4_1]
set run [expect_driver {u_core.u_mbist.run} {u_core.u_mbist.run$_DFFE_PP0P_} sg13g2_sdfrbpq_2]
expect_driver _04259_ _25501_ sg13g2_or2_1
expect_driver _04301_ _25543_ sg13g2_or2_1
expect_pin _25501_ B _04258_
expect_pin _25543_ B _04300_

# register file: refusal during BIST
set loads [loads_of $lane_open]
if {[llength $loads] != 3} {
  flow_fail "ECO: _05528_ has [llength $loads] loads, not the three of the base"
}
set nand [take_spare nand3_1 [concat $loads [$lane_open getITerms]]]
set inverter [take_spare inv_1 [list [$nand findITerm Y]]]
set blocked [new_net eco2_table_blocked]
set table_open [new_net eco2_table_open]
join_pin $nand A $lane_open
join_pin $nand B $run_low
join_pin $nand C $start_low
join_pin $nand Y $blocked
join_pin $inverter A $blocked
join_pin $inverter Y $table_open
foreach iterm $loads {
  join_pin [$iterm getInst] [[$iterm getMTerm] getName] $table_open
}

# gate units: table access held off by the run alone
# Gate unit 0's OR2 joins the run net, which already reaches that unit.
# Gate unit 1, at the south edge, has only the complement (net3329), so a
# spare inverter there makes the run again rather than a wire from the
# controller across the die, which cost the run flop 0.1 ns in a trial.
join_pin [find_inst _25501_] B $run
set gate1_or [find_inst _25543_]
set gate1_inverter [take_spare inv_1 [list [$gate1_or findITerm B]]]
set gate1_run [new_net eco2_gate1_run]
join_pin $gate1_inverter A $run_low
join_pin $gate1_inverter Y $gate1_run
join_pin $gate1_or B $gate1_run

# revision 2: IDCODE version 0x2, ID low byte 0x02
foreach bit {0 1 8 9} {
  swap_revision_bit $bit
}
