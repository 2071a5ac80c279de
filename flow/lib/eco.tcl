# ECO stage: the block's edits on the routed database, then the touched nets
# routed again

source $::env(FLOW_DIR)/lib/common.tcl

open_stage route
set ::clock_tree_built 1
read_constraints func
source $flow_dir/$block_name/setup.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

remove_fillers
global_route -start_incremental
source $flow_dir/$block_name/eco.tcl
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco.drc.rpt
filler_placement $fill_cells
global_connect
check_placement

# Extraction drops the router's patches, so the database is written first.
save_stage eco
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage eco
