# Extracted parasitics of a stage, for flat timing

source $::env(FLOW_DIR)/lib/common.tcl

set stage $::env(SPEF_STAGE)
open_stage $stage
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/$stage.spef
