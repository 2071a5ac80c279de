# csir_slice floorplan, drawn in R0 with the spine edge on the east

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

# memories by query
proc memories {master_name {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}
set basis [memories fakeram_256x128 *basis*]
set covariance {}
foreach name [memories fakeram_256x128] {
  if {$name ni $basis} {
    lappend covariance $name
  }
}
set hop [memories fakeregfile_128x64]
set estimates [memories fakeram_256x64]

# outline
# Utilization counts the cells of the scan netlist against the core less the
# memories, so the swap that follows is counted in already.
set cell_area [scan_area_gain $scan_exclude]
set memory_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set memory_area [expr {$memory_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set big_width 16.72
set big_height 84.0
set row_width [expr {5 * $big_width + 2 * $memory_channel}]
set pin_margin 8.0
set least_width [expr {$row_width + $memory_channel + $big_width + $pin_margin}]

lassign $outline width height
if {$width < $least_width} {
  error "floorplan: the outline's [format %.3f $width] um is narrower than the memory rows' [format %.1f $least_width] um"
}
puts [format "floorplan: %.3f x %.3f um, %.0f um2 of cells, %.0f um2 of memories, %.1f%% utilization" $width $height $cell_area $memory_area \
  [expr {100.0 * $cell_area / ($width * $height - $memory_area)}]]

initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# covariance and basis rows
# Five memories stand along the west edge at each end. Their pin edges face
# two channels in pairs (the west one alone faces the first channel, the east
# one the open core), and the channels lead south or north to the lanes in
# the middle band. The south row is the north row mirrored. Users 0 to 3 and
# their basis memory are at the north end, users 4 to 7 and theirs at the
# south end.
set slots [list 0.0 \
  [expr {$big_width + $memory_channel}] \
  [expr {2 * $big_width + $memory_channel}] \
  [expr {3 * $big_width + 2 * $memory_channel}] \
  [expr {4 * $big_width + 2 * $memory_channel}]]
set north_y [snap [expr {$height - $big_height}] 0.048]
set north_turns {MY R0 MY R0 MY}
set south_turns {R180 MX R180 MX R180}
set north_row [concat [lrange $covariance 0 3] [lindex $basis 0]]
set south_row [concat [lrange $covariance 4 7] [lindex $basis 1]]

foreach name $north_row slot $slots turn $north_turns {
  place_macro -macro_name $name -location "[snap $slot 0.432] $north_y" -orientation $turn -exact
}
# A memory turned upside down has its M4 pins half a track off the grid
# (84 and 42 um are whole multiples of the 48 nm pitch, the pins' centres are
# not), so the router finds no access point on them. Those rows start 24 nm up.
set flipped_y 0.024
foreach name $south_row slot $slots turn $south_turns {
  place_macro -macro_name $name -location "[snap $slot 0.432] $flipped_y" -orientation $turn -exact
}

# hop ping-pong and estimates
# The three hop register files stand in a column at the north end of the
# spine edge and the three estimate memories at its south end, each with its
# pins to the west, and a strip along the spine edge is kept for the port
# registers.
set east_x [expr {$width - $pin_margin}]
set small_width 8.36
set small_height 33.6
set hop_x [snap [expr {$east_x - $small_width}] 0.432]
set estimates_x [snap [expr {$east_x - $big_width}] 0.432]
set step [expr {$small_height + 2 * $memory_halo}]
foreach name $hop index {0 1 2} {
  set y [snap [expr {$height - ($index + 1) * $step + $memory_halo}] 0.048]
  place_macro -macro_name $name -location "$hop_x $y" -orientation R0 -exact
}
set step [expr {$big_height / 2 + 2 * $memory_halo}]
foreach name $estimates index {0 1 2} {
  set y [expr {[snap [expr {$index * $step}] 0.048] + $flipped_y}]
  place_macro -macro_name $name -location "$estimates_x $y" -orientation MX -exact
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# pins
# Every signal pin is on the spine edge, in the spine's order from north to
# south, on M4 and M6 by turns. clk sits at mid-edge, the hop_ and cfg_ pins
# above it and the rest below. The order is written once: the mirrored
# copies keep it, since MY leaves every y where it is.
set groups {hop_ cfg_ clk {rst_n scan_en test_mode} sts_ scan_ est_}
set ordered {}
foreach group $groups {
  set members {}
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] ne "SIGNAL" || $name in $ordered} continue
    foreach prefix $group {
      if {$name eq $prefix || ([string match *_ $prefix] && [string match $prefix* $name] && $name ni {scan_en})} {
        lappend members $name
      }
    }
  }
  lappend ordered {*}[lsort -dictionary $members]
}
if {[llength $ordered] != [llength [lmap port [$block getBTerms] {expr {[$port getSigType] eq "SIGNAL" ? 1 : [continue]}}]]} {
  error "floorplan: a signal port belongs to no pin group"
}
set clock_index [lsearch $ordered clk]
set north [lrange $ordered 0 [expr {$clock_index - 1}]]
set south [lrange $ordered [expr {$clock_index + 1}] end]
set middle [expr {$height / 2}]
set top [expr {$height - 2.0}]
set bottom 2.0
set layers {M4 M6}

place_pin -pin_name clk -layer M4 -location "$width $middle" -force_to_die_boundary
set pitch [expr {($top - $middle - 1.0) / max([llength $north] - 1, 1)}]
set index 0
foreach name $north {
  set y [expr {$top - $index * $pitch}]
  place_pin -pin_name $name -layer [lindex $layers [expr {$index % 2}]] -location "$width $y" -force_to_die_boundary
  incr index
}
set pitch [expr {($middle - 1.0 - $bottom) / max([llength $south] - 1, 1)}]
set index 0
foreach name $south {
  set y [expr {$middle - 1.0 - $index * $pitch}]
  place_pin -pin_name $name -layer [lindex $layers [expr {$index % 2}]] -location "$width $y" -force_to_die_boundary
  incr index
}

# taps and keep-outs
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $memory_halo -halo_width_y $memory_halo

# The channels between facing pin edges are kept for the memories' wires and
# for the buffers that repair puts on their pins, so global placement leaves
# them empty.
foreach slot [list $big_width [expr {3 * $big_width + $memory_channel}]] {
  set x0 [expr {$slot + $memory_halo}]
  set x1 [expr {$slot + $memory_channel - $memory_halo}]
  create_blockage -region "$x0 $north_y $x1 $height" -soft
  create_blockage -region "$x0 0 $x1 $big_height" -soft
}

# The register files' pins stand on every third M4 track, so global
# placement keeps the cells beside them 4 um further off, which leaves the
# router room to lead all of them out. A hard blockage would cover the
# row-end taps there. The estimate memories' pin edge gets the same: with
# the Gram-Schmidt column file placed against it, the tracks along that edge
# overflowed by 10 of 26 in global routing.
set pin_keepout 4.0
foreach name [concat $hop $estimates] {
  set box [[$block findInst $name] getBBox]
  set x1 [expr {[microns [$box xMin]] - $memory_halo}]
  create_blockage -region "[expr {$x1 - $pin_keepout}] [microns [$box yMin]] $x1 [microns [$box yMax]]" -soft
}

# power grid
# M1 rails (doubled on M2) under the rows, M5 straps north to south and M6
# straps east to west over everything, with the supply pins on M6. The
# memories' M4 rails are joined from the M5 straps that cross them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps every 4.32 um: at 2.16 um their via stacks down to the M2 rails
# took so many M3 and M4 tracks that the column file did not route.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name memories -voltage_domains CORE -macro -cells $::env(MEMORIES) \
  -halo "$memory_halo $memory_halo $memory_halo $memory_halo"
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
