# csir_top settings by stage

# floorplan
# The slices stand in two columns with the spine column between them and a
# channel between the north and south pairs.
set utilization 0.60
set channel 12.0
set slice_halo 1.0
set tap_distance 25
set north_units {u_ingest.* u_regs.* u_crossing.* u_delay_cfg.* u_clk_reg_mux.* u_core_reset.* u_reg_reset.* u_reg_reset_core.*}
set south_units {u_egress.*}

# scan
# The reset synchronizers' flops stay out of the chains, so that no chain
# ends on a first stage.
set scan_exclude {*u_sync.*}
set scan_first_bit 32
set scan_chains 4
set scan_strips 4

# placement
set place_density 0.65

# layers
set signal_layers M2-M7

# clock tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set hold_margin 5

# routing
set clock_layers M4-M7
set route_adjustment 0.25
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
