# ECO edits on the routed database

# A clock pin moved onto a buffer of its own, fed from the pin's net
proc own_clock_buffer {iterm master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_y]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# clock pins far down a leaf
# The column file is bit-sliced, so a leaf below a Gram-Schmidt clock gate
# can reach a register some way from the rest of its sinks, and that wire
# sets its clock slew (81 ps at SS, 70 ps at TT against 60 in sign-off). Such
# a register gets a buffer of its own beside it, fed from its leaf's net,
# ahead of timing repair, which then sees the later clock.
set far_sinks 0
foreach pin [all_registers -clock_pins] {
  set register [get_cells -of_objects $pin]
  if {[string match fake* [get_property $register ref_name]]} continue
  if {[get_property $pin slew_max] <= $clock_sink_slew} continue
  set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
  lassign [[$iterm getInst] getLocation] x y
  own_clock_buffer $iterm $clock_sink_buffer clkbuf_far_$far_sinks $x $y
  incr far_sinks
}
puts "eco: $far_sinks clock pins over $clock_sink_slew ps of slew get a buffer of their own"

# memory clock pins
# A memory hung on the input of a leaf buffer slowed that input to 0.38 ns
# at SS with its clock wire. Such a pin gets a buffer of its own, fed from
# the same net and placed at the pin, so the leaf inputs carry short wires
# only. A pin driven by its own clock gate beside it needs none.
set memory_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
    if {[$iterm getNet] eq "NULL"} continue
    set gated 0
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver getIoType] eq "OUTPUT" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gated 1
      }
    }
    if {$gated} continue
    set box [$iterm getBBox]
    own_clock_buffer $iterm $clock_memory_buffer clkbuf_memory_$memory_buffers [$box xMin] [$box yMin]
    incr memory_buffers
  }
}
puts "eco: $memory_buffers memory clock pins get a buffer of their own"

# timing repair on extracted wires
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin $hold_margin

# slew repair settings
# The session reads slews on estimates for the nets that it has changed, so
# it aims lower there than on routed wires. There its extraction read from
# 2% below to 8% above sign-off's on the pins compared.
set slew_limit 320
set slew_estimate_target 0.85
set slew_routed_target 0.90
set slew_setup_guard 150
set slew_buffer BUFx4_ASAP7_75t_L
# Rounds of repair on routed wires, then one that only checks. A buffer that
# the legalizer moves far from its net in one round can leave that net over
# the limit, which the next round mends; with three rounds, run 84's last
# buffer moved 4.8 um and left a Gram-Schmidt clock gate's test enable at
# 369 ps in the check.
set routed_rounds 5
set slew_sized {}

# Drive strength from a cell's name: INVxp33 is 0.33, BUFx6f is 6,
# CKINVDCx9p33 is 9.33
proc drive_of {master} {
  if {![regexp {x(\d*)(?:p(\d+))?f?_ASAP7} $master -> whole part]} {
    return ""
  }
  if {$whole eq ""} {
    set whole 0
  }
  expr {$whole + ($part eq "" ? 0 : "0.$part")}
}

# The smallest cell of the same function and threshold voltage with at least
# the given drive, of the same family where one has it
proc stronger_cell {master drive} {
  regexp {^(.*?)x[0-9p]+f?_} $master -> family
  set flavour [lindex [split $master _] end]
  set best ""
  set best_drive 1e9
  set best_family 0
  foreach candidate [sta::find_equiv_cells [lindex [get_lib_cells */$master] 0]] {
    set other [get_name $candidate]
    if {[lindex [split $other _] end] ne $flavour} continue
    set value [drive_of $other]
    if {$value eq "" || $value < $drive || $value <= [drive_of $master]} continue
    set same [string match ${family}x* $other]
    if {$same > $best_family || ($same == $best_family && $value < $best_drive)} {
      set best $other
      set best_drive $value
      set best_family $same
    }
  }
  return $best
}

