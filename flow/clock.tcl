# Clock tree from the root gates at the clock entry, then setup and hold repair
source flow/setup.tcl

set block [ord::get_db_block]
set report_dir [flow_env REPORT_DIR build/cts]
keep_scan_tail
keep_spares
file mkdir $report_dir
note_area clock_start

# Gates at the clock entry
# The root gates and the March engines' and register file's gates of their
# own on the free-running clock go into columns just inside the core, level
# with the clk pad, so that the free-running tree ends there and each unit's
# branch starts behind its gate. The tree builder and the repairs move gates
# towards their loads, which took the free-running tree to every unit of the
# die, so the gates are held where they are put. The fitter lanes' gates stay
# by the fitter: from the entry their branches were the longest of the tree,
# and the tree padded every other leaf to match (runs/power_5.rst).
# CTS_ENTRY_OFFSET_UM moves the columns that far into the core from its
# edge by the pad. On the 512-column die the far banks' branches from the
# edge set the tree's mean arrival, which the port registers must stay
# within 0.5 ns of (runs/part512_3.rst).
set clock_pad [$block findInst pad_clk]
set pad_box [$clock_pad getBBox]
set entry_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
set entry_x [expr {[[$block getCoreArea] xMin] + [dbu [flow_env CTS_ENTRY_OFFSET_UM 20.0]]}]
set root_gates {}
set unit_gates {}
set bank_macros 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {u_clkrst\.(g_[a-z]+\.)?u_gate_[a-z0-9]+\.u_cell$} $name]} {
    lappend root_gates $inst
  } elseif {[regexp {(u_bist\.u_clock_gate|u_regs\..*gate)\.u_cell$} $name]} {
    lappend unit_gates $inst
  } elseif {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_1024x32_c2_bm_bist"} {
    incr bank_macros
  }
}

# The counts follow the banks, two macros each: a root gate for every bank
# besides both lanes, the tracker, the fitter and the BIST engine, and a BIST
# gate for every bank besides both gate units, the spectrum store and the
# register file's three.
set banks [expr {$bank_macros / 2}]
if {$banks < 4 || $bank_macros % 2 != 0} {
  flow_fail "expected bank pairs of histogram macros, found $bank_macros macros"
}
if {[llength $root_gates] != $banks + 5} {
  flow_fail "expected [expr {$banks + 5}] root clock gates for $banks banks, found [llength $root_gates]"
}
if {[llength $unit_gates] != $banks + 6} {
  flow_fail "expected [expr {$banks + 6}] unit clock gates on the free-running clock for $banks banks, found [llength $unit_gates]"
}
set row_height [dbu 3.78]
set column_width [dbu 12.0]
set entry_gates [concat [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_gates] \
                        [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $unit_gates]]
set index 0
foreach gate $entry_gates {
  set column [expr {$index / 12}]
  set offset [expr {($index % 12 - 6) * $row_height}]
  $gate setLocation [expr {$entry_x + $column * $column_width}] [expr {$entry_y + $offset}]
  $gate setPlacementStatus PLACED
  incr index
}
detailed_placement
foreach gate $entry_gates {
  $gate setPlacementStatus FIRM
  set_dont_touch [get_cells [$gate getName]]
  lassign [$gate getLocation] x y
  puts [format "CLOCK entry gate %s at %.1f %.1f um" [$gate getName] [microns $x] [microns $y]]
}

# Tree
# Clusters of 8 keep every tree net within the kit's fanout limit of 8. The
# skew bound stops the builder from spending skew on data paths, which would
# move the port registers out of the window that the port budgets assume.
# With the 1x and 2x buffers free, the builder padded short branches with
# chains of them and the tree grew to 18 levels and 2,500 cells. With 4x, 8x
# and 16x it sizes the leaves of a cluster of eight with 4x buffers, which
# took a third off the power of the tree below the gates (runs/power_5.rst).
# On the 512-column die that bound padded every leaf to the far banks' 3.45
# ns, and a bound of 1.0 ns (CTS_MAX_SKEW) brought the mean to 2.73 ns.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -max_skew [flow_env CTS_MAX_SKEW 0.15] -apply_ndr none \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -no_inverters
note_area clock_tree
set_propagated_clock [all_clocks]
connect_supplies
detailed_placement

