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

# The block's port budgets count from its registers' mean clock arrival, and
# the model gives only the earliest and latest, 160 ps apart in the slice. The
# mean goes beside the model for the top's clock tree.
set total 0.0
set registers 0
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} continue
  set total [expr {$total + $arrival}]
  incr registers
}
if {$registers == 0} {
  error "abstract: no register clock pin has an arrival"
}
set insertion [open $views/${block_name}_$corner.insertion w]
puts $insertion [format "%.1f" [expr {$total / $registers}]]
close $insertion
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$block_name.lef
  if {$source_stage in {route eco}} {
    write_spef $views/$block_name.spef
    write_verilog $views/$block_name.v
  }
}
