# Technology, libraries, design and constraints for every layout step

# the previous part's process monitor keeps the northeast corner of the core
set keepout_side 350.0

proc flow_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set_thread_count [flow_env FLOW_THREADS 4]

proc flow_fail {message} {
  puts "FLOW-ERROR: $message"
  exit 1
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu_value} {
  return [expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Every get_* call in the SDC must find something, so a constraint that
# names a missing port, pin or clock stops the flow instead of vanishing.
proc read_checked_sdc {file {mode ""}} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::sdc_unmatched {}
  foreach query $queries {
    rename ::$query ::unchecked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set objects [uplevel 1 [list ::unchecked_QUERY {*}$args]]
      if {[llength $objects] == 0 && "-quiet" ni $args} {
        lappend ::sdc_unmatched "QUERY $args"
      }
      return $objects
    }]
  }
  set mode_option [expr {$mode eq "" ? {} : [list -mode $mode]}]
  set status [catch {read_sdc {*}$mode_option $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::unchecked_$query ::$query
  }
  if {$status} {
    flow_fail "constraints $file: $message"
  }
  foreach query $::sdc_unmatched {
    puts "FLOW-ERROR: constraint matches nothing: $query"
  }
  if {[llength $::sdc_unmatched] > 0} {
    flow_fail "[llength $::sdc_unmatched] constraints in $file match nothing"
  }
}

# Flops that go on the scan chains, with the scan cell each one becomes.
# The TAP and the boundary-scan cells stay off the chains.
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

proc scan_candidates {} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $master]} {
      continue
    }
    set name [$inst getName]
    if {[regexp {(^|[./])u_tap[./]} $name] || [regexp {bsc} $name]} {
      continue
    }
    lappend candidates [list $inst [dict get $::scan_twins $master]]
  }
  return $candidates
}

# Tracks on Metal1 to Metal5 at 0.48 um in x and 0.42 um in y, in step with
# the 0.48 um sites and the 3.78 um rows. The platform's own tracks miss the
# cells' pins.
proc make_flow_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1
  make_tracks TopMetal2
}

# Supply pins of cells, macros and pads. Run again after every step that
# adds cells.
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -pin_pattern {^VDD!$} -power
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
  add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
  add_global_connection -net VDD -pin_pattern {^vdd$} -power
  add_global_connection -net VSS -pin_pattern {^vss$} -ground
  add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
  add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
  global_connect
}

# Every macro placed and fixed, on the manufacturing grid, inside the core,
# clear of the others and never turned by 90 degrees.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "FLOW-ERROR: macro $name is not fixed ([$inst getPlacementStatus])"
      incr faults
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      puts "FLOW-ERROR: macro $name is turned ([$inst getOrient])"
      incr faults
    }
    if {$x % $grid != 0 || $y % $grid != 0} {
      puts "FLOW-ERROR: macro $name is off the manufacturing grid"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "FLOW-ERROR: macro $name reaches out of the core"
      incr faults
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        puts "FLOW-ERROR: macros $name and $other overlap"
        incr faults
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$faults > 0} {
    flow_fail "$faults macro faults"
  }
}

# Every supply pin on a supply net, and the core grid and the pad ring's
# supplies whole.
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
        if {$open < 20} {
          puts "FLOW-ERROR: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    flow_fail "$open supply pins are unconnected"
  }
  foreach net {VDD VSS IOVDD IOVSS} {
    if {[catch {check_power_grid -net $net} message]} {
      flow_fail "power grid of $net is not whole: $message"
    }
  }
}

