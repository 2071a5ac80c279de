# Fit engine with the clock gate as a black box. Arrays become registers, so
# that each word gets its hold assertion.
read_verilog -sv -mem2reg formal/csir_clock_gate_box.v rtl/csir_fit.v
read_verilog -formal formal/csir_fit_gate_env.sv
hierarchy -top csir_fit_gate_env
proc

# The loop indices of the clocked blocks become registers that nothing reads.
# Synthesis removes them, and their power-up value would fail a hold assertion.
opt_clean -purge csir_fit
