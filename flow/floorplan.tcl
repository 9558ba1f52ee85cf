# Die, core, pad ring, macros and keep-outs
source flow/setup.tcl

set block [ord::get_db_block]

# Macros, found by master and by their place in the hierarchy
proc find_macros {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set match [regexp -inline $pattern [$inst getName]]
    if {[[$inst getMaster] getName] eq $master_name && [llength $match] > 0} {
      lappend found [list $inst {*}[lrange $match 1 end]]
    }
  }
  return $found
}

proc place_flow_macro {inst x y orientation} {
  set x [expr {round($x / 0.48) * 0.48}]
  set y [expr {round($y / 3.78) * 3.78}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Pad centre of a group of signal pads, along the side they sit on.
proc pad_centre {pattern axis} {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      if {$axis eq "x"} {
        set sum [expr {$sum + [microns [$box xMin]] + [microns [$box getDX]] / 2}]
      } else {
        set sum [expr {$sum + [microns [$box yMin]] + [microns [$box getDY]] / 2}]
      }
      incr count
    }
  }
  return [expr {$sum / $count}]
}

set bank_macros [find_macros RM_IHPSG13_2P_1024x32_c2_bm_bist {u_bank([0-3])[./]u_buf([01])[./]u_macro$}]
set skew_macros [find_macros RM_IHPSG13_1P_256x16_c2_bm_bist {u_gate([01])[./]u_skew[./]u_macro$}]
set spectrum_macros [find_macros RM_IHPSG13_1P_256x48_c2_bm_bist {u_spectrum[./]u_ram[./]u_macro$}]
if {[llength $bank_macros] != 8 || [llength $skew_macros] != 2 || [llength $spectrum_macros] != 1} {
  flow_fail "expected 8 bank, 2 skew and 1 spectrum macros, found [llength $bank_macros], [llength $skew_macros] and [llength $spectrum_macros]"
}
lassign [macro_size [lindex $bank_macros 0 0]] bank_width bank_height
lassign [macro_size [lindex $skew_macros 0 0]] skew_width skew_height
lassign [macro_size [lindex $spectrum_macros 0 0]] spectrum_width spectrum_height

# Core size: the larger of what the area needs at the target utilization
# (with the keep-out on top) and what the macro arrangement needs.
set arrangement [flow_env FLOORPLAN_ARRANGEMENT standard]
if {$arrangement ni {standard compact}} {
  flow_fail "unknown macro arrangement $arrangement"
}
set target_utilization [expr {$arrangement eq "compact" ? 0.71 : 0.52}]
set channel 120.0
set spine 200.0
set pair_gap 3.78
set east_band_least [expr {$keepout_side + 40.0}]
set west_band_least [expr {$skew_width + 100.0}]
set lane_band_least 100.0
set fitter_band_least 150.0
set array_width [expr {2 * $bank_width + $spine}]
set array_height [expr {4 * $bank_height + 2 * $channel + $pair_gap}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set scan_growth 0.0
foreach candidate [scan_candidates] {
  lassign $candidate inst twin_name
  set twin [[ord::get_db] findMaster $twin_name]
  set master [$inst getMaster]
  set scan_growth [expr {$scan_growth + ([microns [$twin getWidth]] - [microns [$master getWidth]]) * [microns [$master getHeight]]}]
}
# The core is sized for the netlist that enters placement, scan flops
# included, at the target utilization. What the clock tree and the repairs
# add comes out of the free area, and the floorplan check reports it.
set start_cell_area [expr {$cell_area + $scan_growth}]
set needed_area [expr {($start_cell_area + $macro_area) / $target_utilization + $keepout_side ** 2}]
set area_side [expr {sqrt($needed_area)}]
set layout_side [expr {max($west_band_least + $array_width + $east_band_least, \
  $array_height + $skew_height + $lane_band_least + $spectrum_height + $fitter_band_least)}]

# The compact part lines the skew tables and the spectrum store up along the
# south edge under the array, so its height needs one macro row and a logic
# strip. The west band is only a corridor for lane 0's pads.
set compact_west_least 60.0
set compact_strip_least 100.0
if {$arrangement eq "compact"} {
  set layout_side [expr {max($compact_west_least + $array_width + $east_band_least, \
    $array_height + max($skew_height, $spectrum_height) + $compact_strip_least)}]
}

# core corner and side in steps of 30.24 um, the least common multiple of
# the site (0.48), the row (3.78) and the track pitches (0.48, 0.42)
set core_step 30.24
set io_offset [expr {70.0 + 70.0}]
set pad_depth 180.0
set ring_space 40.0
set core_side [expr {ceil(max($area_side, $layout_side) / $core_step) * $core_step}]

# A part that must keep another part's die names its core side.
set fixed_side [flow_env CORE_SIDE_UM ""]
if {$fixed_side ne ""} {
  if {$fixed_side < max($area_side, $layout_side)} {
    flow_fail [format "core side %.2f um is under the %.1f um that the area and macros need" $fixed_side [expr {max($area_side, $layout_side)}]]
  }
  puts [format "FLOORPLAN core side held at %.2f um, %.2f um by the area and macros" $fixed_side $core_side]
  set core_side $fixed_side
}
set core_origin [expr {ceil(($io_offset + $pad_depth + $ring_space) / $core_step) * $core_step}]
set core_right [expr {$core_origin + $core_side}]
set die_side [expr {ceil(2 * $core_origin + $core_side)}]
set keepout_west [expr {$core_right - $keepout_side}]
set keepout_south [expr {$core_right - $keepout_side}]

puts [format "FLOORPLAN cells %.0f um2, scan growth %.0f um2, entering placement %.0f um2, macros %.0f um2" \
  $cell_area $scan_growth $start_cell_area $macro_area]
puts [format "FLOORPLAN side %.1f um by area (%.0f um2 at %.0f%%, keep-out included), %.1f um by the macros" \
  $area_side $needed_area [expr {100 * $target_utilization}] $layout_side]
puts [format "FLOORPLAN core %.2f um from %.2f um, die %.0f um" $core_side $core_origin $die_side]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_origin $core_origin $core_right $core_right]
make_flow_tracks
set_routing_layers -signal Metal2-Metal5

