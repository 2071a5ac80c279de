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
# buffers that placement's repair put on them are taken off again and the
# runs are kept as they are. Each pair names the driving unit and a unit
# among the loads.
set long_runs {
  {u_pipe_hop_north.* u_pipe_hop_channel.*}
  {u_delay_cfg_north.* u_delay_cfg_channel.*}
  {u_pipe_status_channel.* u_pipe_status_north.*}
  {u_pipe_link.* u_egress.*}
}

# The nets of the long runs, and the buffers on them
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
            if {[regexp {^(BUF|HB)} [[$load getMaster] getName]] && ![string match u_* [$load getName]]} {
              lappend chain [$load getName]
              lappend next [[$load findITerm Y] getNet]
            } elseif {[string match $to [$load getName]]} {
              set reaches 1
            }
          }
        }
        if {$reaches} {
          lappend buffers {*}$chain
          lappend nets [[lindex $run_nets 0] getName]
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

# routing
set clock_layers M4-M7
set route_adjustment 0.25
# Fill of every threshold voltage, since the gaps between mixed cells need
# the implant of their neighbours.
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}


# long runs, once placed
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_ingest.* [$inst getName]]} {
    set placed [$inst isPlaced]
    break
  }
}
if {$placed} {
  lassign [long_runs] run_nets run_buffers
  if {[llength $run_buffers]} {
    remove_buffers {*}$run_buffers
  }
  lassign [long_runs] run_nets run_buffers
  set_dont_touch [get_nets $run_nets]
  puts "setup: [llength $run_nets] long runs kept unbuffered"
}