# Status registers clocked early
# The status outputs have the longest port path, since the pad alone takes
# 4.4 ns into 10 pF, and they missed by up to 0.13 ns at the slow corner. Their
# registers get a buffer of their own on the clock net three buffers above
# their leaves, which clocks them about 0.3 ns early. That keeps them within
# sign-off's window around the port registers' mean arrival (0.5 ns), and
# the paths into them have over 0.5 ns to give.
proc clock_parent_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        return ""
      }
      return [[$driver findITerm A] getNet]
    }
  }
  return ""
}
# CTS_PORT_TARGETS replaces the buffer at a fixed level with branches of
# their own for the status registers and the capture flops (below).
set port_targets [flow_env CTS_PORT_TARGETS ""]
if {$port_targets eq ""} {
  set early_levels [flow_env CTS_STATUS_EARLY_LEVELS 3]
  set status_registers {}
  set left_nets {}
  set ancestors {}
  foreach inst [$block getInsts] {
    if {[regexp {u_status[./]status_q} [$inst getName]]} {
      lappend status_registers $inst
    }
  }
  if {[llength $status_registers] != 4} {
    flow_fail "expected 4 status registers, found [llength $status_registers]"
  }
  foreach inst $status_registers {
    set net [[$inst findITerm CLK] getNet]
    for {set level 0} {$level < $early_levels} {incr level} {
      lappend left_nets [$net getName]
      set net [clock_parent_net $net]
      if {$net eq ""} {
        flow_fail "no clock buffer [expr {$level + 1}] levels above [$inst getName]"
      }
    }
    lappend ancestors [$net getName]
  }
  # Where the registers sit under two nets at that level, the buffer hangs on
  # the one whose clock arrives later, which keeps the registers nearer the
  # other port registers. The check below holds them to the port window.
  set candidates [lsort -unique $ancestors]
  if {[llength $candidates] > 1} {
    estimate_parasitics -placement
    set latest ""
    foreach name $candidates {
      set driver ""
      foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
      set arrival [get_property [get_pins $driver] arrival_max_rise]
      puts [format "CLOCK status candidate %s arrives at %.3f ns" $name $arrival]
      if {$latest eq "" || $arrival > $latest_arrival} {
        set latest $name
        set latest_arrival $arrival
      }
    }
    set ancestors [list $latest]
  }
  set ancestor [$block findNet [lindex $ancestors 0]]

  set status_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_status]
  set status_net [odb::dbNet_create $block clknet_status]
  $status_net setSigType CLOCK
  [$status_buffer findITerm A] connect $ancestor
  [$status_buffer findITerm X] connect $status_net
  set x_sum 0
  set y_sum 0
  foreach inst $status_registers {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $status_net
    lassign [$inst getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  $status_buffer setLocation [expr {$x_sum / 4}] [expr {$y_sum / 4}]
  $status_buffer setPlacementStatus PLACED

  # Buffers left with no load go, a level of the tree in each pass.
  for {set level 0} {$level < $early_levels} {incr level} {
    foreach name [lsort -unique $left_nets] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        set buffer [[lindex [$net getITerms] 0] getInst]
        puts "CLOCK removes [$buffer getName], left with no load"
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
      }
    }
  }
  set loads [expr {[llength [$ancestor getITerms]] - 1}]
  puts [format "CLOCK status registers on their own buffer, fed from %s with %d loads" [$ancestor getName] $loads]
  note_area clock_status
  if {$loads > 8} {
    flow_fail "clock net [$ancestor getName] drives $loads loads"
  }
  connect_supplies
  detailed_placement
}

# Port registers on branches of their own
# On the 512-column die the tree's leaves lie near 2.7 ns, and its padding
# took the status registers there too, over their budget of 2.35 ns, while
# their path from the pad is under 2 ns long. Sign-off also holds every port
# register within 0.5 ns of the mean of all clk registers, which leaves the
# status registers a window of about 0.1 ns. With CTS_PORT_TARGETS (status
# registers, then capture flops, in ns at the slow corner) each group gets a
# branch of its own: a buffer for every eight registers at their centroid
# and, for more than one, a buffer x16 above them. The branch hangs on the
# net of the group's old path from the clk pad whose mean arrival comes
# nearest the target, and the tree's buffers that lose every load go.
proc clock_ancestors {net} {
  set nets {}
  while {$net ne ""} {
    lappend nets $net
    set net [clock_parent_net $net]
  }
  return $nets
}

