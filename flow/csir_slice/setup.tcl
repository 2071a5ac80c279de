# csir_slice settings by stage

# floorplan
# The outline is the frozen one, sized at RTL freeze for 63% utilization of
# the core less the memories at an aspect of 1.8. The floorplan check holds
# the placed slice to both.
set utilization 0.63
set aspect 1.8
set outline {167.184 301.320}
set memory_halo 1.0
set memory_channel 10.0
set tap_distance 25

# scan
set scan_exclude {}
set scan_first_bit 0
set scan_chains 8
set scan_strips 6

# placement
set place_density 0.70
# The placer's draw moves the overflow of global routing by up to 40%: with
# the column file as an array, draws 1 to 5 of the same netlist came to
# 7,085, 5,229, 5,608, 7,264 and 5,212 tracks over the adjusted capacity.
# Every draw routed globally. On the RTL with the stitch's expansion from
# the reference, draw 2 left setup at -3.2 ps after the ECO stage, where
# repair found no more to do, and draws 3 and 4 closed at +11.2 and +11.3 ps.
set place_routability {-random_seed 4}
set place_padding {u_gram_schmidt.* 4}

# The Gram-Schmidt column file is placed as an array in this box (x0 y0 x1
# y1 in um) ahead of global placement, west of the lanes and clear of the
# south basis memory's pin corner.
set place_ahead {column_file.tcl}
set column_file_box {1.0 88.0 65.0 212.0}

# layers
set signal_layers M2-M6

# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_sink_buffer BUFx4_ASAP7_75t_L
set clock_memory_buffer BUFx8_ASAP7_75t_L
set memory_clock_gate ICGx4_ASAP7_75t_L
set clock_sink_slew 60
set hold_margin 5

# routing
set clock_layers M4-M6
set route_adjustment 0.25
set route_time_limit 5400
set fill_cells {}
foreach vt {L R SL} {
  lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt \
    DECAPx4_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx10_ASAP7_75t_$vt
}
