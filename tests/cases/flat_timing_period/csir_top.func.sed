# clk at 940 ps in place of 952 ps, 12 ps less, which is just more than the
# flat setup slack at SS; clk_reg stays at twice its period
s/^create_clock -name clk -period 952 /create_clock -name clk -period 940 /
s/^create_clock -name clk_reg -period 1904 -waveform {0 952} /create_clock -name clk_reg -period 1880 -waveform {0 940} /