# Nets with a pin over a share of its slew limit, each with its worst pin
# and slew. The memories' inputs carry no limit of their own, so they are
# passed by.
proc slew_misses {fraction} {
  global slew_limit
  set_max_transition [expr {$slew_limit * $fraction}] [current_design]
  with_output_to_variable text {
    report_check_types -max_slew -violators -digits 1
  }
  set_max_transition $slew_limit [current_design]
  set misses {}
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> name limit slew slack]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set net [get_nets -of_objects $pin]
    set db_net [[ord::get_db_block] findNet [get_full_name $net]]
    if {$db_net eq "NULL"} continue
    set key [get_full_name $net]
    if {![dict exists $misses $key] || [lindex [dict get $misses $key] 1] < $slew} {
      dict set misses $key [list $name $slew]
    }
  }
  return $misses
}

# Slew repair of one net. Where the driver's own slew is most of the miss,
# the driver is sized up in proportion to the excess. A hold delay cell keeps
# its size, since a larger cell would lose the delay that it was put there
# for, and gets a buffer beside it instead, as does a driver of the largest
# size. Where the wire makes the miss, the loads beyond the middle of the
# way to the worst one get a buffer at that middle.
proc repair_net_slew {net_name pin_name slew target} {
  global slew_buffer slew_setup_guard
  set block [ord::get_db_block]
  set net [get_nets $net_name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return none
  }

  # The clock tree keeps its balance, so its nets are reported and left.
  if {[[$block findNet [get_full_name $net]] getSigType] eq "CLOCK"} {
    return none
  }
  set driver_inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  if {$driver_inst eq "NULL"} {
    return none
  }
  set master [[$driver_inst getMaster] getName]
  lassign [pin_center [get_full_name $driver]] x0 y0
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]

  # A net on a path with little setup slack gets no buffer, which would
  # cost it a cell and a wire, and only its driver is sized up, unless that
  # was tried in an earlier pass.
  set critical [expr {[get_property $driver slack_max] < $slew_setup_guard && ![dict exists $::slew_sized $net_name]}]
  dict set ::slew_sized $net_name 1
  if {$critical || [get_property $driver slew_max] >= 0.8 * $slew} {
    set drive [drive_of $master]
    if {$drive ne "" && ![string match HB* $master]} {
      set stronger [stronger_cell $master [expr {$drive * $slew / $target}]]
      if {$stronger ne "" && ![catch {replace_cell [$driver_inst getName] $stronger} done] && $done} {
        return sized
      }
    }
    if {$critical || [catch {insert_buffer -buffer_cell $slew_buffer -load_pins $loads -location [list $x0 $y0] \
                  -buffer_name slew -net_name slew}]} {
      return none
    }
    return buffered
  }

  set worst $pin_name
  if {[get_property [get_pins $worst] direction] ne "input"} {
    set worst [get_full_name [lindex $loads 0]]
  }
  lassign [pin_center $worst] x1 y1
  set half [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 2.0}]
  set beyond {}
  foreach load $loads {
    lassign [pin_center [get_full_name $load]] x y
    if {abs($x - $x0) + abs($y - $y0) >= $half} {
      lappend beyond $load
    }
  }
  set middle [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  if {[llength $beyond] == 0 || [catch {insert_buffer -buffer_cell $slew_buffer -load_pins $beyond -location $middle \
                                           -buffer_name slew -net_name slew}]} {
    return none
  }
  return repeated
}

