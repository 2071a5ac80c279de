set "::so::activity(clk)" {1.0e+09 0.5}
set "::so::activity(enable)" {1.0e+07 0.25}
set "::so::activity(u_unit.u_gate.u_icg.ENA)" {1.0e+07 0.25}
set "::so::activity(u_store.u_ram.clk)" {1.0e+09 0.5}
set "::so::activity(u_store.u_ram.ce_in)" {1.0e+07 0.25}
set "::so::activity(u_store.u_ram.we_in)" {2.0e+06 0.05}
