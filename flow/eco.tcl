# Timing ECO on the routed layout, on extracted wires in every mode

source flow/setup.tcl

set block [ord::get_db_block]
set report_dir [flow_env REPORT_DIR build/eco]
set design_netlist [flow_env DESIGN_NETLIST [file rootname $design_def].v]
set output_def [flow_env OUTPUT_DEF $report_dir/sundial_chip.def]
set output_netlist [flow_env OUTPUT_NETLIST $report_dir/sundial_chip.v]
file mkdir $report_dir
keep_scan_tail
keep_spares
set started [clock seconds]

# modes
# The first mode takes over the session's corners slow and fast. The other
# modes get scenes of their own, which time the same libraries and wires.
set modes [list \
  func [flow_env MODE_SDC constraints/func.sdc] \
  shift [flow_env SHIFT_SDC constraints/shift.sdc] \
  bist [flow_env BIST_SDC constraints/bist.sdc]]
foreach {mode sdc} $modes {
  read_checked_sdc $sdc $mode
}

set libraries(slow) [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set libraries(fast) [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $sram_masters {
  lappend libraries(slow) $sram_dir/lib/${master}_slow_1p08V_125C.lib
  lappend libraries(fast) $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

proc scene_of {mode corner} {
  return [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
}

# extraction
source flow/extract.tcl

proc extract_wires {stage} {
  extract_signoff_wires
  foreach corner {slow fast} {
    set spef $::report_dir/${stage}_$corner.spef
    write_signoff_spef $spef $corner
    read_spef -corner $corner $spef
    read_spef -name wires_$corner $spef
    file delete $spef
  }
}

# Pad cells drive the board's 10 pF beyond their own Liberty limits, and
# sign-off holds those pins to the tables instead, so limit counts leave
# them out.
set pad_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad]} {
    dict set pad_cells [$inst getName] 1
  }
}

proc limit_violators {scene file} {
  report_check_types -violators -max_slew -max_capacitance -max_fanout -scenes $scene > $file
  set counts {slew 0 cap 0 fanout 0}
  set kind ""
  set source [open $file]
  foreach line [split [read $source] \n] {
    switch -regexp -- $line {
      {^max slew} { set kind slew }
      {^max capacitance} { set kind cap }
      {^max fanout} { set kind fanout }
      {VIOLATED} {
        set pin [lindex $line 0]
        set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
        if {$kind ne "" && ![dict exists $::pad_cells $inst]} {
          dict incr counts $kind
        }
      }
    }
  }
  close $source
  return $counts
}

proc failing_ends {scene side {limit 0}} {
  return [llength [find_timing_paths -path_delay $side -scenes $scene -slack_max $limit \
    -group_path_count 100000 -endpoint_path_count 1]]
}

# Hold counts as failing below a target above zero, since extraction and
# sign-off differ by a few picoseconds and the release holds 0.05 ns. Setup
# counts as failing below 0.25 ns, since the release holds 0.20 ns and the
# global routes misjudge the long wires of weak cells (a clock gate's enable
# came out at +0.12 ns).
set hold_target [flow_env ECO_HOLD_TARGET 0.06]
set setup_target [flow_env ECO_SETUP_TARGET 0.25]

# Every mode at both corners: worst setup and hold, failing ends and broken
# limits, one line each. Returns the number of violations and keeps them by
# kind in failing().
proc report_modes {stage} {
  array set ::failing {setup 0 hold 0 limits 0}
  set summary [open $::report_dir/${stage}_summary.txt w]
  foreach {mode sdc} $::modes {
    set_mode $mode
    foreach corner {slow fast} {
      set scene [scene_of $mode $corner]
      set prefix $::report_dir/${stage}_${mode}_$corner
      report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew cap fanout} > ${prefix}_setup.rpt
      report_checks -path_delay min -scenes $scene -group_path_count 5 -fields {slew cap fanout} > ${prefix}_hold.rpt
      set setup [worst_slack -max -scene $scene]
      set hold [worst_slack -min -scene $scene]
      set setup_ends [failing_ends $scene max $::setup_target]
      set hold_ends [failing_ends $scene min $::hold_target]
      set limits [limit_violators $scene ${prefix}_limits.rpt]
      set line [format "ECO %s %s %s: setup %.3f ns (%d failing), hold %.3f ns (%d under target), slew %d, cap %d, fanout %d" \
        $stage $mode $corner $setup $setup_ends $hold $hold_ends \
        [dict get $limits slew] [dict get $limits cap] [dict get $limits fanout]]
      puts $line
      puts $summary $line
      incr ::failing(setup) $setup_ends
      incr ::failing(hold) $hold_ends
      incr ::failing(limits) [expr {[dict get $limits slew] + [dict get $limits cap] + [dict get $limits fanout]}]
    }
  }
  close $summary
  set_mode func
  return [expr {$::failing(setup) + $::failing(hold) + $::failing(limits)}]
}

