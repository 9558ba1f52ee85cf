# Global route of a layout and its congestion heat map, dumped for the picture
source flow/setup.tcl

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 [flow_env ROUTE_METAL3_ADJUSTMENT 0.5]
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -congestion_report_file $::env(HEATMAP_DIR)/congestion.rpt

# The heat map is filled only in a session with the GUI.
gui::dump_heatmap Routing $::env(HEATMAP_DIR)/heatmap.csv
exit
