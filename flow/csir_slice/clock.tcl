# csir_slice clock tree

# Clock wires are estimated on M5, where the trunks run, in place of the
# kit's mean over all layers, which is over twice as resistive.
set_wire_rc -clock -layer $clock_wire_layer

# memories off the tree
# The tree builder would put the memories on a tree of their own, far from
# the flops' arrival. Their clock pins are taken off while the tree is built
# and hung on the input of the nearest leaf buffer afterwards, one buffer
# (about 20 ps) ahead of the flops around them. The memories' inputs need
# 50 ps of hold, which the early clock pays from their setup margin.
set memory_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
      lappend memory_clocks $iterm
      $iterm disconnect
    }
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -balance_levels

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
  $iterm connect [[$best findITerm A] getNet]
}
puts "clock: [llength $memory_clocks] memory clock pins hung ahead of the nearest of [llength $leaves] leaves"
