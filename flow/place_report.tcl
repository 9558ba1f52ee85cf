# Setup of a placement in one mode at the slow corner, clocks ideal, with
# the worst path of each class of the histogram data flow
source flow/setup.tcl

set block [ord::get_db_block]
set mode [flow_env REPORT_MODE func]
set report_dir [flow_env REPORT_DIR build/place/modes]
file mkdir $report_dir

# A routed layout (REPORT_EXTRACT=1) is timed on its wires extracted as
# sign-off extracts them, with its tree, and then also reports hold at the
# fast corner.
set routed [flow_env REPORT_EXTRACT 0]
if {$routed} {
  set_propagated_clock [all_clocks]
  source flow/extract.tcl
  extract_signoff_wires
  foreach corner {slow fast} {
    write_signoff_spef $report_dir/$mode.$corner.spef $corner
    read_spef -corner $corner $report_dir/$mode.$corner.spef
    file delete $report_dir/$mode.$corner.spef
  }
  set parasitics "extracted, clocks propagated"
} else {
  estimate_parasitics -placement
  set parasitics "estimated, clocks ideal"
}

# Cells of each bank unit, by the bank number in their names (u_bank3 or
# g_upper.u_bank7)
set bank_cells [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_core\.(?:g_\w+\.)?u_bank([0-9]+)\.} $name -> bank]} {
    dict lappend bank_cells $bank $name
  }
}
if {[dict size $bank_cells] == 0} {
  flow_fail "no bank cells found"
}
set farthest [lindex [lsort -integer [dict keys $bank_cells]] end]

set skew_tables {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_*x16_* [[$inst getMaster] getName]]} {
    lappend skew_tables [string map {\\ {}} [$inst getName]]
  }
}

# name, start points and end points of each class
set all_bank_cells [concat {*}[dict values $bank_cells]]
set classes [list \
  event_inputs [get_ports {ev0_* ev1_*}] {} \
  status_outputs {} [get_ports status*] \
  gate_to_crossbar [get_cells u_core.u_gate*] [get_cells u_core.u_xbar.*] \
  crossbar_to_bank_$farthest [get_cells u_core.u_xbar.*] [get_cells [dict get $bank_cells $farthest]] \
  crossbar_to_any_bank [get_cells u_core.u_xbar.*] [get_cells $all_bank_cells] \
  bank_loop [get_cells $all_bank_cells] [get_cells $all_bank_cells] \
  skew_table_read [get_cells $skew_tables] [get_cells u_core.u_gate*] \
  response_data {} [get_pins -hierarchical u_core.u_regs.response_data*/D] \
  clock_gate_enables {} [get_pins -hierarchical */GATE] \
]

set lines [list [format "mode %s, corner slow, parasitics %s" $mode $parasitics]]
lappend lines [format "setup_wns_ns %.3f" [sta::worst_slack -max]]
lappend lines [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]]
if {$routed} {
  lappend lines [format "fast hold_wns_ns %.3f" [sta::worst_slack -min]]
  set path [lindex [find_timing_paths -path_delay min -from [get_ports {ev0_* ev1_*}] -group_path_count 1 -sort_by_slack] 0]
  lappend lines [format "fast hold event_inputs %.3f ns  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  set path [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
  lappend lines [format "fast hold worst %.3f ns  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set failing 0
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_max]
  if {$slack ne "" && $slack ne "INF" && $slack < 0} {
    incr failing
  }
}
lappend lines "failing_register_endpoints $failing"

set missing 0
foreach {name from to} $classes {
  set options {}
  if {$from ne ""} {
    lappend options -from $from
  }
  if {$to ne ""} {
    lappend options -to $to
  }
  set paths [find_timing_paths -path_delay max {*}$options -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    lappend lines "FAIL $name: no timed path"
    incr missing
    continue
  }
  set path [lindex $paths 0]
  lappend lines [format "%-24s %8.3f ns  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} > $report_dir/$mode.rpt
set channel [open $report_dir/$mode.txt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
if {$missing > 0} {
  flow_fail "$missing classes have no timed path"
}