# Middle of a pin's shapes, in microns
proc pin_center {name} {
  set box [[[ord::get_db_block] findITerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

# Clock pins over the tree's own limit get a buffer of their own beside them.
proc clock_sink_misses {} {
  global clock_sink_slew clock_sink_buffer
  set count 0
  foreach pin [all_registers -clock_pins] {
    set register [get_cells -of_objects $pin]
    if {[string match fake* [get_property $register ref_name]]} continue
    if {[get_property $pin slew_max] <= $clock_sink_slew} continue
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    lassign [[$iterm getInst] getLocation] x y
    own_clock_buffer $iterm $clock_sink_buffer clkbuf_late_[incr ::late_sinks] $x $y
    incr count
  }
  return $count
}

# Nets over a share of the limit in both modes, each at its worse slew. The
# timer gives no slew to a net that case analysis holds constant, such as the
# scan enable's tree, which sign-off does judge, so the functional mode is
# read once more with its case analysis lifted. The functional mode stays
# loaded, so that setup slack is the functional one.
proc mode_slew_misses {fraction} {
  set misses {}
  foreach mode {shift func lifted} {
    if {$mode eq "lifted"} {
      set held {}
      foreach port [all_inputs] {
        set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
        if {$value in {0 1}} {
          lappend held $port $value
          unset_case_analysis $port
        }
      }
    } else {
      read_constraints $mode
    }
    dict for {net miss} [slew_misses $fraction] {
      if {![dict exists $misses $net] || [lindex [dict get $misses $net] 1] < [lindex $miss 1]} {
        dict set misses $net $miss
      }
    }
  }
  foreach {port value} $held {
    set_case_analysis $value $port
  }
  return $misses
}

# One pass of slew repair over the nets above a share of the limit
proc repair_slew {fraction label {repair 1}} {
  set misses [mode_slew_misses $fraction]
  set counts {sized 0 buffered 0 repeated 0 none 0}
  dict for {net miss} $misses {
    lassign $miss pin slew
    set action none
    if {$repair} {
      set action [repair_net_slew $net $pin $slew [expr {$::slew_limit * $fraction}]]
    }
    dict incr counts $action
    puts [format "eco: %s %s %.1f ps on %s, %s" $label $pin $slew $net $action]
  }
  puts "eco: $label, [dict size $misses] nets over [expr {round($fraction * 100)}]% of the slew limit:\
    [dict get $counts sized] drivers sized up, [dict get $counts buffered] buffered at the driver,\
    [dict get $counts repeated] buffered midway, [dict get $counts none] left"
  expr {[dict get $counts sized] + [dict get $counts buffered] + [dict get $counts repeated]}
}

# slew after hold repair
# Hold buffers go beside their loads, which can leave a long wire behind a
# weak driver. Buffers from repair_design here were legalized away from
# their nets and cost 32 ps of setup, so only the nets over the limit less a
# margin are mended, one by one. The estimates of rerouted nets, the
# legalizer and the router can each raise a net's slew after this pass, so
# the stage checks again on routed wires (routed_round below).
for {set round 1} {$round <= 2} {incr round} {
  if {[repair_slew $slew_estimate_target "slew round $round"] == 0} break
}

# Worst slews of the routed layout, to set beside sign-off's
proc report_worst_slews {count} {
  set worst [lsort -real -decreasing -index 1 [dict values [mode_slew_misses 0.5]]]
  foreach miss [lrange $worst 0 [expr {$count - 1}]] {
    puts [format "eco: worst slew %s %.1f ps" {*}$miss]
  }
}

# A round on routed and extracted wires: hold repair at a small margin and
# setup repair that keeps every buffer, where either misses, then the clock
# pins and nets over the limit less a margin. It returns the number
# of changes, and only reports when asked not to repair.
set late_sinks 0
proc routed_round {round repair} {
  global hold_margin slew_routed_target
  lassign [endpoint_slacks max ss] setup_wns
  lassign [endpoint_slacks min ff] hold_wns
  puts [format "eco: routed round %d, setup %.1f ps at SS, hold %.1f ps at FF" $round $setup_wns $hold_wns]
  report_worst_slews 10
  if {!$repair} {
    repair_slew $slew_routed_target "routed check" 0
    return 0
  }
  set changes 0
  if {$hold_wns < $hold_margin / 2.0} {
    set before [llength [[ord::get_db_block] getInsts]]
    repair_timing -hold -hold_margin [expr {$hold_margin / 2.0}]
    incr changes [expr {[llength [[ord::get_db_block] getInsts]] - $before}]
  }
  if {$setup_wns < 0} {
    set before [llength [[ord::get_db_block] getInsts]]
    repair_timing -setup -setup_margin 5 -skip_buffer_removal
    incr changes [expr {max(1, [llength [[ord::get_db_block] getInsts]] - $before)}]
  }
  incr changes [clock_sink_misses]
  incr changes [repair_slew $slew_routed_target "routed round $round"]
  return $changes
}