proc connect_clock_net {net items} {
  foreach item $items {
    $item disconnect
    $item connect $net
  }
}

proc centroid {insts} {
  set x_sum 0
  set y_sum 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  return [list [expr {$x_sum / [llength $insts]}] [expr {$y_sum / [llength $insts]}]]
}

proc new_clock_buffer {name master net_name location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc port_branch {label registers pin_pattern target} {
  set block [ord::get_db_block]
  set chain [clock_ancestors [[[lindex $registers 0] findITerm CLK] getNet]]
  set old_nets {}
  foreach inst $registers {
    lappend old_nets [[[$inst findITerm CLK] getNet] getName]
  }

  # leaf buffers over slices of the registers along the group's longer side
  set xs [lmap inst $registers {lindex [$inst getLocation] 0}]
  set ys [lmap inst $registers {lindex [$inst getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}}} $axis] $registers]
  set count [llength $sorted]
  set leaf_count [expr {($count + 7) / 8}]
  set leaves {}
  for {set k 0} {$k < $leaf_count} {incr k} {
    set slice [lrange $sorted [expr {$k * $count / $leaf_count}] [expr {($k + 1) * $count / $leaf_count - 1}]]
    set name [expr {$leaf_count == 1 ? "clkbuf_$label" : "clkbuf_${label}_$k"}]
    set leaf [new_clock_buffer $name sg13g2_buf_8 [string map {clkbuf clknet} $name] [centroid $slice]]
    connect_clock_net [[$leaf findITerm X] getNet] [lmap inst $slice {$inst findITerm CLK}]
    lappend leaves $leaf
  }
  if {$leaf_count == 1} {
    set head [lindex $leaves 0]
  } else {
    set head [new_clock_buffer clkbuf_$label sg13g2_buf_16 clknet_$label [centroid $leaves]]
    connect_clock_net [[$head findITerm X] getNet] [lmap leaf $leaves {$leaf findITerm A}]
  }

  # The ancestor and the head's size that come nearest the target, tried
  # from the pad down. The levels of the tree lie 0.1 to 0.2 ns apart, and
  # the head's size moves the branch by a fraction of that.
  set sizes [expr {$leaf_count == 1 ? {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} : {sg13g2_buf_8 sg13g2_buf_16}}]
  set best ""
  foreach net [lreverse $chain] {
    if {[llength [$net getITerms]] > 8} {
      continue
    }
    [$head findITerm A] connect $net
    set earliest Inf
    foreach size $sizes {
      $head swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      set arrival [mean_arrival [get_pins -hierarchical $pin_pattern]]
      set earliest [expr {min($earliest, $arrival)}]
      puts [format "CLOCK %s branch on %s with %s: %.3f ns" $label [$net getName] $size $arrival]
      if {$best eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
        set best $net
        set best_size $size
        set best_arrival $arrival
      }
    }
    [$head findITerm A] disconnect
    if {$earliest > $target + 0.3} {
      break
    }
  }
  if {$best eq ""} {
    flow_fail "no net on the clock path of the $label registers can take their branch"
  }
  $head swapMaster [[ord::get_db] findMaster $best_size]
  [$head findITerm A] connect $best

  # Buffers left with no load go, until none is left.
  set removed 1
  while {$removed} {
    set removed 0
    foreach name [lsort -unique $old_nets] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
        continue
      }
      set buffer [[lindex [$net getITerms] 0] getInst]
      if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        continue
      }
      lappend old_nets [[[$buffer findITerm A] getNet] getName]
      puts "CLOCK removes [$buffer getName], left with no load"
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      set removed 1
    }
  }
  puts [format "CLOCK %s registers on %d leaf buffers, fed from %s by %s at %.3f ns" \
    $label $leaf_count [$best getName] $best_size $best_arrival]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

