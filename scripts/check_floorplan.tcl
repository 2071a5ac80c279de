# Placed slice and top held to the floorplan and scan targets of the plan
#
# CHECK_LEVEL=slice reads build/csir_slice/place.odb (or $env(CHECK_SLICE)),
# CHECK_LEVEL=top build/csir_top/place.odb (or $env(CHECK_TOP)). One line per
# check; any miss, and any check that cannot run, makes the script exit 1.

set failures 0
set passes 0

proc check {name ok detail} {
  global failures passes
  if {$ok} {
    incr passes
    puts "pass $name: $detail"
  } else {
    incr failures
    puts "FAIL $name: $detail"
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Settings of a block, read from its setup file
proc block_setting {block_name variable} {
  set file flow/$block_name/setup.tcl
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line "^set $variable (.*)$" $text -> value]} {
    error "no setting $variable in $file"
  }
  return [string trim $value "{} "]
}

# Layers M<a>-M<b> as the two numbers
proc layer_range {text} {
  if {![regexp {^M(\d+)-M(\d+)$} $text -> low high]} {
    error "unreadable layer range $text"
  }
  return [list $low $high]
}

proc standard_cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[string match "TAPCELL*" [$master getName]]} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

proc macros_of {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Output net of a buffer or inverter, or "" for any other cell
proc buffer_output {inst} {
  if {![regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
    return ""
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      return [$output getNet]
    }
  }
  return ""
}

# Whether a net reaches a scan input or scan_out[bit] through at most depth
# buffers and inverters
proc leads_on {net bit depth} {
  foreach port [$net getBTerms] {
    if {[$port getName] eq "scan_out\[$bit\]"} {
      return 1
    }
  }
  if {$depth == 0} {
    return 0
  }
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    if {[string match "SDF*" [[$inst getMaster] getName]] && [[$pin getMTerm] getName] eq "SI"} {
      return 1
    }
    set output_net [buffer_output $inst]
    if {$output_net ne "" && [leads_on $output_net $bit [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

# Length of every scan chain from scan_in[bit] to scan_out[bit], through
# buffers and inverters between the flops. A chain that does not reach its
# scan_out gives -1.
proc chain_length {block bit} {
  set port [$block findBTerm "scan_in\[$bit\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return -1
  }
  set net [$port getNet]
  set length 0
  set steps 0
  while {$steps < 200000} {
    incr steps
    foreach out_port [$net getBTerms] {
      if {[$out_port getName] eq "scan_out\[$bit\]"} {
        return $length
      }
    }
    set next ""
    set loads {}
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        lappend loads $pin
      }
    }
    foreach pin $loads {
      set inst [$pin getInst]
      if {[string match "SDF*" [[$inst getMaster] getName]] && [[$pin getMTerm] getName] eq "SI"} {
        incr length
        set next [[$inst findITerm QN] getNet]
        break
      }
    }

    # otherwise the chain goes on through buffers and inverters: take the one
    # whose buffered net leads to a scan input or to the chain's scan_out
    if {$next eq ""} {
      foreach pin $loads {
        set output_net [buffer_output [$pin getInst]]
        if {$output_net ne "" && [leads_on $output_net $bit 64]} {
          set next $output_net
          break
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return -1
    }
    set net $next
  }
  return -1
}

proc scan_flop_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "SDF*" [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc plain_flop_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp {^DFF[HL]QN} [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Every signal net routed or to be routed within the layer range
proc routing_layers_of {block_name} {
  return [layer_range [block_setting $block_name signal_layers]]
}

proc check_chains {block block_name chains first_bit} {
  set total 0
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [chain_length $block [expr {$first_bit + $chain}]]
    lappend lengths $length
    if {$length > 0} {
      set total [expr {$total + $length}]
    }
    check "$block_name chain $chain" [expr {$length > 0}] "scan_in\[[expr {$first_bit + $chain}]\] to scan_out, $length flops"
  }
  set flops [scan_flop_count $block]
  check "$block_name chains hold every scan flop" [expr {$total == $flops}] "$total of $flops scan flops on the chains"
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  check "$block_name chains balanced" [expr {$shortest > 0 && $longest - $shortest <= 2}] "lengths $lengths"
}

set level slice
if {[info exists env(CHECK_LEVEL)]} {
  set level $env(CHECK_LEVEL)
}

# csir_slice
if {$level eq "slice"} {
set slice_file build/csir_slice/place.odb
if {[info exists env(CHECK_SLICE)]} {
  set slice_file $env(CHECK_SLICE)
}
read_db $slice_file
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
foreach macro [macros_of $block] {
  set box [$macro getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set utilization [expr {[standard_cell_area $block] / ($core_area - $macro_area)}]
set target [block_setting csir_slice utilization]
check "slice utilization" [expr {$utilization >= $target - 0.03 && $utilization <= 0.80}] \
  [format "%.1f%% of the core less macros, floorplan target %.0f%%, at most 80%% after placement" [expr {100 * $utilization}] [expr {100 * $target}]]

set aspect [expr {double([$die getDY]) / [$die getDX]}]
check "slice aspect" [expr {abs($aspect - [block_setting csir_slice aspect]) < 0.05}] [format "height / width %.2f" $aspect]

# memories: 16, inside the core, on the grid, apart from each other
set macros [macros_of $block]
set counts [dict create]
foreach macro $macros {
  dict incr counts [[$macro getMaster] getName]
}
check "slice memories" [expr {[dict get $counts fakeram_256x128] == 10 && [dict get $counts fakeram_256x64] == 3 && [dict get $counts fakeregfile_128x64] == 3}] $counts
set outside 0
set loose 0
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    incr loose
  }
}
check "slice memories inside the core" [expr {$outside == 0}] "$outside outside"
check "slice memories fixed" [expr {$loose == 0}] "$loose not fixed"

# Memory pins face a channel or the logic: the kit's memories have their pins
# on the left edge of the macro (the west edge in R0 and MX, the east edge in
# MY and R180). Two memories may face one channel, so a strip of half the
# memory channel beyond the pin edge must lie in the core with no memory in it.
set channel_dbu [expr {round([block_setting csir_slice memory_channel] / 2.0 * [$block getDbUnitsPerMicron])}]
set wrong {}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getOrient] in {R0 MX}} {
    set strip_low [expr {[$box xMin] - $channel_dbu}]
    set strip_high [$box xMin]
  } else {
    set strip_low [$box xMax]
    set strip_high [expr {[$box xMax] + $channel_dbu}]
  }
  set blocked [expr {$strip_low < [$core xMin] || $strip_high > [$core xMax]}]
  foreach other $macros {
    if {$other eq $macro} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < $strip_high && [$other_box xMax] > $strip_low && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      set blocked 1
    }
  }
  if {$blocked} {
    lappend wrong "[$macro getName] [$macro getOrient]"
  }
}
check "slice memory pins face a channel" [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? $wrong : "every memory"}]

# keep-outs: no standard cell overlaps a memory
set overlaps 0
foreach macro $macros {
  set box [$macro getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
      incr overlaps
    }
  }
}
check "slice keep-outs" [expr {$overlaps == 0}] "$overlaps cells over memories"

# pins: every signal pin on the east edge, on M4 or M6, in the plan's order
set off_edge {}
set bad_layer {}
set positions {}
foreach port [$block getBTerms] {
  if {[$port getSigType] ne "SIGNAL"} continue
  set box [$port getBBox]
  if {[$box xMax] != [$die xMax]} {
    lappend off_edge [$port getName]
  }
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {M4 M6}} {
        lappend bad_layer "[$port getName] $layer"
      }
    }
  }
  lappend positions [list [$port getName] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
check "slice pins on the spine edge" [expr {[llength $off_edge] == 0}] "[llength $off_edge] off the east edge [lrange $off_edge 0 4]"
check "slice pin layers" [expr {[llength $bad_layer] == 0}] "[llength $bad_layer] off M4 and M6 [lrange $bad_layer 0 4]"
set group_of {}
foreach entry [lsort -real -decreasing -index 1 $positions] {
  set name [lindex $entry 0]
  switch -glob -- $name {
    hop_* {set group 0}
    cfg_* {set group 1}
    clk - rst_n - scan_en - test_mode {set group 2}
    sts_* {set group 3}
    scan_* {set group 4}
    est_* {set group 5}
    default {set group 9}
  }
  lappend group_of $group
}
check "slice pin order north to south" [expr {$group_of eq [lsort -integer $group_of]}] "hop_, cfg_, clock and test, sts_, scan_, est_"

check_chains $block slice 8 0
check "slice flops all scan" [expr {[plain_flop_count $block] == 0}] "[plain_flop_count $block] flops without scan"

lassign [routing_layers_of csir_slice] low high
check "slice signal layers" [expr {$low == 2 && $high == 6}] "M$low to M$high"

}

