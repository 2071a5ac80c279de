# csir_top settings by stage

# floorplan
# The slices stand in two columns with the spine column between them and a
# channel between the north and south pairs.
set utilization 0.60
set channel 12.0
set slice_halo 1.0
set tap_distance 25
set north_units {u_ingest.* u_regs.* u_crossing.* u_clk_reg_mux.* u_core_reset.* u_reg_reset.* u_reg_reset_core.*}
set south_units {u_egress.*}

# The spine column holds the stations, beside the slices' hop_, cfg_ and
# sts_ pins, and each pair's merge, beside its est_ pins, with a lane for
# buffers along its axis. The router counts about 1,000 tracks across the
# edge of each half of the column, and every net of a unit placed partly
# inside it adds to those that must cross, so the records leave each half on
# a 57-wire link.
set north_column_units {u_station_north.*}
set south_column_units {u_station_south.*}
set north_record_units {u_merge_north.*}
set south_record_units {u_merge_south.*}
set record_density 0.6

# The south pair's hop, configuration and status runs each have a register
# in the north strip and one in the channel, at the same place off the
# column, the hop run west and the others east, so that each run between
# them is a straight line on M7 over a north slice. Registers at the
# column's axis drew about 230 nets down the column beside the north pair,
# where the north merge needs its tracks.
set run_west_units {u_pipe_hop_north.*}
set run_east_units {u_delay_cfg_north.* u_pipe_status_north.*}
set channel_west_units {u_pipe_hop_channel.*}
set channel_east_units {u_delay_cfg_channel.* u_pipe_status_channel.*}
set run_offset 40.0
set run_box 24.0
set column_lane 3.0
set strip_band 6.0
set pin_band 3.0

# The strips are sized for their wires rather than their cells. Over the
# slices only M7 is free, and it runs north-south, so every net turns east or
# west in a strip or in the channel. Strips of a few rows overflowed there,
# so they get room for the ingest and egress buses to fan out from the spine
# column and onto M7 over the slices.
set north_strip_height 21.6
set south_strip_height 30.24

# Half a row of core margin at the north and south edges keeps the edge
# rails and their vias inside the die.
set core_margin 0.27

# ports
# The ports stand close together on either side of the spine column, on M5
# and M7 by turns, with clk and clk_reg at its axis.
set pin_pitch 0.384

# scan
# The reset synchronizers' flops stay out of the chains, so that no chain
# ends on a first stage.
set scan_exclude {*u_sync.*}
set scan_first_bit 32
set scan_chains 4
set scan_strips 4

# placement
set place_density 0.65

# long runs
# These runs cross half the die between the strips and the channel. They
# are left unbuffered, so that they can take M7 over the slices, where no
# buffer can stand, instead of the spine column: repair puts its buffers in
# the column and draws the runs through it. Once the design is placed, the
# buffers that placement's repair put on them are taken off again, each run
# gets a buffer of its own on either side of the slice that it crosses, and
# the runs are kept as they are. Each pair names the driving unit and a unit
# among the loads.
set long_runs {
  {u_pipe_hop_north.* u_pipe_hop_channel.*}
  {u_delay_cfg_north.* u_delay_cfg_channel.*}
  {u_pipe_status_channel.* u_pipe_status_north.*}
  {u_pipe_link.* u_egress.*}
}

# The nets of the long runs, from the driver to the loads through their own
# run buffers, and the repair buffers on them
proc long_runs {} {
  global long_runs
  set nets {}
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pair $long_runs {
      lassign $pair from to
      if {![string match $from [$inst getName]]} continue
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set chain {}
        set run_nets {}
        set next [list [$output getNet]]
        set reaches 0
        while {[llength $next]} {
          set net [lindex $next 0]
          set next [lrange $next 1 end]
          lappend run_nets $net
          foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {[string match run_* [$load getName]]} {
              lappend next [[$load findITerm Y] getNet]
            } elseif {[regexp {^(BUF|HB)} [[$load getMaster] getName]] && ![string match u_* [$load getName]]} {
              lappend chain [$load getName]
              lappend next [[$load findITerm Y] getNet]
            } elseif {[string match $to [$load getName]]} {
              set reaches 1
            }
          }
        }
        if {$reaches} {
          lappend buffers {*}$chain
          foreach net $run_nets {
            lappend nets [$net getName]
          }
        }
      }
    }
  }
  list [lsort -unique $nets] [lsort -unique $buffers]
}

# layers
set signal_layers M2-M7

# clock tree
set clock_wire_layer M5
set clock_trunk_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set slice_clock_buffer BUFx24_ASAP7_75t_L
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_balance_rounds 6
set clock_balance_tolerance 8.0