source flow/pads.tcl

# Bank array: two columns of bank pairs with the spine between them, bank k
# in column k % 2 and pair row k / 2 (row 1 to the north). In a pair, buffer 0
# is R0 on top and buffer 1 is MX below, so both pin edges face the channel.
set spare_width [expr {$core_side - $array_width}]
set east_band [expr {max($east_band_least, $spare_width / 2)}]
if {$arrangement eq "compact"} {
  set east_band $east_band_least
}
set west_band [expr {$spare_width - $east_band}]
set array_west [expr {$core_origin + $west_band}]
set array_south [expr {$core_right - $array_height}]
puts [format "FLOORPLAN array %.1f x %.1f um, west band %.1f um, east band %.1f um, south band %.1f um" \
  $array_width $array_height $west_band $east_band [expr {$array_south - $core_origin}]]

foreach entry $bank_macros {
  lassign $entry inst bank buffer
  set column [expr {$bank % 2}]
  set pair_row [expr {$bank / 2}]
  set x [expr {$array_west + $column * ($bank_width + $spine)}]
  set pair_south [expr {$array_south + $pair_row * (2 * $bank_height + $channel + $pair_gap)}]
  if {$buffer == 0} {
    place_flow_macro $inst $x [expr {$pair_south + $bank_height + $channel}] R0
  } else {
    place_flow_macro $inst $x $pair_south MX
  }
}

if {$arrangement eq "compact"} {
  source flow/floorplan_compact.tcl
} else {
  # Skew tables sit on the edge beside their lane's pads, at the end nearer
  # the broadcast root at the array's southwest corner: lane 0's beside its
  # timestamp pads on the west edge with its pins down, lane 1's beside its
  # column pads on the south edge with its pins up. The read (5.3 ns) and the
  # subtraction after it make the lane's longest path, and the gate logic
  # gathers towards the root.
  foreach entry $skew_macros {
    lassign $entry inst lane
    if {$lane == 0} {
      set y [expr {[pad_centre pad_ev0_ts_* y] - $skew_height / 2}]
      place_flow_macro $inst $core_origin $y R0
    } else {
      set x [expr {[pad_centre pad_ev1_col_* x] - $skew_width / 2}]
      place_flow_macro $inst [expr {max($core_origin, $x)}] $core_origin MX
    }
  }

  # The spectrum store sits south of the spine with its pins up to the fitter,
  # halfway between lane 1's skew table and the bank array.
  set spine_centre [expr {$array_west + $bank_width + $spine / 2}]
  set spectrum_y [expr {($core_origin + $skew_height + $array_south - $spectrum_height) / 2}]
  place_flow_macro [lindex $spectrum_macros 0 0] [expr {$spine_centre - $spectrum_width / 2}] $spectrum_y MX
}

# Halos keep cells off the macro edges, and the rows beneath macros go.
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    create_blockage -region [list \
      [expr {max($core_origin, [microns [$box xMin]] - $halo)}] \
      [expr {max($core_origin, [microns [$box yMin]] - $halo)}] \
      [expr {min($core_right, [microns [$box xMax]] + $halo)}] \
      [expr {min($core_right, [microns [$box yMax]] + $halo)}]]
  }
}

# Process-monitor keep-out: no cells, no rows and no signal wires
set keepout [list $keepout_west $keepout_south $core_right $core_right]
create_blockage -region $keepout
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  create_obstruction -region $keepout -layer $layer -except_pg
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMax]] > $keepout_south && [microns [$box xMax]] > $keepout_west} {
    set site [$row getSite]
    set sites [expr {([dbu $keepout_west] - [$box xMin]) / [$site getWidth]}]
    set name [$row getName]
    set origin [$row getOrigin]
    set orientation [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create $block $name $site {*}$origin $orientation HORIZONTAL $sites [$site getWidth]
    }
  }
}

write_def [flow_env OUTPUT_DEF build/floorplan/sundial_chip.def]
