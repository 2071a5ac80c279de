# csir_slice, functional mode (ps, fF)

# clk
create_clock -name clk -period 952 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so their own delays carry twice the
# derate of the cells.
foreach memory {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$memory]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$memory]
}

# Functional mode holds the scan enable low, which also closes the scan path
# of every scan flop and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds the test mode low.
set_case_analysis 0 [get_ports test_mode]

# spine side of the ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Both ends of every slice port are registered. The spine has half the
# period plus the difference in clock arrival between the north and south
# pairs (48 ps), and the slice keeps the rest. No hold time is credited to the
# spine, so each input meets hold inside the slice on its own.
set spine_max 524

# hop_
set_input_delay {*}$core -max $spine_max [get_ports {hop_valid hop_first hop_data* hop_user* hop_index* hop_end hop_good hop_restart}]
set_input_delay {*}$core -min 0 [get_ports {hop_valid hop_first hop_data* hop_user* hop_index* hop_end hop_good hop_restart}]
set_output_delay {*}$core -max $spine_max [get_ports hop_release]
set_output_delay {*}$core -min 0 [get_ports hop_release]

# cfg_
set_input_delay {*}$core -max $spine_max [get_ports cfg_*]
set_input_delay {*}$core -min 0 [get_ports cfg_*]

# reset and test
set_input_delay {*}$core -max $spine_max [get_ports {rst_n scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {rst_n scan_en test_mode}]

# sts_
set_output_delay {*}$core -max $spine_max [get_ports sts_*]
set_output_delay {*}$core -min 0 [get_ports sts_*]

# scan_
set_input_delay {*}$core -max $spine_max [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $spine_max [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# est_
set_output_delay {*}$core -max $spine_max [get_ports {est_valid est_data* est_last est_user* est_index*}]
set_output_delay {*}$core -min 0 [get_ports {est_valid est_data* est_last est_user* est_index*}]
set_input_delay {*}$core -max $spine_max [get_ports est_credit]
set_input_delay {*}$core -min 0 [get_ports est_credit]
