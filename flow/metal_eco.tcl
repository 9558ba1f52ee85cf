# Metal-only ECO on the routed base layout
#
# The change script (ECO_CHANGE) joins spare cells and rewires pins. This
# stage then routes only the nets it touched, on Metal2 to Metal5 with Metal1
# pins, and proves that no cell was added, removed, moved or resized.
source flow/setup.tcl

set block [ord::get_db_block]
set report_dir [flow_env REPORT_DIR build/rev2/eco]
set change_script [flow_env ECO_CHANGE flow/revision2_change.tcl]
file mkdir $report_dir
keep_scan_tail
keep_spares
set started [clock seconds]

# every cell as the base has it
proc cell_states {} {
  set states {}
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $states
}
set cells_before [cell_states]

# Change helpers
# A spare is free while every input sits on a tie-off net and no output has
# a net. The change takes the free spare of a kind nearest the pins that it
# will join.
set touched_nets {}
set change_record {}

proc note_change {line} {
  lappend ::change_record $line
  puts "ECO change: $line"
}

proc touch {net} {
  if {$net ne "NULL" && [$net getName] ni $::touched_nets} {
    lappend ::touched_nets [$net getName]
  }
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    flow_fail "ECO: no net $name in the base"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    flow_fail "ECO: no cell $name in the base"
  }
  return $inst
}

# The base must be the one that the change was written for: each named net
# is driven by the named cell of the named master.
proc expect_driver {net_name inst_name master} {
  set net [find_net $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [[$driver getInst] getName] ne $inst_name || [[[$driver getInst] getMaster] getName] ne $master} {
    flow_fail "ECO: net $net_name is not driven by $master $inst_name in this base"
  }
  return $net
}

# A pin must be on the named net, or behind buffers on it, since the repair
# buffers' names change with every layout.
proc expect_pin {inst_name pin net_name} {
  set net [[[find_inst $inst_name] findITerm $pin] getNet]
  for {set depth 0} {$net ne "NULL" && [$net getName] ne $net_name && $depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$net eq "NULL" || [$net getName] ne $net_name} {
    flow_fail "ECO: $inst_name/$pin is not on net $net_name, nor behind buffers on it, in this base"
  }
}

# registers by the name that synthesis gives them, whatever its suffix (the
# database escapes their brackets)
proc find_register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    if {$inst_name eq $name || [string first "${name}\$" $inst_name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    flow_fail "ECO: [llength $found] registers named $name in this base"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    flow_fail "ECO: [$inst getName]/$pin has no net"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  flow_fail "ECO: net [$net getName] has no driver"
}

# the logic net behind repair buffers
proc unbuffered {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_of $net]
    if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [pin_net [$driver getInst] A]
  }
  flow_fail "ECO: more than eight buffers ahead of [$net getName]"
}

proc is_combinational {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_* $master] && ![regexp {sdfrbp|dfrbp|dll|dlh|lgcp|tie|IOPad|antenna|fill|decap} $master]}]
}

# whether a pin's cell reaches any net of a set (a dict of names) through
# logic alone
proc reaches_any {iterm targets depth} {
  set frontier [list [$iterm getInst]]
  set seen {}
  for {set level 0} {$level < $depth && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach inst $frontier {
      if {![is_combinational $inst]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        set name [[$output getNet] getName]
        if {[dict exists $targets $name]} {
          return 1
        }
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        foreach load [loads_of [$output getNet]] {
          lappend next [$load getInst]
        }
      }
    }
    set frontier $next
  }
  return 0
}

proc is_free_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_g*_tie_* [$net getName]])} {
      return 0
    }
  }
  return 1
}

proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc take_spare {kind pins} {
  set sx 0
  set sy 0
  foreach iterm $pins {
    lassign [pin_centre $iterm] x y
    incr sx $x
    incr sy $y
  }
  set cx [expr {$sx / [llength $pins]}]
  set cy [expr {$sy / [llength $pins]}]
  set best ""
  set best_distance Inf
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_$kind" || ![string match spare_g* [$inst getName]] || ![is_free_spare $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    flow_fail "ECO: no free spare $kind left"
  }
  lassign [$best getLocation] x y
  note_change [format "spare %s (%s) at %.2f %.2f um, %.0f um from its pins" [$best getName] $kind [microns $x] [microns $y] [microns $best_distance]]
  return $best
}

# Join a pin to a net: its old net loses it, and both are routed again. The
# spares, their tie-offs and the revision ties carry a do-not-touch mark,
# which is lifted for the edit and set again after it.
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    flow_fail "ECO: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "(open)" : [$old getName]}]
  touch $old
  set marks [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
  if {$old ne "NULL"} {
    lappend marks $old [$old isDoNotTouch]
  }
  foreach {object mark} $marks {
    $object setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  foreach {object mark} $marks {
    $object setDoNotTouch $mark
  }
  touch $net
  note_change "[$inst getName]/$pin: $old_name -> [$net getName]"
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    flow_fail "ECO: net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  note_change "new net $name"
  return $net
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A revision bit: its net goes from the tie cell that drives it to the one
# beside it, which is left open.
proc swap_revision_bit {bit} {
  set high [find_inst "u_core.u_revision.g_bit\\\[$bit\\\].u_high"]
  set low [find_inst "u_core.u_revision.g_bit\\\[$bit\\\].u_low"]
  set high_net [[$high findITerm L_HI] getNet]
  set low_net [[$low findITerm L_LO] getNet]
  set high_loads [expr {$high_net eq "NULL" ? 0 : [llength [loads_of $high_net]]}]
  set low_loads [expr {$low_net eq "NULL" ? 0 : [llength [loads_of $low_net]]}]
  if {($high_loads > 0) == ($low_loads > 0)} {
    flow_fail "ECO: revision bit $bit has no single driving tie cell"
  }
  if {$high_loads > 0} {
    lassign [list $high L_HI $low L_LO $high_net] from from_pin to to_pin net
  } else {
    lassign [list $low L_LO $high L_HI $low_net] from from_pin to to_pin net
  }
  foreach object [list $from $to $net] {
    $object setDoNotTouch 0
  }
  set stale [[$to findITerm $to_pin] getNet]
  if {$stale ne "NULL"} {
    $stale setDoNotTouch 0
    [$to findITerm $to_pin] disconnect
    odb::dbNet_destroy $stale
  }
  [$from findITerm $from_pin] disconnect
  [$to findITerm $to_pin] connect $net
  foreach object [list $from $to $net] {
    $object setDoNotTouch 1
  }
  touch $net
  note_change "revision bit $bit: [$net getName] from [$from getName] to [$to getName]"
}

# change
global_route -start_incremental
source $change_script

# Every touched net loses its wires and is routed again. A tie-off net that
# lost a load is among them.
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO [llength $touched_nets] nets to route: [lsort $touched_nets]"
global_route -end_incremental
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
connect_supplies

# proof that only metal changed
set moved 0
set resized 0
set cells_after [cell_states]
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    puts "FLOW-ERROR: cell $name was removed"
    incr moved
    continue
  }
  lassign $state master location orient status
  lassign [dict get $cells_after $name] new_master new_location new_orient new_status
  if {$new_master ne $master} {
    puts "FLOW-ERROR: cell $name changed from $master to $new_master"
    incr resized
  }
  if {$new_location ne $location || $new_orient ne $orient} {
    puts "FLOW-ERROR: cell $name moved"
    incr moved
  }
}
set added [expr {[dict size $cells_after] - [dict size $cells_before]}]
if {$added != 0 || $moved != 0 || $resized != 0} {
  flow_fail "ECO changed cells: $added added, $moved moved or removed, $resized resized"
}

