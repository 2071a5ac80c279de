# csir_slice, scan shift mode (ps, fF)

# clk
create_clock -name clk -period 5000 [get_ports clk]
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

# Shift mode holds the scan enable high, so every scan flop loads its scan
# input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds the test mode high.
set_case_analysis 1 [get_ports test_mode]

# spine side of the ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Shift runs at 200 MHz from the tester, with 2 ns on each side.
set shift_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$core -max 2000 $shift_inputs
set_input_delay {*}$core -min 0 $shift_inputs
set_output_delay {*}$core -max 2000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
