# Global and detailed placement, with scan chains stitched by location
source flow/setup.tcl

set block [ord::get_db_block]
set report_dir [flow_env REPORT_DIR build/place]
file mkdir $report_dir

check_macros
check_supplies
if {![check_setup -unconstrained_endpoints -no_clock]} {
  check_setup -verbose -unconstrained_endpoints -no_clock > $report_dir/unconstrained.rpt
  flow_fail "unconstrained endpoints or unclocked registers, listed in $report_dir/unconstrained.rpt"
}

keep_scan_tail
keep_revision_ties
note_area place_start

# Each status register just inside the core, level with its pad
proc place_status_at_pads {block} {
  set core [$block getCoreArea]
  set placed {}
  foreach inst [$block getInsts] {
    if {![regexp {u_status[./]status_q\[([0-3])\]} [string map {\\ {}} [$inst getName]] -> bit]} {
      continue
    }
    set pad [$block findInst pad_status_$bit]
    set pad_box [$pad getBBox]
    set x [expr {[$core xMax] - [dbu 30.0]}]
    set y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
    $inst setLocation $x $y
    puts [format "PLACE %s at %.1f %.1f um, beside pad_status_%s" [$inst getName] [microns $x] [microns $y] $bit]
    lappend placed $inst
  }
  return $placed
}

# PLACE_STATUS_BEFORE_GLOBAL puts the status registers beside their pads
# before global placement and holds them there through it, so that the
# placer draws their output muxes to the pads as well. Moved after
# placement, each register left its mux where it had stood, and on the
# 512-column part the status path lost 1.2 ns in the two long wires.
set status_held {}
if {[flow_env PLACE_STATUS_BEFORE_GLOBAL 0]} {
  set status_held [place_status_at_pads $block]
  foreach inst $status_held {
    $inst setPlacementStatus FIRM
  }
}

# Routing capacity as the router will see it, so that the placer spreads
# where the estimate is crowded. Metal2 carries most pin access.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 [flow_env ROUTE_METAL3_ADJUSTMENT 0.5]
set_global_routing_layer_adjustment Metal4-Metal5 0.15

global_placement -timing_driven -density [flow_env PLACE_DENSITY 0.6]
note_area place_global

# Scan chains: the scan flops in a serpentine through their places, strips
# of 60 um from south to north, cut into four chains of nearly equal length.
# Chain i runs from scan_in[i] to the input of tail buffer i, which the RTL
# puts in front of status[i]. No chain may end on a synchronizer's first
# stage, because that flop's input is asynchronous.
set strip [dbu 60.0]
set places {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set row [expr {$y / $strip}]
    lappend places [list $row [expr {$row % 2 == 0 ? $x : -$x}] $inst]
  }
}
set serpentine [lmap place [lsort -integer -index 0 [lsort -integer -index 1 $places]] {lindex $place 2}]
set flop_count [llength $serpentine]
if {$flop_count < 4} {
  flow_fail "only $flop_count scan flops"
}

for {set chain 0} {$chain < 4} {incr chain} {
  set tails {}
  foreach inst [$block getInsts] {
    if {[regexp "u_scan_tail\[./\]u_tail$chain\$" [$inst getName]]} {
      lappend tails $inst
    }
  }
  if {[llength $tails] != 1} {
    flow_fail "no single tail buffer for scan chain $chain"
  }
  set tail_input [[lindex $tails 0] findITerm A]
  set scan_input [$tail_input getNet]

  set flops [lrange $serpentine [expr {$chain * $flop_count / 4}] [expr {($chain + 1) * $flop_count / 4 - 1}]]
  set last [expr {[llength $flops] - 1}]
  for {set index $last} {$index > 0 && [regexp {stage1_q} [[lindex $flops $index] getName]]} {incr index -1} {}
  if {$index != $last} {
    set end_flop [lindex $flops $index]
    set flops [lreplace $flops $index $index]
    lappend flops $end_flop
  }

  set previous $scan_input
  foreach flop $flops {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set output [$flop findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain${chain}_[$flop getId]"]
    }
    set previous [$output getNet]
  }
  [lindex $tails 0] setDoNotTouch 0
  $tail_input disconnect
  $tail_input connect $previous
  [lindex $tails 0] setDoNotTouch 1
  puts "SCAN chain $chain: [llength $flops] flops from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}

# Slew, capacitance and fanout first, then setup: the placer's own sizing
# leaves weak gates on long wires, such as a nor2b_1 taking 1.6 ns to drive
# 0.14 pF in the register file's read path.
estimate_parasitics -placement
repair_design
note_area place_electrical
repair_timing -setup
note_area place_setup

# On the compact part the placer left the status registers up to 570 um
# south of their pads, and the status outputs have the least margin of any
# port path, so PLACE_STATUS_AT_PADS puts each register just inside the core
# level with its pad.
if {[flow_env PLACE_STATUS_AT_PADS 0]} {
  place_status_at_pads $block
}
foreach inst $status_held {
  $inst setPlacementStatus PLACED
}
connect_supplies
detailed_placement
check_placement
check_macros
check_supplies

# reports at the slow corner, clocks ideal
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} > $report_dir/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $report_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

write_summary $report_dir/summary.txt

write_def [flow_env OUTPUT_DEF $report_dir/sundial_chip.def]
write_verilog -remove_cells [ring_cells] [flow_env OUTPUT_NETLIST $report_dir/sundial_chip.v]

# A global route of the placement, for its overflow only
global_route -allow_congestion -verbose -congestion_report_file $report_dir/congestion.rpt