set hold_margin 5
# The ECO stage's session read the scan paths between the ingest strip's two
# clock taps 10 ps better than a new session on the same database, and than
# flat timing, where one missed hold by 0.4 ps at FF. Its hold repairs aim
# at 20 ps.
set eco_hold_margin 20
# Hold at the ports is repaired to 12 ps after the ECO stage. Flat timing
# can read a path 4 to 6 ps worse than one level alone, and the rest covers
# the wires that each session's own repair moves.
set port_hold_margin 12

# Register and block clock pins below a net, through buffers, inverters and
# clock gates; with blocks 0, register pins alone
proc registers_below {net {blocks 1}} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[string match ICG* $cell]} {
          lappend next [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {([[$inst getMaster] isBlock] && $blocks) || [[$iterm getMTerm] getName] eq "CLK"} {
          lappend found [sta::db_to_sta_pin $iterm]
        }
      }
    }
    set nets $next
  }
  return $found
}

# routing
set clock_layers M4-M7
# With the larger slice of the Gram-Schmidt candidates, 840 nets cross the
# spine column beside the north slices over 1,002 tracks at an adjustment of
# 0.25, and the detailed stage's global route overflowed there.
set route_adjustment 0.20
# Fill of every threshold voltage, since the gaps between mixed cells need
# the implant of their neighbours.
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}


# run buffers
# About 300 um of each run lies on M7 over a slice. Left to the router, the
# runs lay packed side by side and turned onto lower layers in the strip and
# the channel to reach their registers, so the wire alone set their slew at
# the far end: up to 5.5 kohm and 61 fF, most of it coupling, gave up to
# 0.62 ns in sign-off, and a faster driver took off 3%. Each run gets a
# buffer on either side of the slice, in the first row clear of its halo, at
# one x for both, so that the wire between them is a straight M7 line on a
# slot of its own. The slots stand a buffer's width apart and clear of the
# M7 straps.
set run_buffer_cell BUFx4f_ASAP7_75t_L
set run_far 100.0
# M7 near a slice's spine edge carries the wires to its pins, and runs
# slotted there were routed through the spine column instead.
set run_edge 30.0
# A slot beside an M7 strap pair left its line there, or drove it to another
# column, and either cost it up to a third more load.
set run_strap_clearance 0.5

# A run that stays in the spine column, where cells can stand, gets one
# buffer half way, which the legal placement puts in the column.
proc run_middle_buffer {net master far y} {
  set block [ord::get_db_block]
  lassign [[$net getFirstOutput] getAvgXY] found x
  set index [llength [$block getInsts]]
  set inst [odb::dbInst_create $block $master run_middle_$index]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $x && $x < [$box xMax]} {
      $inst setOrient [$row getOrient]
      set y [$box yMin]
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set tail [odb::dbNet_create $block run_tail_$index]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $tail
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $tail
  }
  $inst setDoNotTouch 1
}

