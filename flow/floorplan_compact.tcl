# Compact part: the skew tables and the spectrum store in one row along the
# south edge, pins up into the strip under the array

# lane 0's table in the southwest corner, at the south end of its timestamp
# pads and next to the broadcast root at the array's southwest corner
set lane0_skew [lsearch -inline -index 1 $skew_macros 0]
place_flow_macro [lindex $lane0_skew 0] $core_origin $core_origin MX

# lane 1's table centred on its column pads, as on the 100 MHz part
set lane1_skew [lsearch -inline -index 1 $skew_macros 1]
set lane1_x [expr {max($core_origin, [pad_centre pad_ev1_col_* x] - $skew_width / 2)}]
place_flow_macro [lindex $lane1_skew 0] $lane1_x $core_origin MX

# The spectrum store would sit centred under the spine, but that overlaps
# lane 1's table, so it moves east of it by two halos and a 20 um gap.
set macro_gap 40.0
set spine_centre [expr {$array_west + $bank_width + $spine / 2}]
set spectrum_x [expr {max($spine_centre - $spectrum_width / 2, $lane1_x + $skew_width + $macro_gap)}]
if {$spectrum_x + $spectrum_width > $core_right} {
  flow_fail [format "spectrum store at %.1f um runs past the core's east edge" $spectrum_x]
}
place_flow_macro [lindex $spectrum_macros 0 0] $spectrum_x $core_origin MX

set strip [expr {$array_south - $core_origin - max($skew_height, $spectrum_height)}]
puts [format "FLOORPLAN compact: lane 1 table at %.1f um, spectrum store at %.1f um, strip under the array %.1f um" \
  [expr {$lane1_x - $core_origin}] [expr {$spectrum_x - $core_origin}] $strip]
if {$strip < $compact_strip_least} {
  flow_fail [format "strip under the array %.1f um, under %.1f um" $strip $compact_strip_least]
}
