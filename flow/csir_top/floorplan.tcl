# csir_top floorplan: four slices around the spine column, with the spine's
# strips along the north and south edges

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

# slices by query
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "csir_slice"} {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 4} {
  error "floorplan: [llength $slices] slices found, 4 expected"
}
set slice_master [[ord::get_db] findMaster csir_slice]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]

# outline
# The north strip holds ingest, the register block and the clock and reset
# logic beside their pins, and the south strip the egress merge beside its
# pins. Each strip is sized for its units at the level's utilization; the
# stations and the north merge stand in the spine column between the slices.
proc unit_area {patterns} {
  global dbu
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        break
      }
    }
  }
  return $area
}
set width [expr {[snap [expr {2 * $slice_width + $channel}] 0.432] + 0.432}]
set north_strip [expr {max($north_strip_height, [snap [expr {[unit_area $north_units] / $utilization / $width}] 2.16] + 2.16)}]
set south_strip [expr {max($south_strip_height, [snap [expr {[unit_area $south_units] / $utilization / $width}] 2.16] + 2.16)}]
set height [expr {[snap [expr {$north_strip + $south_strip + 2 * $slice_height + $channel + 2 * $core_margin}] 0.54] + 0.54}]
puts [format "floorplan: %.3f x %.3f um, north strip %.2f um, south strip %.2f um" $width $height $north_strip $south_strip]

initialize_floorplan -die_area "0 0 $width $height" -core_area "0 $core_margin $width [expr {$height - $core_margin}]" \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# slices
# West column in R0, east column in MY, so that every slice has its spine
# edge on the spine column; the north pair is u_slice0 and u_slice1.
set west_x 0.0
set east_x [snap [expr {$slice_width + $channel}] 0.432]
# The slices' pins are on M4 and M6 tracks of the slice, so each slice
# stands on the grid that both track sets share (0.192 um) to put its pins
# on the top's tracks. The south pair stood a quarter of an M6 pitch off,
# and the router left about 450 shorts at its pins.
set south_y [snap [expr {$core_margin + $south_strip}] 0.192]
set north_y [expr {$south_y + [snap [expr {$slice_height + $channel}] 0.192]}]
place_macro -macro_name [lindex $slices 0] -location "$west_x $north_y" -orientation R0 -exact
place_macro -macro_name [lindex $slices 1] -location "$east_x $north_y" -orientation MY -exact
place_macro -macro_name [lindex $slices 2] -location "$west_x $south_y" -orientation R0 -exact
place_macro -macro_name [lindex $slices 3] -location "$east_x $south_y" -orientation MY -exact
foreach name $slices {
  [$block findInst $name] setPlacementStatus FIRM
}

# pins
# Ingest, the register port, clocks, resets and test along the north edge,
# egress along the south edge, each centred on the spine column.
set spine_x [expr {($slice_width + $east_x) / 2.0}]
proc spread_pins {names y} {
  global spine_x pin_pitch
  set layers {M5 M7}
  set start [expr {$spine_x - ([llength $names] - 1) * $pin_pitch / 2.0}]
  set index 0
  foreach name $names {
    place_pin -pin_name $name -layer [lindex $layers [expr {$index % 2}]] \
      -location "[expr {$start + $index * $pin_pitch}] $y" -force_to_die_boundary
    incr index
  }
}
set north {}
set south {}
foreach port [$block getBTerms] {
  if {[$port getSigType] ne "SIGNAL"} continue
  if {[string match m_axis_csi_* [$port getName]]} {
    lappend south [$port getName]
  } elseif {[$port getName] ni {clk clk_reg}} {
    lappend north [$port getName]
  }
}
set north [lsort -dictionary $north]
set middle [expr {[llength $north] / 2}]
set north [concat [lrange $north 0 [expr {$middle - 1}]] clk clk_reg [lrange $north $middle end]]
spread_pins $north $height
spread_pins [lsort -dictionary $south] 0

# spine column and strips
# The stations and the merges are kept in their parts of the spine column by
# regions, on either side of a lane along its axis, and the strips' units in
# their strips, between a band along the slices and one along the ports. The
# placer keeps every other cell out of a region: the lane and the bands hold
# the clock trunk and the buffers that repair puts on the regions' nets, and
# the channel holds the pipeline registers and the glue logic.
set column_west [expr {$slice_width + $slice_halo}]
set column_east [expr {$east_x - $slice_halo}]
set lane_west [expr {$spine_x - $column_lane / 2}]
set lane_east [expr {$spine_x + $column_lane / 2}]

