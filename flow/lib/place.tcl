# Placement stage: a first global placement, the scan chains stitched by
# place, then placement again from there, buffering and legal placement

source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/lib/scan.tcl

open_stage floorplan
read_constraints func
source $flow_dir/$block_name/setup.tcl

# The placer's routability estimate reads the same layer capacity as global
# routing, so that dense logic is spread where the routes would overflow.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_routing_layers -signal $signal_layers -clock $clock_layers

# Dense register files get room around each cell, which lowers their local
# density and the length of their gated clock nets.
if {[info exists place_padding]} {
  foreach {pattern sites} $place_padding {
    set_placement_padding -instances [get_cells $pattern] -left $sites -right $sites
  }
}

global_placement -density $place_density -skip_io
stitch_scan_chains scan_in scan_out $scan_first_bit $scan_chains $scan_strips

global_placement -timing_driven -routability_driven -density $place_density -skip_initial_place

# Every port meets a buffer of its own before any logic, so that its load
# and drive are those of one cell wherever the logic behind it goes.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin 0
detailed_placement

# Buffers that repair puts on long wires can land over a block and be moved
# far by legal placement, so the wires are repaired once more from the legal
# places.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin 0
detailed_placement
check_placement

estimate_parasitics -placement
report_stage place
save_stage place
