# Figures of the ECO stage once the port sessions have run, on the
# parasitics that the last of them was timed with

source $::env(FLOW_DIR)/lib/common.tcl

open_stage eco
foreach corner {ss ff} {
  read_spef -corner $corner $::env(PORT_SPEF)
}
set ::clock_tree_built 1
set settings_only 1
source $flow_dir/$block_name/setup.tcl
read_constraints func
report_stage eco