if {$port_targets ne ""} {
  lassign [split $port_targets ,] status_target capture_target
  set_propagated_clock [all_clocks]
  set status_registers {}
  set capture_flops {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {u_status[./]status_q} $name]} {
      lappend status_registers $inst
    } elseif {[regexp {^u_core\.u_rx[01]\.ev_} $name] && [[$inst getMaster] isSequential]} {
      lappend capture_flops $inst
    }
  }
  if {[llength $status_registers] != 4} {
    flow_fail "expected 4 status registers, found [llength $status_registers]"
  }
  if {[llength $capture_flops] != [llength [get_pins -hierarchical u_core.u_rx*.ev_*/CLK]]} {
    flow_fail "[llength $capture_flops] capture flops by name against [llength [get_pins -hierarchical u_core.u_rx*.ev_*/CLK]] clock pins"
  }
  port_branch status $status_registers u_core.u_status.status_q*/CLK $status_target
  port_branch capture $capture_flops u_core.u_rx*.ev_*/CLK $capture_target
  note_area clock_ports
  connect_supplies
  detailed_placement
}

# Port budgets follow the tree, so the constraints are read again on it.
set ::clock_tree_built 1
read_checked_sdc [flow_env MODE_SDC constraints/func.sdc]
set_propagated_clock [all_clocks]

# Status registers against the capture flops
# Sign-off holds the registers on port paths within 0.5 ns of their mean
# arrival, and the status path allows 2.35 ns of insertion delay (plan, I/O
# budgets). The capture flops are most of the port registers.
estimate_parasitics -placement
set status_arrival [mean_arrival [get_pins -hierarchical u_core.u_status.status_q*/CLK]]
set capture_arrival [mean_arrival [get_pins -hierarchical u_core.u_rx*.ev_*/CLK]]
puts [format "CLOCK status registers at %.3f ns, capture flops at %.3f ns, slow corner" $status_arrival $capture_arrival]
if {$status_arrival > 2.35 || $capture_arrival - $status_arrival > 0.45 || $status_arrival > $capture_arrival} {
  flow_fail [format "status clock at %.3f ns against the capture flops' %.3f ns" $status_arrival $capture_arrival]
}

# Repairs at both corners
# The hold margin of 0.1 ns is kept for what routing and extraction add to
# the tree, the inputs of the SRAMs above all. Setup aims 0.3 ns above zero,
# since a repair that stops at zero left the gate units' binning at +0.18 ns
# after routing, under the release's +0.20 ns.
estimate_parasitics -placement
repair_design
note_area clock_func_electrical
repair_timing -setup -setup_margin [flow_env CTS_SETUP_MARGIN 0.3]
note_area clock_func_setup
repair_timing -hold -hold_margin 0.1
note_area clock_func_hold
connect_supplies
detailed_placement
check_placement
check_macros
check_supplies

# reports in functional mode
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} > $report_dir/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $report_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
report_clock_skew > $report_dir/skew.rpt
write_summary $report_dir/summary.txt

# Hold in shift mode
# The scan paths (scan_en to every SCE pin, scan_in and the chain links to
# SCD) are disabled by case analysis in functional mode, so their hold is
# repaired here. scan_en and scan_in change up to 0 ns after clk at its pin,
# while the registers see clk some 2.3 ns later, so the scan_en tree and the
# chain heads take about 2 ns of delay at the slow corner. Reading the shift
# constraints as their own mode replaces the functional ones in this session.
read_checked_sdc [flow_env SHIFT_SDC constraints/shift.sdc] shift
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.1
note_area clock_shift_hold
connect_supplies
detailed_placement
check_placement
estimate_parasitics -placement
report_checks -path_delay min -corner fast -group_path_count 5 > $report_dir/shift_hold.rpt
report_checks -path_delay min -corner slow -group_path_count 5 >> $report_dir/shift_hold.rpt
set summary [open $report_dir/summary.txt a]
puts $summary [format "shift_hold_wns_ns %.3f" [sta::worst_slack -min]]
close $summary

write_def [flow_env OUTPUT_DEF $report_dir/sundial_chip.def]
write_verilog -remove_cells [ring_cells] [flow_env OUTPUT_NETLIST $report_dir/sundial_chip.v]
