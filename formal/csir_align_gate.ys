read_slang --top csir_align_gate_env formal/csir_clock_gate_box.v rtl/csir_align.v formal/csir_align_gate_env.sv
hierarchy -top csir_align_gate_env
flatten
opt_clean
