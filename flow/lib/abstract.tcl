# Views of a hardened block: its LEF abstract and one Liberty model a corner
#
# Each corner is written in a session of its own, since a session with both
# corners loaded gives the fast view the slow clock-to-output. The models come
# from the functional constraints without the driving cells, which would else
# count the clock port's driver into every arc.

source $::env(FLOW_DIR)/lib/common.tcl

set source_stage $::env(VIEW_FROM)
set views $build_dir/views
file mkdir $views
set corner $::env(VIEW_CORNER)

read_corners $corner
read_db $build_dir/$source_stage.odb
if {$source_stage ne "place"} {
  set ::clock_tree_built 1
}
set plain $views/$block_name.func.model.sdc
set text [read [open $::env(CONSTRAINTS_DIR)/$block_name.func.sdc]]
set model [open $plain w]
puts $model [join [lsearch -all -inline -not [split $text \n] {set_driving_cell *}] \n]
close $model
read_constraints func $plain

if {$source_stage in {route eco}} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${block_name}_$corner $views/${block_name}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$block_name.lef
}
