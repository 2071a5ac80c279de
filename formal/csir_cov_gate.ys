# Covariance engine with its clock gate as a black box. The arrays are mapped
# to registers, so that each of their bits gets its hold assertion, and the
# variables of functions called in clocked blocks, which reach no output, are
# dropped.
read_verilog -sv formal/csir_clock_gate_box.v rtl/csir_cov.v
read_verilog -formal formal/csir_cov_gate_env.sv
hierarchy -top csir_cov_gate_env
proc
flatten
memory_collect
memory_map
opt_clean
