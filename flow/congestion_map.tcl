# Global route of a layout and its congestion heat map, dumped for the picture
source flow/setup.tcl

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 [flow_env ROUTE_METAL3_ADJUSTMENT 0.5]
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -congestion_report_file $::env(HEATMAP_DIR)/congestion.rpt

# gcell pitch and the layers with tracks in the router's grid, for the
# picture's caption
set grid [[ord::get_db_block] getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set middle_x [expr {[llength $grid_x] / 2}]
set middle_y [expr {[llength $grid_y] / 2}]
set description [open $::env(HEATMAP_DIR)/heatmap_grid.txt w]
set pitch [expr {double([lindex $grid_x 1] - [lindex $grid_x 0]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
puts $description "gcell $pitch"
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$grid getCapacity $layer $middle_x $middle_y] > 0} {
    puts $description "layer [$layer getName] [string tolower [$layer getDirection]]"
  }
}
close $description

# The heat map is filled only in a session with the GUI. Its kind is set
# here rather than taken from the GUI's defaults, because the picture's scale
# depends on it: per gcell, the larger of the horizontal and the vertical
# layers' tracks in use over their tracks, in percent.
gui::set_heatmap Routing Type Congestion
gui::set_heatmap Routing Layer All
gui::set_heatmap Routing Direction All
gui::dump_heatmap Routing $::env(HEATMAP_DIR)/heatmap.csv
exit
