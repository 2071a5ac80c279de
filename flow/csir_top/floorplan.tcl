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
set north_strip [expr {[snap [expr {[unit_area $north_units] / $utilization / $width}] 2.16] + 2.16}]
set south_strip [expr {[snap [expr {[unit_area $south_units] / $utilization / $width}] 2.16] + 2.16}]
set height [expr {[snap [expr {$north_strip + $south_strip + 2 * $slice_height + $channel}] 0.54] + 0.54}]
puts [format "floorplan: %.3f x %.3f um, north strip %.2f um, south strip %.2f um" $width $height $north_strip $south_strip]

initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# slices
# West column in R0, east column in MY, so that every slice has its spine
# edge on the spine column; the north pair is u_slice0 and u_slice1.
set west_x 0.0
set east_x [snap [expr {$slice_width + $channel}] 0.432]
set south_y [snap $south_strip 0.048]
set north_y [snap [expr {$south_strip + $slice_height + $channel}] 0.048]
place_macro -macro_name [lindex $slices 0] -location "$west_x $north_y" -orientation R0 -exact
place_macro -macro_name [lindex $slices 1] -location "$east_x $north_y" -orientation MY -exact
place_macro -macro_name [lindex $slices 2] -location "$west_x $south_y" -orientation R0 -exact
place_macro -macro_name [lindex $slices 3] -location "$east_x $south_y" -orientation MY -exact
foreach name $slices {
  [$block findInst $name] setPlacementStatus FIRM
}

# pins
# Ingest, the register port, clocks, resets and test along the north edge,
# egress along the south edge, each spread evenly on M5 and M7 by turns.
proc spread_pins {names y} {
  global width
  set layers {M5 M7}
  set pitch [expr {($width - 4.0) / max([llength $names] - 1, 1)}]
  set index 0
  foreach name $names {
    place_pin -pin_name $name -layer [lindex $layers [expr {$index % 2}]] \
      -location "[expr {2.0 + $index * $pitch}] $y" -force_to_die_boundary
    incr index
  }
}
set north {}
set south {}
foreach port [$block getBTerms] {
  if {[$port getSigType] ne "SIGNAL"} continue
  if {[string match m_axis_csi_* [$port getName]]} {
    lappend south [$port getName]
  } else {
    lappend north [$port getName]
  }
}
spread_pins [lsort -dictionary $north] $height
spread_pins [lsort -dictionary $south] 0

# strips
# The units of each strip are kept inside it by an inclusive region, which
# other cells may still use.
foreach {name units y0 y1} [list north $north_units [expr {$north_y + $slice_height + $slice_halo}] $height \
                                 south $south_units 0 [expr {$south_y - $slice_halo}]] {
  set region [odb::dbRegion_create $block ${name}_strip]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region 0 [expr {round($y0 * $dbu)}] [expr {round($width * $dbu)}] [expr {round($y1 * $dbu)}]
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
# M7 to their M6 supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 8.64 -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 17.28 -offset 4.32
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 17.28 -offset 4.32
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
