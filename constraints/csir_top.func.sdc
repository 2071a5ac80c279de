# csir_top, functional mode (ps, fF)

# clk
create_clock -name clk -period 952 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# clk_reg
# The SoC's clock generator divides clk by two and brings it in on a port of
# its own, rising with a rising edge of clk, so the two clocks are timed as
# one family.
create_clock -name clk_reg -period 1904 -waveform {0 952} [get_ports clk_reg]
set_clock_uncertainty -setup 30 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Functional mode holds the scan enable low, which also closes the scan path
# of every scan flop and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds the test mode low, so the register domain runs on
# clk_reg and the resets pass their synchronizers.
set_case_analysis 0 [get_ports test_mode]

# SoC side of the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival clk_reg]

# s_axis_srs_ (clk)
set_input_delay {*}$core -max 430 [get_ports {s_axis_srs_tvalid s_axis_srs_tdata* s_axis_srs_tuser* s_axis_srs_tlast}]
set_input_delay {*}$core -min 50 [get_ports {s_axis_srs_tvalid s_axis_srs_tdata* s_axis_srs_tuser* s_axis_srs_tlast}]
set_output_delay {*}$core -max 430 [get_ports s_axis_srs_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_srs_tready]

# m_axis_csi_ (clk)
set_output_delay {*}$core -max 480 [get_ports {m_axis_csi_tvalid m_axis_csi_tdata* m_axis_csi_tuser* m_axis_csi_tlast}]
set_output_delay {*}$core -min 0 [get_ports {m_axis_csi_tvalid m_axis_csi_tdata* m_axis_csi_tuser* m_axis_csi_tlast}]
set_input_delay {*}$core -max 480 [get_ports m_axis_csi_tready]
set_input_delay {*}$core -min 50 [get_ports m_axis_csi_tready]

# s_axil_ (clk_reg)
set_input_delay {*}$register -max 950 [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}]
set_input_delay {*}$register -min 50 [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}]
set_output_delay {*}$register -max 950 [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*}]
set_output_delay {*}$register -min 0 [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*}]

# test (clk)
# The scan ports carry nothing in this mode, but the scan flops still check
# their scan inputs, so the ports get 10 ps outside and the rest of the
# period inside. The slices' chains end across the die from these pins.
set_input_delay {*}$core -max 10 [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$core -max 10 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# resets
# rst_n enters its own synchronizer at any time, so only its wire to the
# first stage is bounded, to one period of clk, and it has no hold check.
set_max_delay -ignore_clock_latency 952 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# rst_reg_n enters its own synchronizer at any time, so only its wire to the
# first stage is bounded, to one period of clk_reg, and it has no hold check.
set_max_delay -ignore_clock_latency 1904 -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]
