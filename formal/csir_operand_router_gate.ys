read_slang --top csir_operand_router_gate_env formal/csir_clock_gate_box.v rtl/csir_operand_router.v formal/csir_operand_router_gate_env.sv
hierarchy -top csir_operand_router_gate_env
flatten
opt_clean
