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
# The memories hang on the inputs of leaf buffers, one buffer ahead of the
# registers around them, and their clock wires slowed those inputs to
# 0.38 ns at SS. Each memory clock pin gets a buffer of its own, fed from the
# same net and placed at the pin, so the leaf inputs carry short wires only.
set memory_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^r?clk$} [[$iterm getMTerm] getName]]} continue
    if {[$iterm getNet] eq "NULL"} continue
    set box [$iterm getBBox]
    own_clock_buffer $iterm $clock_memory_buffer clkbuf_memory_$memory_buffers [$box xMin] [$box yMin]
    incr memory_buffers
  }
}
puts "eco: $memory_buffers memory clock pins get a buffer of their own"

# timing repair on extracted wires
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin $hold_margin

# slew after hold repair
# Hold buffers go beside their loads, which can leave a long wire behind a
# weak driver, 0.39 ns at SS in sign-off. Buffers from repair_design here
# were legalized away from their nets and cost 32 ps of setup, so the
# drivers of nets over the limit, less a margin for the new wires, are sized
# up in place instead, one step of drive a round.
set slew_target 0.85
set_max_transition [expr {320 * $slew_target}] [current_design]
for {set round 1} {$round <= 3} {incr round} {
  set drivers {}
  with_output_to_variable text {
    report_check_types -max_slew -violators -digits 4
  }
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit slew slack]} continue
    set object [get_pins -quiet $pin]
    if {$object eq ""} continue
    if {[get_property $object direction] eq "output"} {
      set driver $object
    } else {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $object] -filter "direction == output"]
    }
    # The clock tree keeps its balance, so its buffers stay as built.
    set net [$block findNet [get_full_name [get_nets -of_objects $object]]]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    if {[llength $driver] == 1} {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set resized 0
  foreach name [dict keys $drivers] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {![regexp {x(\d+)(p(\d+))?_} $master -> whole - part]} continue
    set drive [expr {$whole + ($part eq "" ? 0 : "0.$part")}]
    set best ""
    set best_drive 1e9
    foreach candidate [sta::find_equiv_cells [lindex [get_lib_cells */$master] 0]] {
      set other [get_name $candidate]
      if {[string range $other end-1 end] ne [string range $master end-1 end]} continue
      if {![regexp {x(\d+)(p(\d+))?_} $other -> whole - part]} continue
      set value [expr {$whole + ($part eq "" ? 0 : "0.$part")}]
      if {$value > $drive && $value < $best_drive} {
        set best $other
        set best_drive $value
      }
    }
    if {$best ne "" && [replace_cell $name $best]} {
      incr resized
    }
  }
  puts "eco: slew round $round, [dict size $drivers] drivers over [expr {round($slew_target * 100)}]% of the limit, $resized sized up"
  if {$resized == 0} break
}
set_max_transition 320 [current_design]
