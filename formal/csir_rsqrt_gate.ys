read_verilog -sv formal/csir_clock_gate_box.v rtl/csir_rsqrt.v rtl/csir_rsqrt_seed.v
read_verilog -formal formal/csir_rsqrt_gate_env.sv
hierarchy -top csir_rsqrt_gate_env
proc
# Yosys keeps loop indices and function variables of the clocked blocks as
# registers that nothing reads.
delete csir_rsqrt/w:stage %ci1
delete csir_rsqrt/w:half_msb$func$* %ci1