# The scan tail buffers mark where each chain ends. The DEF keeps no
# do-not-touch mark, so every step that repairs sets it again, or the
# repairs take them for plain buffers and remove them.
proc keep_scan_tail {} {
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {u_scan_tail[./]u_tail[0-3]$} [$inst getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  if {$kept != 4} {
    flow_fail "expected 4 scan tail buffers, found $kept"
  }
}

# The revision ties (rtl/sd_revision.sv): two tie cells a bit, one driving
# it and one open. No repair may clone, move to its loads or remove either,
# and their nets keep their single driver, so that a metal change can move a
# bit's net from one to the other. Every step from placement on sets the
# mark again, since the DEF keeps none.
proc is_revision_tie {inst} {
  return [regexp {u_revision[./]g_bit\\?\[[0-9]+\\?\][./]u_(high|low)$} [$inst getName]]
}

proc keep_revision_ties {} {
  set ties 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_revision_tie $inst]} {
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
      incr ties
    }
  }
  if {$ties != 24} {
    flow_fail "expected 24 revision tie cells, found $ties"
  }
}

# Spare cells (flow/spares.tcl). Every step after the spares' sets the mark
# again: no repair may size, buffer or remove a spare or its tie-off nets. A
# step that finds no spares stops, since they were lost.
proc keep_spares {} {
  keep_revision_ties
  set spares 0
  set group_cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(spare_g[0-9]+)_} [$inst getName]  -> group]} {
      $inst setDoNotTouch 1
      dict incr group_cells $group
      incr spares
    }
  }
  dict for {group count} $group_cells {
    if {$count != 25} {
      flow_fail "spare group $group holds $count cells, not the 19 spares and 6 tie-offs it was given"
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[string match spare_g*_tie_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  if {$spares == 0} {
    flow_fail "no spare cells in the layout"
  }
  puts "SPARES kept: $spares spare cells and 24 revision ties"
}

# Pad ring cells without logic (bond pads, corners, fillers), which the
# netlists leave out
proc ring_cells {} {
  set names {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {COVER PAD_SPACER}} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

# Cell area after each change, so that the growth from the scan netlist to
# the routed chip can be put down to its causes (scripts/area_growth.py)
proc note_area {label} {
  set area 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [string match sg13g2_fill* [$master getName]]} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr count
  }
  puts [format "AREA %s cells %d area_um2 %.1f" $label $count $area]
}

# Size and timing of a step, one figure a line
proc write_summary {file} {
  set block [ord::get_db_block]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill* [$master getName]]} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {100 * ($cell_area + $macro_area) / ($core_area - $::keepout_side ** 2)}]

  set summary [open $file w]
  puts $summary [format "cell_area_um2 %.0f" $cell_area]
  puts $summary [format "macro_area_um2 %.0f" $macro_area]
  puts $summary [format "utilization_pct %.1f" $utilization]
  puts $summary [format "setup_wns_ns %.3f" [sta::worst_slack -max]]
  puts $summary [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]]
  puts $summary [format "hold_wns_ns %.3f" [sta::worst_slack -min]]
  close $summary
}

# physical views
source flow/views_read.tcl
read_physical_views
set sram_dir $kit_dir/sg13g2_sram

# timing views, slow for setup and fast for hold
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
foreach master $sram_masters {
  read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

# design, from the netlist at the floorplan and from the previous step's DEF after it
set design_def [flow_env DESIGN_DEF ""]
if {$design_def eq ""} {
  read_verilog [flow_env NETLIST build/synth/sundial_chip.v]
  link_design sundial_chip
} else {
  read_def $design_def
}

read_checked_sdc [flow_env MODE_SDC constraints/func.sdc]
source $platform_dir/setRC.tcl

# The router's own settings (tools/) take the wire estimates from the kit's
# extraction rules, so that the repairs on placed and globally routed wires
# see the hold that extraction will find. With the layer values alone,
# extraction took up to 0.26 ns of hold from scan links and 0.4 ns from SRAM
# inputs that the global routes had met.
set ::eco_repair_options {}
set tool_settings [flow_env PNR_SETTINGS ""]
if {$tool_settings ne ""} {
  source $tool_settings
}

# Pads go in by hand, and repairs add no clock gates. The hold cell and
# dfrbp_2 are barred as in the platform.
set_dont_use {
  sg13g2_IOPad*
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
}

# Signals route on Metal2 to Metal5. Metal1 carries the rails and the cells'
# pins, which the router reaches from Metal2.
if {$design_def ne ""} {
  set_routing_layers -signal Metal2-Metal5
}

