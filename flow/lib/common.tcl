# Shared steps of the layout scripts

set block_name $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set flow_dir $::env(FLOW_DIR)
file mkdir $build_dir/reports

# A list from the environment, empty where the Makefile gives none
proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

# Cells and memories, and the hardened blocks below this level
proc read_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) [env_list BLOCK_LEFS]] {
    read_lef $lef
  }
}

# Corners, each with its memories' and blocks' views; slow and fast unless
# a session asks for one
proc read_corners {{corners {ss ff}}} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set upper [string toupper $corner]
    foreach lib [concat $::env(LIBS_$upper) $::env(MACRO_LIBS) [env_list BLOCK_LIBS_$upper]] {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

# A mode's constraints (or another file of them), then the kit's wire values
proc read_constraints {mode {file ""}} {
  global block_name
  if {$file eq ""} {
    set file $::env(CONSTRAINTS_DIR)/$block_name.$mode.sdc
  }
  read_sdc $file
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc open_stage {stage} {
  global build_dir
  read_corners
  read_db $build_dir/$stage.odb
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
  write_verilog $build_dir/$stage.v
}

# Worst and total negative slack over every endpoint, ports included, from
# the timer's list of endpoints. The timer's own worst slack can leave out
# the port paths after repair in the same session.
proc endpoint_slacks {delay corner} {
  with_output_to_variable text {
    report_checks -path_delay $delay -corner $corner -format end -group_path_count 10000000 -unique_paths_to_endpoint
  }
  set worst 1e30
  set total 0.0
  foreach line [split $text \n] {
    if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)$} [string trim $line] -> slack]} {
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
  }
  list $worst $total
}

# Timing, area and threshold-voltage mix of a stage, one file each, and one
# line of figures for the table of runs
proc report_stage {stage} {
  global build_dir
  set reports $build_dir/reports
  report_checks -path_delay max -corner ss -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/$stage.setup.txt
  report_checks -path_delay min -corner ff -group_path_count 20 -format full_clock_expanded \
    -digits 1 > $reports/$stage.hold.txt
  check_setup -verbose > $reports/$stage.check_setup.txt
  report_design_area > $reports/$stage.area.txt
  report_cell_usage > $reports/$stage.cells.txt

  set cells 0
  set slvt 0
  set area 0.0
  set macro_area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      continue
    }
    if {[$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  set summary [open $reports/$stage.summary w]
  puts $summary "stage $stage"
  lassign [endpoint_slacks max ss] setup_wns setup_tns
  lassign [endpoint_slacks min ff] hold_wns hold_tns
  puts $summary [format "setup_wns_ps %.1f" $setup_wns]
  puts $summary [format "setup_tns_ps %.1f" $setup_tns]
  puts $summary [format "hold_wns_ps %.1f" $hold_wns]
  puts $summary [format "hold_tns_ps %.1f" $hold_tns]
  puts $summary "cells $cells"
  puts $summary [format "cell_area_um2 %.1f" $area]
  puts $summary [format "core_area_um2 %.1f" $core_area]
  puts $summary [format "macro_area_um2 %.1f" $macro_area]
  puts $summary [format "utilization_pct %.1f" [expr {100.0 * $area / ($core_area - $macro_area)}]]
  puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
  close $summary
}

# Mean arrival of the clock at a list of pins
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / max([llength $pins], 1)}
}

# One more delay buffer in front of a clock head pin, beside its cell. The
# new net takes a name of its own, since a netlist cannot give a cell and a
# net one name.
proc delay_in_front {head name} {
  global clock_delay_buffer
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $clock_delay_buffer] $name]
  set net [odb::dbNet_create $block ${name}_y]
  $net setSigType CLOCK
  set input [$head getNet]
  $head disconnect
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $head connect $net
  lassign [[$head getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
