# Clock tree stage: the block's tree, then the constraints again with the
# tree built, so that port budgets count from its mean arrival, then setup
# and hold repair at both corners

source $::env(FLOW_DIR)/lib/common.tcl

open_stage place
read_constraints func
source $flow_dir/$block_name/setup.tcl

source $flow_dir/$block_name/clock.tcl

# Reading the constraints again sources the kit's wire values, so the
# block's clock wire estimate is set once more for the repairs.
set ::clock_tree_built 1
read_constraints func
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts
save_stage cts