proc place_run_buffers {} {
  global run_buffer_cell run_far run_edge run_strap_clearance slice_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $run_buffer_cell]
  set cell_width [$master getWidth]

  # slices, rows and M7 straps
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend slices [$inst getBBox]
    }
  }
  set straps {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
        lappend straps [$box xMin] [$box xMax]
      }
    }
  }
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED} && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend fixed [list [$box xMin] [$box xMax] [$box yMin]]
    }
  }
  set halo [expr {round($slice_halo * $dbu)}]
  set clearance [expr {round($run_strap_clearance * $dbu)}]
  set grid [[$block getCoreArea] xMin]
  set taken {}

  foreach name [lindex [long_runs] 0] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match run_* [[$driver getInst] getName]]} continue
    set done 0
    foreach iterm [$net getITerms] {
      if {[string match run_* [[$iterm getInst] getName]]} {
        set done 1
      }
    }
    if {$done} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      lassign [$iterm getAvgXY] found x y
      if {abs($y - $driver_y) > $run_far * $dbu} {
        lappend far $iterm
        set far_x $x
        set far_y $y
      }
    }
    if {![llength $far]} {
      error "setup: run $name has no far loads"
    }

    # the slice between the two ends, and the rows beside its edges
    set crossed ""
    foreach box $slices {
      if {[$box xMin] <= max($driver_x, $far_x) && min($driver_x, $far_x) <= [$box xMax]
          && [$box yMin] > min($driver_y, $far_y) && [$box yMax] < max($driver_y, $far_y)} {
        set crossed $box
      }
    }
    if {$crossed eq ""} {
      run_middle_buffer $net $master $far [expr {($driver_y + $far_y) / 2}]
      continue
    }
    set low [expr {[$crossed xMin] + round($run_edge * $dbu)}]
    set high [expr {[$crossed xMax] - round($run_edge * $dbu) - $cell_width}]
    set x [expr {min(max($driver_x, $low), $high)}]
    set start [expr {$grid + round(double($x - $grid) / $cell_width) * $cell_width}]
    set below [expr {[$crossed yMin] - $halo}]
    set above [expr {[$crossed yMax] + $halo}]
    set row_below ""
    set row_above ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] > $start || [$box xMax] < $start} continue
      if {[$box yMax] <= $below && ($row_below eq "" || [$box yMax] > [[$row_below getBBox] yMax])} {
        set row_below $row
      }
      if {[$box yMin] >= $above && ($row_above eq "" || [$box yMin] < [[$row_above getBBox] yMin])} {
        set row_above $row
      }
    }
    if {$row_below eq "" || $row_above eq ""} {
      error "setup: no rows beside the slice for run $name"
    }
    if {$driver_y > $far_y} {
      set rows [list $row_above $row_below]
    } else {
      set rows [list $row_below $row_above]
    }

    # the free slot nearest to the driver, on one grid for every run
    for {set step 0} {$step < 1000} {incr step} {
      set x [expr {$start + (($step % 2) ? 1 : -1) * (($step + 1) / 2) * $cell_width}]
      set free [expr {[lsearch -exact $taken $x] < 0 && $low <= $x && $x <= $high}]
      foreach {x0 x1} $straps {
        if {$x < $x1 + $clearance && $x + $cell_width > $x0 - $clearance} {
          set free 0
        }
      }
      foreach row $rows {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x + $cell_width > [$box xMax]} {
          set free 0
        }
        foreach other $fixed {
          lassign $other x0 x1 y0
          if {$y0 == [$box yMin] && $x < $x1 && $x + $cell_width > $x0} {
            set free 0
          }
        }
      }
      if {$free} break
    }
    if {!$free} {
      error "setup: no free slot for run $name"
    }
    lappend taken $x

    # driver, drive buffer, the M7 line, receive buffer, far loads
    set index [llength $taken]
    set line [odb::dbNet_create $block run_line_$index]
    set tail [odb::dbNet_create $block run_tail_$index]
    set ends {}
    foreach role {drive receive} row $rows {
      set inst [odb::dbInst_create $block $master run_${role}_$index]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      lappend ends $inst
    }
    lassign $ends drive receive
    [$drive findITerm A] connect $net
    [$drive findITerm Y] connect $line
    [$receive findITerm A] connect $line
    [$receive findITerm Y] connect $tail
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $tail
    }
    $drive setDoNotTouch 1
    $receive setDoNotTouch 1
  }
  if {[llength $taken]} {
    puts "setup: [llength $taken] long runs given a buffer on either side of their slice"
  }
}

# long runs, once placed
# The sessions after the ECO stage take the settings alone: the ECO's hold
# buffers on a run's scan branch would count here as repair buffers on the
# run and be taken out.
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_ingest.* [$inst getName]]} {
    set placed [expr {[$inst isPlaced] && ![info exists settings_only]}]
    break
  }
}
if {$placed} {
  lassign [long_runs] run_nets run_buffers
  if {[llength $run_buffers]} {
    remove_buffers {*}$run_buffers
  }
  place_run_buffers
  lassign [long_runs] run_nets run_buffers
  set_dont_touch [get_nets $run_nets]
  puts "setup: [llength $run_nets] nets of long runs kept as they are"

  # The M7 line of each run keeps a free track on either side, so that no
  # neighbour's coupling adds to its load.
  if {[[ord::get_db_block] findNonDefaultRule long_run] eq "NULL"} {
    create_ndr -name long_run -spacing {M7 0.096}
  }
  foreach name $run_nets {
    set driver [[[ord::get_db_block] findNet $name] getFirstOutput]
    if {$driver ne "NULL" && [string match run_drive_* [[$driver getInst] getName]]} {
      assign_ndr -ndr long_run -net $name
    }
  }
}

# port buffers, once placed
# Timing-driven placement can buffer a port net ahead of buffer_ports, which
# then leaves that port as it is, and timing repair takes such a buffer out
# later as one of its own: s_axil_araddr[5] lost its buffer so in the clock
# tree stage. The net between each port and its one buffer is kept as it is.
if {$placed} {
  set kept 0
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [regexp {^(BUF|HB)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      $net setDoNotTouch 1
      incr kept
    }
  }
  puts "setup: $kept port buffers kept"
}
