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

# cells that the block places itself, held FIRM through global placement
set placed_ahead {}
if {[info exists place_ahead]} {
  foreach script $place_ahead {
    source $flow_dir/$block_name/$script
  }
}

global_placement -density $place_density -skip_io
stitch_scan_chains scan_in scan_out $scan_first_bit $scan_chains $scan_strips

set place_options {}
if {[info exists place_routability]} {
  set place_options $place_routability
}
global_placement -timing_driven -routability_driven -density $place_density -skip_initial_place {*}$place_options
foreach inst $placed_ahead {
  $inst setPlacementStatus PLACED
}

# memory clock gates
# A gate that clocks a memory stands beside the memory's clock pin, so that
# its gated net stays a few microns long, and legal placement finds it a site
# there. It drives the memory's clock pin with the block's own gate cell
# where one is set: the smallest gate gave 161 ps of slew into a 25 fF pin.
set moved {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {[$driver getIoType] ne "OUTPUT"} continue
      set gate [$driver getInst]
      if {![string match ICG* [[$gate getMaster] getName]] || $gate in $moved} continue
      if {[info exists memory_clock_gate]} {
        $gate swapMaster [[ord::get_db] findMaster $memory_clock_gate]
      }
      set box [$iterm getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set macro [$inst getBBox]
      set width [[$gate getMaster] getWidth]
      set gap [ord::microns_to_dbu 1.0]
      if {abs($pin_x - [$macro xMin]) < abs($pin_x - [$macro xMax])} {
        set x [expr {[$macro xMin] - $gap - $width}]
      } else {
        set x [expr {[$macro xMax] + $gap}]
      }
      $gate setLocation $x [expr {$pin_y - [[$gate getMaster] getHeight] / 2}]
      lappend moved $gate
    }
  }
}
puts "place: [llength $moved] memory clock gates beside their memories"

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
