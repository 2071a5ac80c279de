# ECO edits on the routed database

# timing repair on extracted wires
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin

# Repair puts a hold buffer beside the pin that drives the net, and where
# the loads lie far from it the delay cell drives the whole wire: the ingest
# registers 71 um from their port buffers saw 0.42 ns of slew in sign-off.
# A new hold buffer whose loads lie farther than this is moved to their
# middle, so the port buffer drives the long wire.
set hold_reach [ord::microns_to_dbu 20.0]
set hold_moved 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]] || [dict exists $before [$inst getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  lassign [$inst getLocation] x0 y0
  set sum_x 0
  set sum_y 0
  set count 0
  set reach 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
    set reach [expr {max($reach, abs($x - $x0) + abs($y - $y0))}]
  }
  if {$count == 0 || $reach <= $hold_reach} continue
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  incr hold_moved
}
puts "eco: $hold_moved hold buffers moved to their loads"

# Hold misses that repair leaves, such as a scan input fed from a long run
# that repair may not touch, get a chain of delay buffers in front of the
# pin, one for each 8 ps short of the ECO's hold margin (a BUFx2 gives about
# 10 ps at FF).
proc delay_hold_misses {corner} {
  with_output_to_variable text {
    report_checks -path_delay min -corner $corner -format end -group_path_count 1000 -unique_paths_to_endpoint
  }
  foreach line [split $text \n] {
    if {![regexp {^(\S+) .* (-?[0-9.]+) \((VIOLATED|MET)\)$} [string trim $line] -> pin slack]} continue
    if {$slack >= $::eco_hold_margin} continue
    set count [expr {int(ceil(($::eco_hold_margin - $slack) / 8.0))}]
    set net [get_nets -of_objects [get_pins $pin]]
    unset_dont_touch $net
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $pin] -buffer_name hold_eco -net_name hold_eco
    }
    set_dont_touch $net
    incr ::hold_inserted $count
    puts "eco: $count delay buffers in front of $pin ($slack ps at $corner)"
  }
}
set hold_inserted 0
delay_hold_misses ff

# Shift mode clocks the register domain through its test multiplexer, so its
# inputs from the AXI4-Lite ports came 2.2 ps short of hold there at SS in
# sign-off, which the functional repair does not see. Its constraints are read over the
# functional ones for this step alone.
read_constraints shift
delay_hold_misses ss
delay_hold_misses ff
read_constraints func

# port buffers
# Timing repair can take out a buffer that timing-driven placement put on a
# port net ahead of buffer_ports, as one of its own: s_axil_araddr[5] met its
# loads with no buffer in the placement stage once the slice views changed.
# Every input port that meets more than one pin, or one that is no buffer,
# gets a buffer of its own here, and the net between them is kept. In the
# layout of the changed RTL that took s_axil_araddr[5] and the two test
# ports, whose nets met several buffers of their trees.
foreach port [get_ports -filter "direction == input"] {
  set net [get_nets -of_objects $port]
  if {$net eq "" || [get_name $port] in {clk clk_reg}} continue
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 0} continue
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [get_property [get_cells -of_objects $loads] ref_name]]} continue
  unset_dont_touch $net
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_SL -load_pins $loads -buffer_name port_eco -net_name port_eco
  set_dont_touch $net
  puts "eco: [get_full_name $port] gets a buffer before its [llength $loads] loads"
}

# hold rounds on routed wires
# The repairs above read the route stage's wires, and routing their changes
# moves the wires around them. Each round repairs the misses below the
# margin on the extracted wires of the last round and routes its changes,
# and the last round only reports. A round whose hold buffers leave setup
# at SS within the margin also repairs setup to it, keeping every buffer: in
# run 91 the hold buffers on an egress output left m_axis_csi_tdata[127] at
# -1.0 ps. The round after it checks hold again.
set routed_rounds 3
set routed_setup_margin 5.0
proc routed_round {round repair} {
  set ::hold_inserted 0
  set setup_changes 0
  if {$repair} {
    delay_hold_misses ff
    read_constraints shift
    delay_hold_misses ss
    delay_hold_misses ff
    read_constraints func
    lassign [endpoint_slacks max ss] setup_wns
    if {$setup_wns < $::routed_setup_margin} {
      set before [llength [[ord::get_db_block] getInsts]]
      repair_timing -setup -setup_margin $::routed_setup_margin -skip_buffer_removal
      set setup_changes [expr {max(1, [llength [[ord::get_db_block] getInsts]] - $before)}]
      puts [format "eco: routed round %d, setup %.1f ps at SS repaired" $round $setup_wns]
    }
  }
  puts "eco: routed round $round, $::hold_inserted delay buffers"
  return [expr {$::hold_inserted + $setup_changes}]
}
