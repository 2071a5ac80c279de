tests/unit/csir_rsqrt_tb.sv
rtl/csir_rsqrt.v
rtl/csir_rsqrt_seed.v
