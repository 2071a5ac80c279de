# Floorplan stage: outline, memories, pins, taps and power grid from the
# block's own floorplan file, then the scan swap

source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/lib/scan.tcl

read_views
read_corners
read_verilog $::env(NETLIST)
link_design $block_name
read_constraints func

source $flow_dir/$block_name/setup.tcl
source $flow_dir/$block_name/floorplan.tcl

swap_scan_flops $scan_exclude

report_stage floorplan
save_stage floorplan
