# Spare cells for later metal-only fixes, and the revision ties side by side
#
# Groups of spare cells go among each unit's own registers, as many to a unit
# as its share of the registers asks and at least one to every unit, so that
# the register file, the TAP, each gate unit, the pulse tracker, the fitter,
# each bank's control and the receivers at the die's edges all have one
# beside them (doc/plan.rst, Spare cells). Each group is put on the free sites
# nearest a centre found by clustering the unit's registers. Every spare input
# is tied low by a tie cell of the group, every output is left open, no spare
# joins a scan chain or the clock tree (a spare flop's clock pin is tied low
# too), and every spare is fixed in place and kept from sizing and removal by
# every later step (keep_spares in flow/setup.tcl).
#
# Names: spare_g<NN>_<kind>_<k> for the spares, spare_g<NN>_tieoff_<k> for
# the tie cells that hold their inputs, and spare_g<NN>_tie_<k> for the nets
# that these drive. A net must not share its name with a cell, or the
# parasitics reader loses the net's loads.
source flow/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set report_dir [flow_env REPORT_DIR build/spares]
file mkdir $report_dir

# One group: the kinds a late fix in this design needs, smallest strengths.
# The list is ordered as the cells go down, largest first, so that the
# group stays compact.
set group_cells {
  sg13g2_sdfrbpq_1 1
  sg13g2_mux2_1    1
  sg13g2_xor2_1    1
  sg13g2_buf_4     1
  sg13g2_a21oi_1   1
  sg13g2_o21ai_1   1
  sg13g2_nand3_1   1
  sg13g2_and2_1    1
  sg13g2_or2_1     1
  sg13g2_nand2_1   2
  sg13g2_nor2_1    2
  sg13g2_buf_1     1
  sg13g2_inv_1     2
  sg13g2_dlygate4sd3_1 1
  sg13g2_tiehi     1
  sg13g2_tielo     1
}
# inputs that one tie-off cell holds: below the kit's fanout limit of 8
set tieoff_fanout 7

# Units, each with at least one group. A unit is found by the names of its
# registers, which synthesis keeps. The banks are found by query, since a
# part with more columns has more of them, and a generate block may stand
# between the core and a unit (u_core.g_upper.u_bank4).
set unit_pattern {^u_core\.(?:g_[a-z]+\.)?(u_[a-z0-9]+)\.}
set banks {}
foreach inst [$block getInsts] {
  if {[regexp $unit_pattern [string map {\\ {}} [$inst getName]] -> unit] && [regexp {^u_bank[0-9]+$} $unit]} {
    lappend banks $unit
  }
}
set banks [lsort -unique -dictionary $banks]
if {[llength $banks] < 4} {
  flow_fail "expected at least 4 histogram banks, found [llength $banks]"
}
set units [list u_regs u_fitter {*}$banks u_tracker u_gate0 u_gate1 u_tap \
           u_spectrum u_xbar u_spi u_rx0 u_rx1 u_mbist u_clkrst u_status]
set total_groups [flow_env SPARE_GROUPS 24]

# A run after the clock tree adds only the pad sides' groups (below), so that
# they cannot change the tree.
set pad_only [flow_env SPARE_PAD_ONLY 0]
if {$pad_only} {
  set units {}
}