set antennas [check_antennas -report_file $report_dir/antenna.rpt]
drt::check_drc -output_file $report_dir/drc.rpt
set channel [open $report_dir/drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
if {$antennas > 0 || $markers > 0} {
  flow_fail "ECO routing left $antennas antenna violations and $markers router markers"
}

# timing on extracted wires, every mode at both corners
set modes [list func [flow_env MODE_SDC constraints/func.sdc] shift [flow_env SHIFT_SDC constraints/shift.sdc] \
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
source flow/extract.tcl
extract_signoff_wires
foreach corner {slow fast} {
  write_signoff_spef $report_dir/$corner.spef $corner
  read_spef -corner $corner $report_dir/$corner.spef
  read_spef -name wires_$corner $report_dir/$corner.spef
  file delete $report_dir/$corner.spef
}
foreach {mode sdc} $modes {
  if {$mode ne "func"} {
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner) -spef wires_$corner
    }
  }
  set_mode $mode
  set_propagated_clock [all_clocks]
}
# The fix must keep the release's margins: +0.20 ns of setup at the slow
# corner and +0.05 ns of hold at the fast one, in every mode, and no slew,
# capacitance or fanout miss but at the pads, which face the board.
set least_setup [flow_env ECO_LEAST_SETUP 0.20]
set least_hold [flow_env ECO_LEAST_HOLD 0.05]
set misses 0
set summary [open $report_dir/summary.txt w]
foreach {mode sdc} $modes {
  set_mode $mode
  foreach corner {slow fast} {
    set scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
    report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew cap fanout} > $report_dir/${mode}_${corner}_setup.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 5 > $report_dir/${mode}_${corner}_hold.rpt
    set setup [worst_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    puts $summary [format "%s_%s_setup_ns %.3f" $mode $corner $setup]
    puts $summary [format "%s_%s_hold_ns %.3f" $mode $corner $hold]
    if {($corner eq "slow" && $setup < $least_setup) || $hold < $least_hold} {
      puts [format "FLOW-ERROR: %s %s: setup %.3f ns, hold %.3f ns" $mode $corner $setup $hold]
      incr misses
    }
    report_check_types -violators -max_slew -max_capacitance -max_fanout -scenes $scene > $report_dir/${mode}_${corner}_limits.rpt
    set channel [open $report_dir/${mode}_${corner}_limits.rpt]
    foreach line [split [read $channel] \n] {
      if {[string match *VIOLATED* $line] && ![string match pad_* [lindex $line 0]]} {
        puts "FLOW-ERROR: $mode $corner limit: $line"
        incr misses
      }
    }
    close $channel
  }
}
set_mode func

# the worst paths through every net that the fix touched
set through [open $report_dir/touched_paths.rpt w]
foreach name [lsort $touched_nets] {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    continue
  }
  foreach corner {slow fast} {
    set path_delay [expr {$corner eq "slow" ? "max" : "min"}]
    set paths [find_timing_paths -path_delay $path_delay -scenes $corner -through $net]
    foreach path $paths {
      puts $through [format "%-44s %s %s %.3f ns to %s" $name $corner [expr {$corner eq "slow" ? "setup" : "hold"}] \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $through
if {$misses > 0} {
  flow_fail "the fix misses the release's timing or limits at $misses places"
}
puts $summary "cells_added 0"
puts $summary "cells_removed 0"
puts $summary "cells_moved 0"
puts $summary "cells_resized 0"
puts $summary "nets_rerouted [llength $touched_nets]"
puts $summary "antenna_violations $antennas"
puts $summary "router_markers $markers"
close $summary

set channel [open $report_dir/change.txt w]
puts $channel "# gate-level change of $change_script on [flow_env DESIGN_DEF {}]"
foreach line $change_record {
  puts $channel $line
}
puts $channel "# nets routed again: [lsort $touched_nets]"
close $channel
puts "ECO run time [expr {[clock seconds] - $started}] s"

write_def [flow_env OUTPUT_DEF $report_dir/sundial_chip.def]
write_verilog -remove_cells [ring_cells] [flow_env OUTPUT_NETLIST $report_dir/sundial_chip.v]
