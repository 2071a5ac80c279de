read_verilog -sv formal/csir_clock_gate_box.v rtl/csir_subspace.v
read_verilog -formal formal/csir_subspace_gate_env.sv
hierarchy -top csir_subspace_gate_env
proc
# Yosys keeps loop indices and function variables of the clocked blocks as
# registers that nothing reads.
delete */w:k %ci1
