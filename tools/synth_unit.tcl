# Synthesis of one unit on its own, for the equivalence of two RTLs

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

foreach lib $::env(LIBS_SS) {
  read_liberty $lib
}

# Every register of the RTL stays, with its name and polarity, so that the
# check pairs the registers one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top $::env(SYNTH_SOURCES)
synthesize -effort low
write_netlist -flat $out/net.v
