# Die, core, pad ring, macros and keep-outs of the 512-column part
source flow/setup.tcl

set block [ord::get_db_block]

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

# Pad centre of a group of signal pads, along the side they sit on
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

# Macros by master, each with the numbers that the pattern takes from its
# name, in the order of their names
proc find_macros {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set match [regexp -inline $pattern $name]
    if {[llength $match] > 0} {
      lappend found [list $name $inst {*}[lrange $match 1 end]]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lrange $entry 1 end}]
}

set bank_macros [find_macros RM_IHPSG13_2P_1024x32_c2_bm_bist {bank\[?([0-7])\]?[./].*u_buf([01])[./]u_macro$}]
set skew_macros [find_macros RM_IHPSG13_1P_512x16_c2_bm_bist {gate\[?([01])\]?[./].*u_macro$}]
set spectrum_macros [find_macros RM_IHPSG13_1P_256x48_c2_bm_bist {u_spectrum[./].*u_macro$}]
if {[llength $bank_macros] != 16 || [llength $skew_macros] != 2 || [llength $spectrum_macros] != 2} {
  flow_fail "expected 16 bank, 2 skew and 2 spectrum macros, found [llength $bank_macros], [llength $skew_macros] and [llength $spectrum_macros]"
}
if {[llength [lsort -unique [lmap entry $bank_macros {lrange $entry 1 2}]]] != 16} {
  flow_fail "bank macros do not name each bank and buffer once"
}
lassign [macro_size [lindex $bank_macros 0 0]] bank_width bank_height
lassign [macro_size [lindex $skew_macros 0 0]] skew_width skew_height
lassign [macro_size [lindex $spectrum_macros 0 0]] spectrum_width spectrum_height

# Core size: the larger of what the area needs at 52% (with the keep-out on
# top) and what the macro arrangement needs
set target_utilization 0.52
set channel 120.0
set spine 200.0
set pair_gap 3.78
set bank_columns 3
set pair_rows 3
set east_band_least [expr {$keepout_side + 40.0}]
set west_band_least 60.0
set strip_least 100.0
set macro_gap 40.0
set array_width [expr {$bank_columns * $bank_width + ($bank_columns - 1) * $spine}]
set pair_height [expr {2 * $bank_height + $channel}]
set array_height [expr {$pair_rows * $pair_height + ($pair_rows - 1) * $pair_gap}]
set south_row_height [expr {max($skew_height, $spectrum_height)}]
set south_row_width [expr {2 * $skew_width + 2 * $spectrum_width + 3 * $macro_gap}]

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
set start_cell_area [expr {$cell_area + $scan_growth}]
set needed_area [expr {($start_cell_area + $macro_area) / $target_utilization + $keepout_side ** 2}]
set area_side [expr {sqrt($needed_area)}]
set layout_side [expr {max($west_band_least + $array_width + $east_band_least, $south_row_width, \
  $array_height + $south_row_height + $strip_least)}]

# core corner and side on the 30.24 um grid of sites, rows and tracks
set core_step 30.24
set io_offset [expr {70.0 + 70.0}]
set pad_depth 180.0
set ring_space 40.0
set core_side [expr {ceil(max($area_side, $layout_side) / $core_step) * $core_step}]
set fixed_side [flow_env CORE_SIDE_UM ""]
if {$fixed_side ne ""} {
  if {$fixed_side < max($area_side, $layout_side)} {
    flow_fail [format "core side %.2f um is under the %.1f um that the area and macros need" $fixed_side [expr {max($area_side, $layout_side)}]]
  }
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

# Bank array: three columns of bank pairs with a spine between each two,
# flush with the north edge. Bank k sits in column k % 3 and pair row k / 3
# from the south, so the eighth slot, the one nearest the keep-out and
# farthest from the broadcast root at the southwest, stays free. In a pair,
# buffer 0 is R0 on top and buffer 1 is MX below, so both pin edges face
# the channel, and every channel opens onto a spine or a band.
set spare_width [expr {$core_side - $array_width}]
set east_band [expr {max($east_band_least, $spare_width / 2)}]
set west_band [expr {$spare_width - $east_band}]
set array_west [expr {$core_origin + $west_band}]
set array_south [expr {$core_right - $array_height}]
puts [format "FLOORPLAN array %.1f x %.1f um, west band %.1f um, east band %.1f um, south band %.1f um" \
  $array_width $array_height $west_band $east_band [expr {$array_south - $core_origin}]]

foreach entry $bank_macros {
  lassign $entry inst bank buffer
  set column [expr {$bank % $bank_columns}]
  set pair_row [expr {$bank / $bank_columns}]
  set x [expr {$array_west + $column * ($bank_width + $spine)}]
  set pair_south [expr {$array_south + $pair_row * ($pair_height + $pair_gap)}]
  if {$buffer == 0} {
    place_flow_macro $inst $x [expr {$pair_south + $bank_height + $channel}] R0
  } else {
    place_flow_macro $inst $x $pair_south MX
  }
}

# South row, pins up into the strip under the array. Lane 0's table takes
# the southwest corner, below the broadcast root and at the south end of
# its timestamp pads. Lane 1's is centred on its column pads.
set lane0_skew [lsearch -inline -index 1 $skew_macros 0]
place_flow_macro [lindex $lane0_skew 0] $core_origin $core_origin MX
set lane1_skew [lsearch -inline -index 1 $skew_macros 1]
set lane1_x [expr {max($core_origin + $skew_width + $macro_gap, [pad_centre pad_ev1_col_* x] - $skew_width / 2)}]
place_flow_macro [lindex $lane1_skew 0] $lane1_x $core_origin MX

# The two spectrum macros stand side by side under the east spine, where
# the fitter drains the banks, and east of lane 1's table if that would
# overlap. Macro 0 holds columns 0 to 255.
set east_spine_centre [expr {$array_west + 2 * $bank_width + 1.5 * $spine}]
set spectrum_x [expr {max($east_spine_centre - $spectrum_width - $macro_gap / 2, $lane1_x + $skew_width + $macro_gap)}]
if {$spectrum_x + 2 * $spectrum_width + $macro_gap > $core_right} {
  flow_fail [format "spectrum macros at %.1f um run past the core's east edge" $spectrum_x]
}
set index 0
foreach entry $spectrum_macros {
  place_flow_macro [lindex $entry 0] [expr {$spectrum_x + $index * ($spectrum_width + $macro_gap)}] $core_origin MX
  incr index
}

set strip [expr {$array_south - $core_origin - $south_row_height}]
puts [format "FLOORPLAN south row: lane 1 table at %.1f um, spectrum macros at %.1f um, strip under the array %.1f um" \
  [expr {$lane1_x - $core_origin}] [expr {$spectrum_x - $core_origin}] $strip]
if {$strip < $strip_least} {
  flow_fail [format "strip under the array %.1f um, under %.1f um" $strip $strip_least]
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