extract_wires before
foreach {mode sdc} $modes {
  if {$mode ne "func"} {
    foreach corner {slow fast} {
      define_scene [scene_of $mode $corner] -mode $mode -liberty $libraries($corner) -spef wires_$corner
    }
  }
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
set violations [report_modes before]

if {$violations == 0} {
  puts "ECO nothing violates in any mode; the routed layout goes on unchanged"
  # The copies take the time of writing, since make compares it with the
  # inputs' checksums and would run the step again.
  foreach {source target} [list $design_def $output_def $design_netlist $output_netlist] {
    file copy -force $source $target
    file mtime $target [clock seconds]
  }
  exit 0
}
puts "ECO $violations violations before repair"

# Each net's pins with their cell, master and place, so that the nets that
# a repair touched can be found and routed again.
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}

proc cell_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

# repair
note_area eco_start
remove_fillers
set pins_before [net_pins]
set places_before [cell_places]
set cells_before [llength [$block getInsts]]

# Each repair runs only for what misses, on every scene of every mode at
# once, so that a hold buffer for shift is also timed in func.
global_route -start_incremental
if {$failing(limits) > 0} {
  repair_design
}
if {$failing(setup) > 0} {
  repair_timing -setup -setup_margin [expr {$setup_target + 0.05}] {*}$::eco_repair_options
}
if {[worst_slack -min] < 0} {
  repair_timing -hold -hold_margin [flow_env ECO_HOLD_MARGIN 0.05] {*}$::eco_repair_options
}

# Ends still under the hold target each get a delay cell in front of their
# pin, checked again on the next pass, if their setup slack can pay for it.
# A repair with a margin would pad every end under it, over a thousand at
# 0.08 ns. Ports are left to sign-off.
for {set pass 1} {$pass <= 3} {incr pass} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $::hold_target -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_pins -quiet [get_full_name [get_property $path endpoint]]]
    if {$pin ne "" && $pin ni $ends && [get_property $pin slack_max] > 1.0} {
      lappend ends $pin
    }
  }
  if {[llength $ends] == 0} {
    break
  }
  puts "ECO hold pass $pass: delay cells before [llength $ends] pins"
  foreach pin $ends {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -buffer_name eco_hold -net_name eco_hold
  }
}

note_area eco_repair

# Only new and resized cells may move: the others are locked while the
# placement is made legal, and set free again after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before $name] &&
      [dict get $places_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# The repairs drop the wires of most nets that they change, but not of
# those whose cells were moved or resized.
set changed 0
dict for {name items} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $items} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
set added [expr {[llength [$block getInsts]] - $cells_before}]
puts "ECO repair: $added cells added, $changed nets changed"
global_route -end_incremental
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement

# Antennas left after the router's own repair
if {[check_antennas] > 0} {
  repair_antennas sg13g2_antennanp
  connect_supplies
  detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
}
set antennas [check_antennas -report_file $report_dir/antenna.rpt]
drt::check_drc -output_file $report_dir/drc.rpt
set markers [regexp -all -line {^violation type} [read [open $report_dir/drc.rpt]]]

extract_wires after
set violations [report_modes after]
puts "ECO after repair: $violations violations, $antennas antenna violations, $markers router markers"
puts "ECO run time [expr {[clock seconds] - $started}] s"

set summary [open $report_dir/summary.txt w]
puts $summary "cells_added $added"
puts $summary "nets_changed $changed"
puts $summary "violations_after $violations"
puts $summary "antenna_violations $antennas"
puts $summary "router_markers $markers"
close $summary

note_area eco_end
write_def $output_def
write_verilog -remove_cells [ring_cells] $output_netlist