# csir_top
if {$level eq "top"} {
set top_file build/csir_top/place.odb
if {[info exists env(CHECK_TOP)]} {
  set top_file $env(CHECK_TOP)
}
read_db $top_file
set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "csir_slice"} {
    lappend slices $inst
  }
}
check "top slices" [expr {[llength $slices] == 4}] "[llength $slices] csir_slice instances"

set expected {u_slice0 R0 u_slice1 MY u_slice2 R0 u_slice3 MY}
set wrong {}
foreach inst $slices {
  set name [$inst getName]
  if {![dict exists $expected $name] || [dict get $expected $name] ne [$inst getOrient]} {
    lappend wrong "$name [$inst getOrient]"
  }
}
check "top slice orientation" [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? $wrong : "west R0, east MY"}]

array set box {}
foreach inst $slices {
  set box([$inst getName]) [$inst getBBox]
}
if {[llength $slices] == 4} {
  set spine [um [expr {[$box(u_slice1) xMin] - [$box(u_slice0) xMax]}]]
  set gap [um [expr {[$box(u_slice0) yMin] - [$box(u_slice2) yMax]}]]
  set limit [block_setting csir_top channel]
  check "top spine channel" [expr {$spine > 0 && $spine <= $limit}] [format "%.2f um, at most %s" $spine $limit]
  check "top north-south channel" [expr {$gap > 0 && $gap <= $limit}] [format "%.2f um, at most %s" $gap $limit]
  set west [expr {[$box(u_slice0) xMax] <= [$box(u_slice1) xMin] && [$box(u_slice2) xMax] <= [$box(u_slice3) xMin]}]
  set north [expr {[$box(u_slice0) yMin] >= [$box(u_slice2) yMax] && [$box(u_slice1) yMin] >= [$box(u_slice3) yMax]}]
  check "top slice columns" [expr {$west && $north}] "u_slice0 and u_slice2 west, u_slice0 and u_slice1 north"
}

check_chains $block top 4 32
lassign [routing_layers_of csir_top] low high
check "top signal layers" [expr {$low == 2 && $high == 7}] "M$low to M$high"
}

if {$passes + $failures == 0} {
  check "level" 0 "unknown level $level"
}

puts "floorplan check: $passes passed, $failures failed"
if {$failures > 0} {
  exit 1
}
exit 0
