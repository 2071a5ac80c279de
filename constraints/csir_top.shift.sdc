# csir_top, scan shift mode (ps, fF)

# clk
# In test mode the register domain runs on clk through its clock multiplexer,
# so shift needs this one clock.
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Shift mode holds the scan enable high, so every scan flop loads its scan
# input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds the test mode high, which switches the register domain to
# clk and holds both synchronized resets inactive.
set_case_analysis 1 [get_ports test_mode]

# tester side of the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Shift runs at 200 MHz from the tester, with 2 ns on each side.
set shift_inputs [delete_from_list [all_inputs] [get_ports {clk clk_reg rst_n rst_reg_n}]]
set_input_delay {*}$core -max 2000 $shift_inputs
set_input_delay {*}$core -min 50 $shift_inputs
set_output_delay {*}$core -max 2000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# resets
# rst_n enters its own synchronizer at any time, so only its wire to the
# first stage is bounded, to the 2 ns of an input, and it has no hold check.
set_max_delay -ignore_clock_latency 2000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# rst_reg_n enters its own synchronizer at any time, so only its wire to the
# first stage is bounded, to the 2 ns of an input, and it has no hold check.
set_max_delay -ignore_clock_latency 2000 -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]