# registers of each unit, by query
set unit_points [dict create]
foreach unit $units {
  dict set unit_points $unit {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || ![$master isSequential]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp $unit_pattern $name -> unit] || $unit ni $units} {
    continue
  }
  set box [$inst getBBox]
  dict lappend unit_points $unit [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups to each unit: one, or its share of the registers where that is more,
# then the rest by largest remainder.
set register_total 0
dict for {unit points} $unit_points {
  if {[llength $points] == 0} {
    flow_fail "no registers found for unit $unit"
  }
  incr register_total [llength $points]
}
set groups_of [dict create]
set remainders {}
set given 0
dict for {unit points} $unit_points {
  set share [expr {double([llength $points]) * $total_groups / $register_total}]
  set whole [expr {max(1, int(floor($share)))}]
  dict set groups_of $unit $whole
  incr given $whole
  lappend remainders [list $unit [expr {$share - $whole}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $total_groups} {
    break
  }
  set unit [lindex $entry 0]
  dict incr groups_of $unit
  incr given
}

# Centres: k-means over the unit's registers, started from points spread
# along the unit's longer side, so that the result repeats exactly.
proc cluster_centres {points count} {
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set n [llength $sorted]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [lindex $sorted [expr {int(($k + 0.5) * $n / $count)}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set sum_x [lrepeat $count 0.0]
    set sum_y [lrepeat $count 0.0]
    set members [lrepeat $count 0]
    foreach p $points {
      lassign $p x y
      set best 0
      set best_distance Inf
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centres $k] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lset sum_x $best [expr {[lindex $sum_x $best] + $x}]
      lset sum_y $best [expr {[lindex $sum_y $best] + $y}]
      lset members $best [expr {[lindex $members $best] + 1}]
    }
    set moved {}
    for {set k 0} {$k < $count} {incr k} {
      set m [lindex $members $k]
      if {$m == 0} {
        lappend moved [lindex $centres $k]
      } else {
        lappend moved [list [expr {round([lindex $sum_x $k] / $m)}] [expr {round([lindex $sum_y $k] / $m)}]]
      }
    }
    set centres $moved
  }
  return $centres
}

# A cluster's mean can fall inside a macro, away from every register of the
# unit, so each group goes to the unit's register nearest it.
proc nearest_point {points centre} {
  lassign $centre cx cy
  set best {}
  set best_distance Inf
  foreach point $points {
    lassign $point x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# Free sites, by query. Rows are cut around the macros, so the rows at one
# height make a level: its free sites are the rows' spans less every placed
# cell and every placement blockage that reaches into it, all counted in
# sites from the leftmost row's origin.
set levels [dict create]
set grid_x {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  if {$grid_x eq "" || [$box xMin] < $grid_x} {
    set grid_x [$box xMin]
  }
  dict lappend levels [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [$row getOrient] $site_width]
}
set level_ys [lsort -integer [dict keys $levels]]
set level_count [llength $level_ys]
set row_base [lindex $level_ys 0]
set first_row [lindex [dict get $levels $row_base] 0]
set row_height [expr {[lindex $first_row 2] - $row_base}]
set site_width [lindex $first_row 4]

# each level: {y0 y1 orient {free site ranges}}
set level_info {}
foreach y $level_ys {
  set spans {}
  foreach segment [dict get $levels $y] {
    lassign $segment x0 x1 y1 orient width
    if {$width != $site_width || ($x0 - $grid_x) % $site_width != 0 || $y1 - $y != $row_height} {
      flow_fail "row at [microns $x0] [microns $y] um is off the common site grid"
    }
    lappend spans [list [expr {($x0 - $grid_x) / $site_width}] [expr {($x1 - $grid_x) / $site_width}]]
  }
  lappend level_info [list $y $y1 $orient [lsort -integer -index 0 $spans]]
}

# cut the range [s0, s1) out of a level's free ranges
proc take_sites {level s0 s1} {
  global level_info
  set free {}
  foreach range [lindex $level_info $level 3] {
    lassign $range f0 f1
    if {$s1 <= $f0 || $s0 >= $f1} {
      lappend free $range
      continue
    }
    if {$f0 < $s0} {
      lappend free [list $f0 $s0]
    }
    if {$s1 < $f1} {
      lappend free [list $s1 $f1]
    }
  }
  lset level_info $level 3 $free
}

proc mark_taken {x_min y_min x_max y_max} {
  global level_count row_height row_base grid_x site_width
  set first [expr {max(0, ($y_min - $row_base) / $row_height)}]
  set last [expr {min($level_count - 1, ($y_max - 1 - $row_base) / $row_height)}]
  set s0 [expr {int(floor(double($x_min - $grid_x) / $site_width))}]
  set s1 [expr {int(ceil(double($x_max - $grid_x) / $site_width))}]
  for {set level $first} {$level <= $last} {incr level} {
    take_sites $level $s0 $s1
  }
}

# The free place nearest (x, y) for a cell of the given width in sites,
# searched over the levels within a window of the centre and widened until
# no level outside the window can hold a nearer one. Returns {level site}.
proc nearest_free {x y width_sites} {
  global level_info level_count row_height row_base grid_x site_width
  set centre [expr {max(0, min($level_count - 1, ($y - $row_base) / $row_height))}]
  for {set window 8} {$window < 2 * $level_count} {set window [expr {$window * 2}]} {
    set best {}
    set best_distance Inf
    for {set level [expr {max(0, $centre - $window)}]} {$level <= min($level_count - 1, $centre + $window)} {incr level} {
      lassign [lindex $level_info $level] y0 y1 orient free
      set dy [expr {abs(($y0 + $y1) / 2.0 - $y)}]
      if {$dy >= $best_distance} {
        continue
      }
      foreach range $free {
        lassign $range s0 s1
        if {$s1 - $s0 < $width_sites} {
          continue
        }
        set want [expr {round(double($x - $grid_x) / $site_width - $width_sites / 2.0)}]
        set site [expr {max($s0, min($s1 - $width_sites, $want))}]
        set cx [expr {$grid_x + ($site + $width_sites / 2.0) * $site_width}]
        set distance [expr {abs($cx - $x) + $dy}]
        if {$distance < $best_distance} {
          set best [list $level $site]
          set best_distance $distance
        }
      }
    }
    # a site in a farther level can still be nearer than one found so far
    if {$best ne "" && $best_distance <= $window * $row_height} {
      return $best
    }
  }
  if {$best ne ""} {
    return $best
  }
  flow_fail "no free site for a cell of $width_sites sites near [microns $x] [microns $y] um"
}

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    flow_fail "no cell $name in the libraries"
  }
  return $master
}

proc width_sites {master} {
  global site_width
  return [expr {([$master getWidth] + $site_width - 1) / $site_width}]
}

proc place_at {inst level site} {
  global level_info grid_x site_width
  lassign [lindex $level_info $level] y0 y1 orient
  $inst setOrient $orient
  $inst setLocation [expr {$grid_x + $site * $site_width}] $y0
  $inst setPlacementStatus FIRM
  take_sites $level $site [expr {$site + [width_sites [$inst getMaster]]}]
}

proc drives_loads {iterm} {
  set net [$iterm getNet]
  return [expr {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
}

# Revision ties: each bit's open tie cell goes beside the one that drives
# the bit, so that a metal change can move the bit's net across.
set open_ties {}
if {!$pad_only} {
  set pairs [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {u_revision\.g_bit\[([0-9]+)\]\.u_(high|low)$} $name -> bit side]} {
      dict set pairs $bit $side $inst
    }
  }
  if {[dict size $pairs] != 12} {
    flow_fail "expected 12 revision bits, found [dict size $pairs]"
  }
  foreach bit [lsort -integer [dict keys $pairs]] {
    set high [dict get $pairs $bit high]
    set low [dict get $pairs $bit low]
    set high_used [drives_loads [$high findITerm L_HI]]
    set low_used [drives_loads [$low findITerm L_LO]]
    if {$high_used == $low_used} {
      flow_fail "revision bit $bit: exactly one of its tie cells must drive it"
    }
    dict set pairs $bit value $high_used
    dict set pairs $bit used [expr {$high_used ? $high : $low}]
    dict set pairs $bit open [expr {$high_used ? $low : $high}]
    lappend open_ties [expr {$high_used ? $low : $high}]
  }
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || $inst in $open_ties} {
    continue
  }
  set box [$inst getBBox]
  mark_taken [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  mark_taken [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set revision_report {}
if {!$pad_only} {
  foreach bit [lsort -integer [dict keys $pairs]] {
    set used [dict get $pairs $bit used]
    set open [dict get $pairs $bit open]
    set box [$used getBBox]
    lassign [nearest_free [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
               [width_sites [$open getMaster]]] level site
    place_at $open $level $site
    $used setPlacementStatus FIRM
    lassign [$used getLocation] ux uy
    lassign [$open getLocation] ox oy
    lappend revision_report [format "bit %2d value %d driven by %s at %.2f %.2f, open %s at %.2f %.2f" \
      $bit [dict get $pairs $bit value] [[$used getMaster] getName] [microns $ux] [microns $uy] \
      [[$open getMaster] getName] [microns $ox] [microns $oy]]
  }
}

# Pad sides with a group of their own
# The input pads' buffers and hold chains sit at the core's edge beside the
# pads, and a layout can pull every unit's registers away from a side. In a
# run after the tree, each side named gets one more group on the core's edge,
# level with the middle of its signal pads.
set core [$block getCoreArea]
set die [$block getDieArea]
foreach side [expr {$pad_only ? [flow_env SPARE_PAD_SIDES ""] : {}}] {
  set points {}
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_IOPad(In|Out30mA|TriOut16mA)$} [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edges [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                           south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $edges] 0]
    if {$nearest ne $side} {
      continue
    }
    set inset [dbu 20.0]
    switch $side {
      west {lappend points [list [expr {[$core xMin] + $inset}] $y]}
      east {lappend points [list [expr {[$core xMax] - $inset}] $y]}
      south {lappend points [list $x [expr {[$core yMin] + $inset}]]}
      north {lappend points [list $x [expr {[$core yMax] - $inset}]]}
      default {flow_fail "no pad side $side"}
    }
  }
  if {[llength $points] == 0} {
    flow_fail "no signal pads on the $side side"
  }
  set points [lsort -integer -index [expr {$side in {west east} ? 1 : 0}] $points]
  set middle [lindex $points [expr {[llength $points] / 2}]]
  lappend units pads_$side
  dict set unit_points pads_$side [list $middle]
  dict set groups_of pads_$side 1
}

# Groups for the logic that no unit's group reaches
# A unit's groups stand among its registers, but on a large die the pads'
# buffers, repair buffers on long wires and the logic between units can lie
# far from every one of them. SPARE_REACH_UM adds groups one at a time, each
# where it brings the most of the cells still out of reach within that
# distance, until 95% of the logic is within it, and then at the farthest
# cell until none is farther than three times the distance.
set reach_um [flow_env SPARE_REACH_UM 0]
if {$reach_um > 0 && !$pad_only} {
  set reach [dbu $reach_um]
  set farthest_bound [expr {3 * $reach}]
  set centres {}
  foreach unit $units {
    foreach centre [cluster_centres [dict get $unit_points $unit] [dict get $groups_of $unit]] {
      lappend centres [nearest_point [dict get $unit_points $unit] $centre]
    }
  }
  set logic {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set distances [lrepeat [llength $logic] Inf]
  proc nearer {logic distances centre} {
    lassign $centre cx cy
    set index 0
    foreach point $logic {
      lassign $point x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < [lindex $distances $index]} {
        lset distances $index $distance
      }
      incr index
    }
    return $distances
  }
  foreach centre $centres {
    set distances [nearer $logic $distances $centre]
  }
  set allowed [expr {int(0.05 * [llength $logic])}]
  set bin [expr {$reach / 4}]
  set span [expr {$reach / $bin}]
  set added 0
  while {1} {
    set out {}
    set farthest -1
    set farthest_point {}
    foreach point $logic distance $distances {
      if {$distance > $reach} {
        lappend out $point
      }
      if {$distance > $farthest} {
        set farthest $distance
        set farthest_point $point
      }
    }
    if {[llength $out] > $allowed} {
      # cells out of reach by bin, and the bin whose neighbourhood holds most
      set counts [dict create]
      foreach point $out {
        dict incr counts "[expr {[lindex $point 0] / $bin}] [expr {[lindex $point 1] / $bin}]"
      }
      set best_score 0
      set best_bin {}
      foreach key [lsort -dictionary [dict keys $counts]] {
        lassign $key bx by
        set score 0
        for {set dx -$span} {$dx <= $span} {incr dx} {
          set rest [expr {$span - abs($dx)}]
          for {set dy -$rest} {$dy <= $rest} {incr dy} {
            set other "[expr {$bx + $dx}] [expr {$by + $dy}]"
            if {[dict exists $counts $other]} {
              incr score [dict get $counts $other]
            }
          }
        }
        if {$score > $best_score} {
          set best_score $score
          set best_bin $key
        }
      }
      lassign $best_bin bx by
      set centre [nearest_point $out [list [expr {$bx * $bin + $bin / 2}] [expr {$by * $bin + $bin / 2}]]]
    } elseif {$farthest > $farthest_bound} {
      set centre $farthest_point
    } else {
      break
    }
    incr added
    if {$added > 40} {
      flow_fail "40 groups for the logic out of reach were not enough for $reach_um um"
    }
    set unit logic_$added
    lappend units $unit
    dict set unit_points $unit [list $centre]
    dict set groups_of $unit 1
    set distances [nearer $logic $distances $centre]
  }
  puts [format "SPARES %d groups added for the logic, %d of %d cells beyond %.0f um" \
    $added [llength $out] [llength $logic] $reach_um]
}

# Spare groups
set tielo [master_of sg13g2_tielo]
set group_index 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_g([0-9]+)_} [$inst getName] -> number]} {
    set group_index [expr {max($group_index, [scan $number %d] + 1)}]
  }
}
set group_report {}
foreach unit $units {
  set count [dict get $groups_of $unit]
  if {$count == 0} {
    continue
  }
  foreach centre [cluster_centres [dict get $unit_points $unit] $count] {
    lassign [nearest_point [dict get $unit_points $unit] $centre] cx cy
    set prefix [format "spare_g%02d" $group_index]
    set spares {}
    foreach {kind number} $group_cells {
      set master [master_of $kind]
      set short [string map {sg13g2_ {}} $kind]
      for {set k 0} {$k < $number} {incr k} {
        set inst [odb::dbInst_create $block $master ${prefix}_${short}_$k]
        lassign [nearest_free $cx $cy [width_sites $master]] level site
        place_at $inst $level $site
        lappend spares $inst
      }
    }
    # inputs, tied low a few at a time
    set inputs {}
    foreach inst $spares {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
    set tieoffs [expr {([llength $inputs] + $tieoff_fanout - 1) / $tieoff_fanout}]
    for {set t 0} {$t < $tieoffs} {incr t} {
      set tie [odb::dbInst_create $block $tielo ${prefix}_tieoff_$t]
      lassign [nearest_free $cx $cy [width_sites $tielo]] level site
      place_at $tie $level $site
      set net [odb::dbNet_create $block ${prefix}_tie_$t]
      [$tie findITerm L_LO] connect $net
      foreach iterm [lrange $inputs [expr {$t * $tieoff_fanout}] [expr {($t + 1) * $tieoff_fanout - 1}]] {
        $iterm connect $net
      }
    }
    set sum_x 0
    set sum_y 0
    foreach inst $spares {
      set box [$inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set placed_x [expr {$sum_x / [llength $spares]}]
    set placed_y [expr {$sum_y / [llength $spares]}]
    set offset [microns [expr {abs($placed_x - $cx) + abs($placed_y - $cy)}]]
    if {$offset > 60.0} {
      flow_fail [format "%s landed %.0f um from its centre" $prefix $offset]
    }
    lappend group_report [format "%s unit %-10s centre %8.1f %8.1f um, placed %8.1f %8.1f um, %d spares, %d inputs on %d tie-offs" \
      $prefix $unit [microns $cx] [microns $cy] [microns $placed_x] [microns $placed_y] [llength $spares] [llength $inputs] $tieoffs]
    incr group_index
  }
}

connect_supplies
keep_spares
check_placement
check_supplies

set channel [open $report_dir/spares.txt w]
puts $channel "# spare groups: [dict size $groups_of] units, $group_index groups"
set previous [flow_env SPARE_PREVIOUS_REPORT ""]
if {$previous ne ""} {
  set earlier [open $previous]
  foreach line [split [read $earlier] "\n"] {
    if {[string match "spare_g*" $line]} {
      puts $channel $line
    }
  }
  close $earlier
}
foreach line $group_report {
  puts $channel $line
}
puts $channel "# revision ties"
foreach line $revision_report {
  puts $channel $line
}
close $channel
puts "SPARES $group_index groups placed"

write_def [flow_env OUTPUT_DEF $report_dir/sundial_chip.def]
write_verilog -remove_cells [ring_cells] [flow_env OUTPUT_NETLIST $report_dir/sundial_chip.v]
