# Power of every cell over one bench window, with the toggle rate of its
# first output, for the split by unit

source scripts/power.tcl

set cell_file [require_env POWER_CELLS]
set scene [sta::cmd_scene]
set output [open $cell_file w]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match sg13g2_fill_* $master]} {
    continue
  }
  lassign [sta::instance_power $cell $scene] internal switching leakage
  set density 0
  set pins [get_pins -quiet -of_objects $cell -filter "direction == output"]
  if {[llength $pins] > 0} {
    set density [lindex [get_property [lindex $pins 0] activity] 0]
  }
  puts $output "[get_full_name $cell] $master $internal $switching $leakage $density"
}
close $output
