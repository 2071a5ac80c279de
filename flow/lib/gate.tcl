# Landing gate on a stage's database in one mode: constraints that match
# nothing, unconstrained endpoints and negative slack, and in the functional
# session also illegal macros, unconnected supplies, unrouted nets and router
# violations. A miss fails the gate unless tb/pending lists its key.

source $::env(FLOW_DIR)/lib/common.tcl

set stage $::env(GATE_STAGE)
set mode $::env(GATE_MODE)
set routed [expr {$stage in {route eco}}]
set report_file $build_dir/reports/$stage.gate.$mode.txt
set results {}

proc result {key passed figure} {
  global results
  lappend results [list $key $passed $figure]
}

# pending keys
set pending {}
set handle [open $::env(GATE_PENDING)]
foreach line [split [read $handle] \n] {
  if {[regexp {^(\S+)} $line -> key]} {
    lappend pending $key
  }
}
close $handle

open_stage $stage
if {$stage ni {floorplan place}} {
  set ::clock_tree_built 1
}

# Object queries that find nothing, counted while each mode's constraints are
# read. A query with -quiet is meant to come back empty.
set ::gate_empty {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command ::gate_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list gate_COMMAND {*}$args]]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::gate_empty "COMMAND $args"
    }
    return $found
  }]
}

set ::gate_empty {}
read_constraints $mode
result ${block_name}_${mode}_constraints [expr {[llength $::gate_empty] == 0}] \
  "[llength $::gate_empty] queries match nothing [lrange $::gate_empty 0 4]"

if {$routed} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

check_setup -verbose -unconstrained_endpoints > $build_dir/reports/$stage.gate.$mode.unconstrained.txt
# The list holds input ports that nothing reads, which sign-off's structure
# check judges, and the first stages of the reset synchronizers, which a max
# delay from their asynchronous port bounds. An endpoint counts only when no
# path reaches it.
set handle [open $build_dir/reports/$stage.gate.$mode.unconstrained.txt]
set unconstrained {}
set unparsed {}
foreach line [split [read $handle] \n] {
  if {[string trim $line] eq "" || [regexp {^\[(INFO|WARNING) } $line]
      || [regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} continue
  if {![regexp {^  (\S+)$} $line -> name]} {
    lappend unparsed $line
    continue
  }
  set port [get_ports -quiet $name]
  if {[llength $port] && [get_property $port direction] eq "input"} continue
  with_output_to_variable text {
    report_checks -to $name -format end
  }
  if {![regexp {\((MET|VIOLATED)\)} $text]} {
    lappend unconstrained $name
  }
}
close $handle
result ${block_name}_${mode}_unconstrained [expr {[llength $unconstrained] == 0 && [llength $unparsed] == 0}] \
  "[llength $unconstrained] endpoints that no path reaches [lrange $unconstrained 0 4], [llength $unparsed] lines not read [lrange $unparsed 0 1]"

lassign [endpoint_slacks max ss] setup_worst setup_total
lassign [endpoint_slacks min ff] hold_worst hold_total
result ${block_name}_${mode}_setup [expr {$setup_worst >= 0}] [format "WNS %.1f ps, TNS %.1f ps at SS" $setup_worst $setup_total]
result ${block_name}_${mode}_hold [expr {$hold_worst >= 0}] [format "WNS %.1f ps, TNS %.1f ps at FF" $hold_worst $hold_total]

# layout, once
if {$mode eq "func"} {
  # macros
  set block [ord::get_db_block]
  set illegal 0
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} \
        || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      incr illegal
    }
  }
  result ${block_name}_macros [expr {$illegal == 0}] "$illegal memories or blocks unfixed or outside the core"
  if {[catch {check_placement} message]} {
    result ${block_name}_placement 0 $message
  } else {
    result ${block_name}_placement 1 "legal"
  }

  # supplies
  set unconnected 0
  set first {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        incr unconnected
        if {$first eq ""} {
          set first "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  result ${block_name}_supplies [expr {$unconnected == 0}] "$unconnected supply pins unconnected $first"

  # wires and router violations
  if {$routed} {
    set unrouted 0
    set first {}
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      if {[$net getWire] eq "NULL"} {
        incr unrouted
        if {$first eq ""} {
          set first [$net getName]
        }
      }
    }
    result ${block_name}_unrouted [expr {$unrouted == 0}] "$unrouted nets without wires $first"

    set drc_file $build_dir/reports/$stage.drc.rpt
    if {![file exists $drc_file]} {
      result ${block_name}_router_violations 0 "no report $drc_file"
    } else {
      set handle [open $drc_file]
      set violations [regexp -all -line {^violation type:} [read $handle]]
      close $handle
      result ${block_name}_router_violations [expr {$violations == 0}] "$violations in $drc_file"
    }
  }
}

# verdict
set failed 0
set output [open $report_file w]
foreach item $results {
  lassign $item key passed figure
  if {$passed} {
    set word pass
  } elseif {$key in $pending} {
    set word pending
  } else {
    set word FAIL
    incr failed
  }
  puts $output [format "%-8s %-36s %s" $word $key $figure]
}
close $output
puts [read [open $report_file]]
if {$failed} {
  error "gate: $failed checks failed on $block_name $stage"
}
