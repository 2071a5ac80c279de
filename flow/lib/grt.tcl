# Global routing stage: routes on the layers' adjusted capacity, then setup
# and hold repair on the global routes' parasitics. The congestion report and
# the overflow decide whether detailed routing starts.

source $::env(FLOW_DIR)/lib/common.tcl

open_stage cts
set ::clock_tree_built 1
read_constraints func
source $flow_dir/$block_name/setup.tcl

set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $build_dir/reports/grt.congestion.rpt

# Routed wires run longer than the placement's estimates, so slew and load
# are repaired once more on the global routes, the nets of ports under case
# analysis included: the scan enable's tree is held constant in every mode
# and came out at up to 0.72 ns of slew against 0.32 at the clock gates.
# The timer gives no slew to a net that case analysis holds constant, so
# that repair passed over those trees. Their case analysis is lifted while
# they are repaired and set again after.
set held {}
foreach port [all_inputs] {
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value in {0 1}} {
    lappend held $port $value
  }
}
foreach {port value} $held {
  unset_case_analysis $port
}
estimate_parasitics -global_routing
repair_design -case_ports -slew_margin 10
foreach {port value} $held {
  set_case_analysis $value $port
}
puts "grt: case analysis lifted on [expr {[llength $held] / 2}] ports for slew repair"
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
report_stage grt
save_stage grt
