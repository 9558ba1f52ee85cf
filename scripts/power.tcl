# Power of one bench window at the typical corner, from the layout and the window's activity

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL power: $name is not set"
    exit 1
  }
  return $::env($name)
}

set layout_def [require_env POWER_DEF]
set activity [require_env POWER_VCD]
set scope [require_env POWER_SCOPE]
set report [require_env POWER_REPORT]
set spef ""
if {[info exists ::env(POWER_SPEF)]} {
  set spef $::env(POWER_SPEF)
}

# views at the typical corner
source flow/views_read.tcl
read_physical_views
read_timing_views typ

read_def $layout_def
read_sdc [expr {[info exists ::env(POWER_SDC)] ? $::env(POWER_SDC) : "constraints/func.sdc"}]

# Parasitics: a SPEF when given, else the router's extraction of a routed
# layout, else estimates from the placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  set parasitics "extracted from the routed layout"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

read_vcd -scope $scope $activity

set output [open $report w]
puts $output "layout $layout_def"
puts $output "activity $activity"
puts $output "parasitics $parasitics"
close $output
report_activity_annotation >> $report
report_power -digits 6 >> $report
