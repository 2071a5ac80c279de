# csir_top clock trees

# Clock wires are estimated on M5, where the trunks run, in place of the
# kit's mean over all layers, which is over twice as resistive.
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

# spine geometry
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set west_edge [$die xMin]
set east_edge [$die xMax]
set south_top [$die yMin]
set south_bottom [$die yMax]
set north_bottom [$die yMax]
set north_top [$die yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "csir_slice"} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $middle_x} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
  set pin [[[$inst findITerm clk] getBBox] yMin]
  if {[$box yMax] <= $middle_y} {
    set south_top [expr {max($south_top, [$box yMax])}]
    set south_bottom [expr {min($south_bottom, [$box yMin])}]
    set south_pins_y [microns $pin]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
    set north_top [expr {max($north_top, [$box yMax])}]
    set north_pins_y [microns $pin]
  }
}
set spine_x [microns [expr {($west_edge + $east_edge) / 2}]]
set channel_y [microns [expr {($south_top + $north_bottom) / 2}]]
set north_strip_y [microns [expr {($north_top + [$die yMax]) / 2}]]
set south_strip_y [microns [expr {([$die yMin] + $south_bottom) / 2}]]
set root_y [microns [expr {[$die yMax] - 2 * $dbu}]]

# A placed buffer of the trunk, on the spine axis unless told otherwise;
# returns the net that it drives
proc trunk_buffer {name cell y input {x ""}} {
  global block dbu spine_x
  if {$x eq ""} {
    set x $spine_x
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set output [odb::dbNet_create $block ${name}_y]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $output
}

# clk trunk
# The trunk runs from the north edge down the spine column to the channel.
# There it splits into a slice branch, which runs north and south to a
# driver beside each slice's clk pin, and a spine branch, which runs north
# and south by equal halves to a tap beside each slice pair and one in each
# strip, with a tap of its own in the channel. The spine branch starts with
# the delay that the balance below adds for all of its taps at once. The
# tree builder works only below the taps.
set clock_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    lappend sinks $iterm
  }
}

set net [trunk_buffer clk_root $clock_trunk_buffer $root_y $clock_net]
set net [trunk_buffer clk_trunk $clock_trunk_buffer [expr {($root_y + $channel_y) / 2}] $net]
set centre [trunk_buffer clk_centre $clock_trunk_buffer $channel_y $net]

set net [trunk_buffer clk_slices_north_1 $clock_trunk_buffer [expr {($channel_y + $north_pins_y) / 2}] $centre]
set slice_feed(north) [trunk_buffer clk_slices_north_2 $clock_trunk_buffer $north_pins_y $net]
set net [trunk_buffer clk_slices_south_1 $clock_trunk_buffer [expr {($channel_y + $south_pins_y) / 2}] $centre]
set slice_feed(south) [trunk_buffer clk_slices_south_2 $clock_trunk_buffer $south_pins_y $net]

set spine [trunk_buffer clk_spine $clock_trunk_buffer $channel_y $centre]
set net [trunk_buffer clk_spine_north_1 $clock_trunk_buffer [expr {($channel_y + $north_pins_y) / 2}] $spine]
set north_pair [trunk_buffer clk_spine_north_2 $clock_trunk_buffer $north_pins_y $net]
set net [trunk_buffer clk_spine_north_3 $clock_trunk_buffer [expr {($north_pins_y + $north_strip_y) / 2}] $north_pair]
set north_end [trunk_buffer clk_spine_north_4 $clock_trunk_buffer $north_strip_y $net]
set net [trunk_buffer clk_spine_south_1 $clock_trunk_buffer [expr {($channel_y + $south_pins_y) / 2}] $spine]
set south_pair [trunk_buffer clk_spine_south_2 $clock_trunk_buffer $south_pins_y $net]
set net [trunk_buffer clk_spine_south_3 $clock_trunk_buffer [expr {($south_pins_y + $south_strip_y) / 2}] $south_pair]
set south_end [trunk_buffer clk_spine_south_4 $clock_trunk_buffer $south_strip_y $net]