# Each pair's merge stands at the south end of the pair, beside the slices'
# est_ pins, in a part of the column tall enough for those pins and for its
# cells at the record density. Left free in the whole column, it spread over
# the pair's length and its 192-bit beats ran north beside the stations.
set est_top 0.0
foreach mterm [$slice_master getMTerms] {
  if {[string match est_* [$mterm getName]]} {
    set est_top [expr {max($est_top, [microns [[$mterm getBBox] yMax]])}]
  }
}
set record_width [expr {2 * ($lane_west - $column_west)}]
set record_area [expr {max([unit_area $north_record_units], [unit_area $south_record_units])}]
set record_height [snap [expr {max($est_top, $record_area / $record_density / $record_width)}] 0.27]
puts [format "floorplan: est_ pins up to %.2f um, merges %.0f um2, record part %.2f um tall" \
  $est_top $record_area $record_height]

# The south pair's runs: a register box in the north strip and one in the
# channel at the same place, west and east of the column
set run_west_x1 [expr {$column_west - $run_offset}]
set run_west_x0 [expr {$run_west_x1 - $run_box}]
set run_east_x0 [expr {$column_east + $run_offset}]
set run_east_x1 [expr {$run_east_x0 + $run_box}]
set channel_y0 [expr {$south_y + $slice_height + $slice_halo}]
set channel_y1 [expr {$north_y - $slice_halo}]
set strip_y0 [expr {$north_y + $slice_height + $slice_halo + $strip_band}]
set strip_y1 [expr {$height - $core_margin - $pin_band}]

set regions [list \
  north_records $north_record_units [list \
    $column_west $north_y $lane_west [expr {$north_y + $record_height}] \
    $lane_east $north_y $column_east [expr {$north_y + $record_height}]] \
  north_column $north_column_units [list \
    $column_west [expr {$north_y + $record_height}] $lane_west [expr {$north_y + $slice_height}] \
    $lane_east [expr {$north_y + $record_height}] $column_east [expr {$north_y + $slice_height}]] \
  south_records $south_record_units [list \
    $column_west $south_y $lane_west [expr {$south_y + $record_height}] \
    $lane_east $south_y $column_east [expr {$south_y + $record_height}]] \
  south_column $south_column_units [list \
    $column_west [expr {$south_y + $record_height}] $lane_west [expr {$south_y + $slice_height}] \
    $lane_east [expr {$south_y + $record_height}] $column_east [expr {$south_y + $slice_height}]] \
  channel_west $channel_west_units [list $run_west_x0 $channel_y0 $run_west_x1 $channel_y1] \
  channel_east $channel_east_units [list $run_east_x0 $channel_y0 $run_east_x1 $channel_y1] \
  run_west $run_west_units [list $run_west_x0 $strip_y0 $run_west_x1 $strip_y1] \
  run_east $run_east_units [list $run_east_x0 $strip_y0 $run_east_x1 $strip_y1] \
  north_strip $north_units [list \
    0 $strip_y0 $run_west_x0 $strip_y1 \
    $run_west_x1 $strip_y0 $run_east_x0 $strip_y1 \
    $run_east_x1 $strip_y0 $width $strip_y1] \
  south_strip $south_units [list 0 [expr {$core_margin + $pin_band}] $width [expr {$south_y - $slice_halo - $strip_band}]]]
foreach {name units boxes} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach {x0 y0 x1 y1} $boxes {
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  set group [odb::dbGroup_create $region ${name}_units]
  foreach inst [$block getInsts] {
    foreach pattern $units {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        break
      }
    }
  }
}

# taps and keep-outs
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $slice_halo -halo_width_y $slice_halo

# power grid
# M1 rails (doubled on M2) with M5 and M6 straps where the spine's cells are,
# and a mesh of M7, M8 and M9 over the whole die. The slices are joined from
# M7 to their M6 supply pins. The M5 straps stand as far apart as the M6
# ones, since the spine column needs its M5 tracks, and the M3 tracks under
# the straps' via stacks, for the north-south runs, and the spine's cells
# draw little.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
# The M7 straps stay clear of the slices' pin edges: an east slice's M6 pins
# are reached from M7 only, and a strap at an offset of 2.16 um lay over them.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 8.64 -offset 4.32
# M8 and M9 carry the whole block's current from the bumps, a pair every
# 8.64 um, twice as dense as the first grid (integration notes, "Power").
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 8.64 -offset 4.32
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 8.64 -offset 4.32
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name slices -voltage_domains CORE -macro -cells csir_slice \
  -halo "$slice_halo $slice_halo $slice_halo $slice_halo"
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
