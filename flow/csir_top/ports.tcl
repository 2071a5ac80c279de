# Ingest port tree and hold at the ports, one corner and mode a session after
# the ECO stage

# The port budgets count from the register nearest the mean clock arrival,
# which depends on the wires and on the corner. Sign-off takes it with one
# corner loaded and the constraints read after the parasitics, so each
# session does the same, on the parasitics that OpenROAD extracted from the
# stage's DEF, and names the register it took. Our own extraction put the
# spine's long clock nets up to 20 ps faster than sign-off's.

source $::env(FLOW_DIR)/lib/common.tcl

set step $::env(PORT_STEP)
set corner $::env(PORT_CORNER)
set mode $::env(PORT_MODE)
read_corners $corner
read_db $build_dir/eco.odb
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
set settings_only 1
source $flow_dir/$block_name/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
read_constraints $mode
remove_fillers
global_route -start_incremental

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set existed([$inst getName]) 1
}
set touched {}
set report [open $build_dir/reports/eco.ports.$step.$corner.$mode.txt w]
puts $report "$step at $corner in $mode mode"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set reference [expr {[llength $words] > 2 ? [get_full_name [lindex $words end]] : "none"}]
  puts $report "reference $name $reference"
}

# ingest port tree to the mean
# Routed, the ingest port registers' clock moves off the mean that the tree
# stage estimated from placement. The delay chain in front of their tap is
# cut or lengthened by whole buffers, to bring their mean arrival within
# half a buffer of the mean over the spine's registers.
if {$step eq "tree"} {
  set port_tap [$block findInst clk_tap_ports]
  set port_head [$port_tap findITerm A]
  set port_pins [registers_below [[$port_tap findITerm Y] getNet]]
  set spine_pins [registers_below [[$block findBTerm clk] getNet] 0]

  set chain {}
  set driver [[$port_head getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match clk_delay_ports_* [[$driver getInst] getName]]} {
    lappend chain [$driver getInst]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  set delay 0.0
  foreach buffer $chain {
    set delay [expr {$delay + [get_property [sta::db_to_sta_pin [$buffer findITerm Y]] arrival_max_rise] \
      - [get_property [sta::db_to_sta_pin [$buffer findITerm A]] arrival_max_rise]}]
  }
  set delay [expr {[llength $chain] ? $delay / [llength $chain] : 19.0}]
  set gap [expr {[mean_arrival $port_pins] - [mean_arrival $spine_pins]}]
  set count [expr {round($gap / $delay)}]
  puts $report [format "port registers %.1f ps from the spine's mean, %d delay buffers of %.1f ps in front" \
    $gap [llength $chain] $delay]

  set removed 0
  while {$removed < min($count, [llength $chain])} {
    set buffer [[[$port_head getNet] getFirstOutput] getInst]
    set input [[$buffer findITerm A] getNet]
    set output [$port_head getNet]
    $port_head disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    $port_head connect $input
    lappend touched $input
    incr removed
  }
  for {set index 0} {$index < -$count} {incr index} {
    delay_in_front $port_head clk_delay_ports_eco_$index
  }
  puts $report "removed $removed, added [expr {max(0, -$count)}]"
}

# hold at the ports
# Every port path short of the margin gets a delay buffer a round, in front
# of the first load after the port's own buffer, so that other paths into
# the register keep their time.
# The configuration crossing from clk_reg to clk is repaired here as well:
# on the router's own extraction its paths meet the ECO stage's margin, but
# on this extraction, as in sign-off, they came 10.4 ps short (run 134).
# Their delay buffer goes in front of the capturing register.
proc port_paths {} {
  set paths [find_timing_paths -path_delay min -from [all_inputs -no_clocks] -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength [get_clocks -quiet clk_reg]] && [llength [get_clocks -quiet clk]]} {
    lappend paths {*}[find_timing_paths -path_delay min -from [get_clocks clk_reg] -to [get_clocks clk] \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  }
  return $paths
}

proc delay_pin {path} {
  set points [get_property $path points]
  set start [get_property [lindex $points 0] pin]
  if {[llength $points] >= 5 && [get_property $start is_port]} {
    return [get_property [lindex $points 3] pin]
  }
  return [get_property [lindex $points end] pin]
}

proc worst {paths} {
  set slack 1e30
  set name ""
  foreach path $paths {
    if {[get_property $path slack] < $slack} {
      set slack [get_property $path slack]
      set name [get_full_name [get_property $path endpoint]]
    }
  }
  list $slack $name
}

if {$step eq "hold"} {
  set paths [port_paths]
  lassign [worst $paths] slack endpoint
  puts $report [format "before: %d port paths, worst %.2f ps at %s, margin %.1f ps" [llength $paths] $slack $endpoint \
    $port_hold_margin]
  set added 0
  for {set round 0} {$round < 8} {incr round} {
    set short {}
    foreach path $paths {
      set slack [get_property $path slack]
      set pin [delay_pin $path]
      set key [get_full_name $pin]
      if {$slack < $port_hold_margin && (![dict exists $short $key] || $slack < [lindex [dict get $short $key] 1])} {
        dict set short $key [list $pin $slack]
      }
    }
    if {![dict size $short]} break
    foreach {key value} $short {
      lassign $value pin slack
      unset_dont_touch [get_nets -of_objects $pin]
      insert_buffer -buffer_cell $clock_delay_buffer -load_pins $pin -buffer_name hold_port -net_name hold_port
      incr added
      puts $report [format "round %d: delay buffer in front of %s (%.2f ps)" $round $key $slack]
    }
    set paths [port_paths]
  }
  lassign [worst $paths] slack endpoint
  puts $report [format "after: %d delay buffers, worst %.2f ps at %s" $added $slack $endpoint]
}
close $report

# The new cells are legalized with every other cell locked, and the nets
# that they or the trimmed chain touch lose their wires and are routed again.
set locked {}
set changed 0
foreach inst [$block getInsts] {
  if {[info exists existed([$inst getName])]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
    }
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched $net
    }
  }
}
if {!$changed && ![llength $touched]} {
  exit
}

foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "ports: $changed new cells, [llength [lsort -unique $touched]] nets rerouted"
global_route -end_incremental

detailed_route -output_drc $build_dir/reports/eco.ports.$step.$corner.$mode.drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]
filler_placement $fill_cells
global_connect
check_placement
save_stage eco
