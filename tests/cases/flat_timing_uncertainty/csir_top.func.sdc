# The top's functional constraints with 250 ps of setup uncertainty on clk,
# more than the flat slack of the placed levels
source constraints/csir_top.func.sdc
set_clock_uncertainty -setup 250 [get_clocks clk]