# taps
# Each register goes to the tap nearest to it along the spine, and each
# clock gate to a second tap at the same place, so that gated and free
# registers can be balanced apart: the tree builder does not balance a
# gate's branch against the free ones.
set taps {}
foreach {name y feed} [list north $north_strip_y $north_end north_pair $north_pins_y $north_pair \
                           channel $channel_y $spine south_pair $south_pins_y $south_pair \
                           south $south_strip_y $south_end] {
  set tap_y($name) $y
  set tap_feed($name) $feed
}

proc tap_net {name} {
  global tap_net tap_y tap_feed taps clock_trunk_buffer
  if {![info exists tap_net($name)]} {
    set place [lindex [split $name :] 0]
    set tap_net($name) [trunk_buffer clk_tap_[string map {: _} $name] $clock_trunk_buffer $tap_y($place) $tap_feed($place)]
    lappend taps $name
  }
  return $tap_net($name)
}

# ingest port registers
# The registers behind the s_axis_srs_ inputs and ahead of s_axis_srs_tready
# get a tap of their own in the north strip, so that they can be brought to
# the mean clock arrival of the spine's registers, from which the port
# budgets count. Under the north tap they came about 30 ps after that mean
# at SS once routed, and the input hold missed there in sign-off.
set tap_y(ports) $north_strip_y
set tap_feed(ports) $north_end
set ingest_inputs [get_ports {s_axis_srs_tvalid s_axis_srs_tdata* s_axis_srs_tuser* s_axis_srs_tlast}]
foreach cell [concat [get_fanout -from $ingest_inputs -endpoints_only -only_cells] \
    [get_fanin -to [get_ports s_axis_srs_tready] -startpoints_only -only_cells]] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL"} continue
  set pin [$inst findITerm CLK]
  if {$pin ne "NULL" && [$pin getNet] eq $clock_net} {
    set port_register($inst) 1
  }
}
puts "clock: [array size port_register] ingest port registers on a tap of their own"

