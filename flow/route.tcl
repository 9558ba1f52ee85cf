# Global and detailed routing, with fillers and antenna repair
source flow/setup.tcl

set block [ord::get_db_block]
set report_dir [flow_env REPORT_DIR build/route]
keep_scan_tail
keep_spares
file mkdir $report_dir
note_area route_start
set_propagated_clock [all_clocks]

# Metal2 carries most of the pin access, so the global router leaves it a
# third of its tracks free. Metal5 shares the macros' area with their straps.
# Half of Metal3 is held back to speed up detailed routing where there is
# room; the compact part's bank channels need more of it
# (ROUTE_METAL3_ADJUSTMENT).
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 [flow_env ROUTE_METAL3_ADJUSTMENT 0.5]
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Global route: no overflow is accepted.
if {[catch {global_route -congestion_report_file $report_dir/congestion.rpt -verbose} message]} {
  flow_fail "global route: $message"
}

# Timing at global route decides whether detailed routing is worth running.
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} > $report_dir/global_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $report_dir/global_hold.rpt
set global_setup [sta::worst_slack -max]
set global_hold [sta::worst_slack -min]
puts [format "ROUTE at global route: setup WNS %.3f ns, hold WNS %.3f ns" $global_setup $global_hold]
set least_setup [flow_env ROUTE_LEAST_SETUP -0.3]
if {$global_setup < $least_setup} {
  flow_fail [format "setup misses by %.3f ns at global route, more than %.3f" $global_setup $least_setup]
}

# Repairs on the global routes
# The tck tree and the input pads read slower here than on the placement,
# and the hold margin of the clock tree step was used up on the TAP inputs.
global_route -start_incremental
repair_design
note_area route_func_electrical
repair_timing -setup -setup_margin [flow_env ROUTE_SETUP_MARGIN 0.3]
note_area route_func_setup
repair_timing -hold -hold_margin 0.1
note_area route_func_hold
connect_supplies
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
set repaired_setup [sta::worst_slack -max]
set repaired_hold [sta::worst_slack -min]
puts [format "ROUTE after repair on global routes: setup WNS %.3f ns, hold WNS %.3f ns" $repaired_setup $repaired_hold]
write_summary $report_dir/summary.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} > $report_dir/repaired_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $report_dir/repaired_hold.rpt

# Hold in shift mode on the global routes, as after the clock tree. The
# event inputs have no 1 ns floor there, and the margin of the clock tree
# step did not cover what routing added to the tree. Extraction takes a
# further 0.03 ns (median) to 0.26 ns of hold from the chain links, which a
# blanket margin would pay for on all 6,400 of them, so the few that miss
# on the extracted routes are left to the ECO step. The functional
# constraints are gone from the session after this.
read_checked_sdc [flow_env SHIFT_SDC constraints/shift.sdc] shift
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin 0.1
note_area route_shift_hold
connect_supplies
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
set shift_hold [sta::worst_slack -min]
puts [format "ROUTE shift mode after repair on global routes: hold WNS %.3f ns" $shift_hold]

# Antenna diodes where the global routes already break the ratio
repair_antennas sg13g2_antennanp -ratio_margin 10
note_area route_antenna
connect_supplies
check_placement

# Fillers go in before detailed routing, so that the router sees their
# rails. Decap cells are left out because they break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement

detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

# Antennas left after the router's own repair
if {[check_antennas] > 0} {
  repair_antennas sg13g2_antennanp
  note_area route_antenna_after_routing
  connect_supplies
  detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
}
set antennas [check_antennas -report_file $report_dir/antenna.rpt]
drt::check_drc -output_file $report_dir/drc.rpt
set markers [regexp -all -line {^violation type} [read [open $report_dir/drc.rpt]]]

# The flow's figures are those of the global routes. The router's own
# extraction reads the pad pins' metal as 1.6 pF of wire on every pad net,
# which sign-off's extraction does not, so timing on routed wires is left
# to sign-off.
set summary [open $report_dir/summary.txt a]
puts $summary [format "global_setup_wns_ns %.3f" $global_setup]
puts $summary [format "global_hold_wns_ns %.3f" $global_hold]
puts $summary [format "repaired_global_setup_wns_ns %.3f" $repaired_setup]
puts $summary [format "repaired_global_hold_wns_ns %.3f" $repaired_hold]
puts $summary [format "shift_global_hold_wns_ns %.3f" $shift_hold]
puts $summary "antenna_violations $antennas"
puts $summary "router_markers $markers"
close $summary

note_area route_end
write_def [flow_env OUTPUT_DEF $report_dir/sundial_chip.def]
write_verilog -remove_cells [ring_cells] [flow_env OUTPUT_NETLIST $report_dir/sundial_chip.v]
