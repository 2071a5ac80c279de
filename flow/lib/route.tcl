# Detailed routing stage: the global routes to wires, fill, then timing on
# extracted parasitics

source $::env(FLOW_DIR)/lib/common.tcl

open_stage grt
set ::clock_tree_built 1
read_constraints func
source $flow_dir/$block_name/setup.tcl

set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $build_dir/reports/route.congestion.rpt

# A route that does not close in the block's time ends with its violations
# left in the report, for the ECO stage and the run record.
set time_limit {}
if {[info exists route_time_limit]} {
  set time_limit [list -droute_time_limit $route_time_limit]
}
detailed_route -output_drc $build_dir/reports/route.drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] {*}$time_limit
filler_placement $fill_cells
global_connect
check_placement

# Extraction drops the router's patches, so the database is written first.
save_stage route
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage route