set register_mux [[lindex [[[$block findBTerm clk_reg] getNet] getITerms] 0] getInst]
set slice_names {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  $iterm disconnect
  if {[info exists port_register($inst)]} {
    $iterm connect [tap_net ports]
    continue
  }
  if {[[$inst getMaster] getName] eq "csir_slice"} {
    set box [$iterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [$box yMin]]
    set feed $slice_feed([expr {$y > $channel_y ? "north" : "south"}])
    $iterm connect [trunk_buffer clk_slice_[$inst getName] $slice_clock_buffer $y $feed [expr {($x + $spine_x) / 2}]]
    lappend slice_names [$inst getName]
    continue
  }
  set y [microns [lindex [$inst getLocation] 1]]
  set best ""
  foreach name [array names tap_y] {
    if {$name eq "ports"} continue
    set distance [expr {abs($y - $tap_y($name))}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    append best :gates
  }
  if {$inst eq $register_mux} {
    set test_clock_pin $iterm
    set test_clock_tap $best
  }
  $iterm connect [tap_net $best]
}

# trees below the taps
# The tree builder gets the taps, the outputs of the clock gates below them
# and the register clock behind its multiplexer.
set tree_nets {}
foreach name $taps {
  lappend tree_nets [$tap_net($name) getName]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set register_mux_pin [lindex [[[$block findBTerm clk_reg] getNet] getITerms] 0]
set register_net [[[$register_mux_pin getInst] findITerm Y] getNet]
lappend tree_nets [$register_net getName]

clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers

# balance
# Each group of sinks (a tap's registers, a slice, the register clock's
# registers) is brought to the latest group's mean arrival by delay buffers
# in front of the cell that heads it. A slice counts at its clk pin plus its
# registers' mean clock arrival at SS, which its views give beside the model.
# Where all of the spine's taps are early, the delay goes in front of the
# spine branch, which they share.
# The register clock is brought to clk at the crossing registers, and the
# ingest port registers to the mean over all of the spine's registers.
proc slice_insertion {} {
  set insertion {}
  foreach lib [env_list BLOCK_LIBS_SS] {
    set file [open [file rootname $lib].insertion]
    set value [string trim [read $file]]
    close $file
    if {![string is double -strict $value]} {
      error "clock: no insertion delay beside $lib"
    }
    lappend insertion $value
  }
  if {[llength $insertion] != 1} {
    error "clock: one slice view at SS expected, found [llength $insertion]"
  }
  return [lindex $insertion 0]
}

set insertion [slice_insertion]
puts [format "clock: slice insertion delay from the timing model %.1f ps" $insertion]
set groups {}
foreach name $taps {
  set head($name) [[$block findInst clk_tap_[string map {: _} $name]] findITerm A]
  set pins($name) [registers_below $tap_net($name)]
  set extra($name) 0.0
  lappend groups $name
}
foreach name $slice_names {
  set head($name) [[$block findInst clk_slice_$name] findITerm A]
  set pins($name) [registers_below [[[$block findInst $name] findITerm clk] getNet]]
  set extra($name) $insertion
  lappend groups $name
}
set head(clk_reg) $register_mux_pin
set pins(clk_reg) [registers_below $register_net]
set extra(clk_reg) 0.0
set head(spine) [[$block findInst clk_spine] findITerm A]
set spine_pins {}
foreach name $taps {
  lappend spine_pins {*}$pins($name)
}

set crossing {}
foreach name $taps {
  foreach pin $pins($name) {
    if {[string match u_crossing.* [get_full_name $pin]]} {
      lappend crossing $pin
    }
  }
}

set added 0
for {set round 0} {$round < $clock_balance_rounds} {incr round} {
  estimate_parasitics -placement
  set target 0.0
  set spine_arrival 0.0
  foreach name [concat $groups clk_reg] {
    set arrival($name) [expr {[mean_arrival $pins($name)] + $extra($name)}]
    if {$name ni {clk_reg ports}} {
      set target [expr {max($target, $arrival($name))}]
    }
    if {$name in $taps} {
      set spine_arrival [expr {max($spine_arrival, $arrival($name))}]
    }
    puts [format "clock: round %d, %-10s %5d sinks, mean arrival %6.1f ps" $round $name \
      [llength $pins($name)] $arrival($name)]
  }
  set arrival(spine) $spine_arrival
  set goal(clk_reg) [mean_arrival $crossing]
  set goal(ports) [mean_arrival $spine_pins]
  puts [format "clock: round %d, target %.1f ps, crossing registers %.1f ps, spine registers %.1f ps" $round $target \
    $goal(clk_reg) $goal(ports)]

  # Delay learnt from the last round's buffers
  foreach name [array names pending] {
    lassign $pending($name) before count
    if {$arrival($name) - $before > 1.0} {
      set step($name) [expr {($arrival($name) - $before) / $count}]
    }
  }
  array unset pending

  # The first buffers in front of a head are one, to learn their delay.
  set changed {}
  if {$target - $spine_arrival > $clock_balance_tolerance} {
    set changed spine
    set goal(spine) $target
  } else {
    foreach name [concat $groups clk_reg] {
      if {![info exists goal($name)]} {
        set goal($name) $target
      }
      if {$goal($name) - $arrival($name) > $clock_balance_tolerance} {
        lappend changed $name
      }
    }
  }
  foreach name $changed {
    set gap [expr {$goal($name) - $arrival($name)}]
    set count [expr {[info exists step($name)] ? max(1, int($gap / $step($name))) : 1}]
    for {set index 0} {$index < $count} {incr index} {
      delay_in_front $head($name) clk_delay_[string map {: _} $name]_$added
      incr added
    }
    set pending($name) [list $arrival($name) $count]
  }
  array unset goal
  if {![llength $changed]} break
}
puts "clock: $added delay buffers"

# In test mode the register domain takes clk through its multiplexer, and
# its own tree then follows. Under the tap's tree it came about 140 ps after
# the core registers on its scan chains, so the multiplexer takes clk from the
# tap's input, ahead of the tap's own tree.
$test_clock_pin disconnect
$test_clock_pin connect [[[$block findInst clk_tap_[string map {: _} $test_clock_tap]] findITerm A] getNet]
puts "clock: test clock of the register domain taken ahead of tap $test_clock_tap"
global_connect
