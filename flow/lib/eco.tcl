# ECO stage: the block's edits on the routed database, then the nets of new
# and resized cells routed again

source $::env(FLOW_DIR)/lib/common.tcl

open_stage route
set ::clock_tree_built 1
read_constraints func
source $flow_dir/$block_name/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set block [ord::get_db_block]
remove_fillers

# Master of every cell by name, before a round of edits
proc masters {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set result [$inst getName] [[$inst getMaster] getName]
  }
  return $result
}

# Unchanged cells are locked while the new ones are legalized, so that only
# new and resized cells move. Their nets lose their wires and are routed
# again.
proc route_changes {before} {
  global build_dir signal_layers
  set changed {}
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set rerouted 0
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
      }
    }
  }
  puts "eco: [llength $changed] new or resized cells, $rerouted nets rerouted"
  global_route -end_incremental

  detailed_route -output_drc $build_dir/reports/eco.drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]
}

set before [masters]
global_route -start_incremental
source $flow_dir/$block_name/eco.tcl
route_changes $before

# Rounds on routed wires, for a block whose edits define them: each one
# repairs what the estimates missed and routes its changes, and the last
# only reports.
if {[info procs routed_round] ne ""} {
  for {set round 1} {$round <= $routed_rounds + 1} {incr round} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set before [masters]
    global_route -start_incremental
    if {[routed_round $round [expr {$round <= $routed_rounds}]] == 0} {
      global_route -end_incremental
      break
    }
    route_changes $before
  }
}

filler_placement $fill_cells
global_connect
check_placement

# Extraction drops the router's patches, so the database is written first.
save_stage eco
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage eco
