# csir_slice clock tree

# Clock wires are estimated on M5, where the trunks run, in place of the
# kit's mean over all layers, which is over twice as resistive.
set_wire_rc -clock -layer $clock_wire_layer

# memories off the tree
# The tree builder would put the memories on a tree of their own, far from
# the flops' arrival. Each memory is clocked by a gate of its own beside its
# clock pin. The gates' clock pins are taken off while the tree is built and
# fed afterwards by a buffer of their own, which stands beside a tree buffer
# two levels above the nearest leaf and takes that buffer's input. Hung on
# the tree net directly, the wires to the gates slowed the nets above whole
# subtrees, and the skew doubled. With the buffer's and the gate's delay the
# memory's clock comes about one buffer (20 ps) ahead of the flops near it,
# and the memories' inputs need 50 ps of hold, which the early clock pays
# from their setup margin.
set memory_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    set gate_pin ""
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver getIoType] eq "OUTPUT" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate_pin [[$driver getInst] findITerm CLK]
      }
    }
    if {$gate_pin eq ""} {
      error "clock: memory pin [$inst getName]/[[$iterm getMTerm] getName] has no clock gate"
    }
    if {$gate_pin ni $memory_clocks} {
      lappend memory_clocks $gate_pin
      $gate_pin disconnect
    }
  }
}

# port registers off the tree
# Sign-off holds the registers on port paths to within 5% of the period of
# the mean clock arrival, at every corner, and the tree builder spread them
# over 160 ps with the rest. Those on the free clock get a tree of their own
# from the clock port, which is then brought to the mean by delay buffers.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set port_registers {}
foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  set name [get_full_name $cell]
  if {$name eq ""} continue
  set inst [$block findInst $name]
  set pin [$inst findITerm CLK]
  if {$pin ne "NULL" && [$pin getNet] eq $clock_net} {
    lappend port_registers $inst
  }
}
set port_registers [lsort -unique $port_registers]

foreach inst $port_registers {
  [$inst findITerm CLK] disconnect
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -balance_levels

# port tree
set port_net [odb::dbNet_create $block clk_ports]
$port_net setSigType CLOCK
set port_head [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clk_ports_head]
[$port_head findITerm A] connect $clock_net
[$port_head findITerm Y] connect $port_net
set sum_x 0.0
set sum_y 0.0
foreach inst $port_registers {
  [$inst findITerm CLK] connect $port_net
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set count [llength $port_registers]
$port_head setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
$port_head setPlacementStatus PLACED
puts "clock: $count port registers on a tree of their own"
clock_tree_synthesis -clk_nets clk_ports -buf_list $clock_buffers -sink_clustering_enable

# Leaves of the ungated tree, found from the clock port through buffers only
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set leaves {}
set nets [list $clock_net]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    set drives_flop 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$inst eq $port_head} continue
      if {[regexp {^(CLK)?BUF} $master]} {
        set output [[$inst findITerm Y] getNet]
        lappend next $output
        set buffer_of($output) $inst
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        set drives_flop 1
      }
    }
    if {$drives_flop && $net ne $clock_net} {
      lappend leaves $buffer_of($net)
    }
  }
  set nets $next
}

set memory_buffers 0
foreach iterm $memory_clocks {
  set box [$iterm getBBox]
  set best ""
  set distance 1e30
  foreach buffer $leaves {
    lassign [$buffer getLocation] x y
    set d [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$d < $distance} {
      set distance $d
      set best $buffer
    }
  }
  set anchor $best
  for {set level 0} {$level < 2} {incr level} {
    set driver [[[$anchor findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set parent [$driver getInst]
    if {![regexp {^(CLK)?BUF} [[$parent getMaster] getName]]} break
    set anchor $parent
  }
  set name clkbuf_memory_gate_$memory_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_memory_buffer] $name]
  set net [odb::dbNet_create $block ${name}_y]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$anchor findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [$anchor getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr memory_buffers
}
puts "clock: $memory_buffers memory clock gates fed two levels above the nearest of [llength $leaves] leaves"

# port tree to the mean
# The port registers' mean arrival is brought to that of all registers, by
# delay buffers in front of the port tree's head.
set_wire_rc -clock -layer $clock_wire_layer
set all_clock_pins {}
set port_clock_pins {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  lappend all_clock_pins [sta::db_to_sta_pin $pin]
  if {$inst in $port_registers} {
    lappend port_clock_pins [sta::db_to_sta_pin $pin]
  }
}
set step 0.0
set added 0
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set target [mean_arrival $all_clock_pins]
  set arrival [mean_arrival $port_clock_pins]
  puts [format "clock: round %d, port registers %.1f ps, all registers %.1f ps" $round $arrival $target]
  if {[info exists before] && $arrival - $before > 1.0} {
    set step [expr {($arrival - $before) / $count_added}]
  }
  set gap [expr {$target - $arrival}]
  if {$gap < 3.0} break
  set count_added [expr {$step > 0 ? max(1, int($gap / $step)) : 1}]
  set before $arrival
  for {set index 0} {$index < $count_added} {incr index} {
    delay_in_front [$port_head findITerm A] clk_ports_delay_$added
    incr added
  }
}
puts "clock: $added delay buffers in front of the port tree"

# memory clock arrivals against the registers' mean
estimate_parasitics -placement
set target [mean_arrival $all_clock_pins]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk}} continue
    set arrival [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
    puts [format "clock: %s at %.1f ps, %.1f ps from the registers' mean" [$inst getName] $arrival [expr {$arrival - $target}]]
  }
}
