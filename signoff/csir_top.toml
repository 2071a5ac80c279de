include = "signoff/csir_top.limits.toml"
design = "designs/csir_top.json"

# clk_reg is clk divided by two in the SoC's clock generator, rising with a
# rising edge of clk, so the two have a fixed phase and their paths are timed
# as synchronous (integration notes, "Clocks").
related_clocks = [["clk", "clk_reg"]]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# modes, each with its own constraints
[[mode]]
name = "func"
sdc = ["constraints/csir_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csir_top.shift.sdc"]

# In functional mode the test ports carry nothing and get 10 ps outside.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.01]
output_ns = [0.0, 0.01]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.0]

# Mutants. The mutant flow writes these units out through Yosys, which turns
# a write into an upper field of a register (samples[96*half +: 96] <= data)
# into an indexed part-select at a negative offset (data[$signed(-96*half) +:
# 192]). Verilator reads that offset as unsigned and cut to the source's index
# width, so the field lands in the wrong place and every hop run fails with no
# mutant on. They are simulated as written and draw no mutant; the planted
# faults of the slice's own configuration stand in for them.
[[mutants.keep]]
module = "csir_align"
reason = "the mutant flow writes its field loads (samples[96*samples_half[3] +: 96] and eight more) as part-selects at negative offsets, which Verilator reads as unsigned offsets (record samples 1 to 7 come out zero); make check-negative-select shows it on a small module"

[[mutants.keep]]
module = "csir_fit"
reason = "the mutant flow writes its field writes as part-selects at negative offsets, which Verilator reads as unsigned offsets; make check-negative-select shows it on a small module"

[[mutants.keep]]
module = "csir_cov"
reason = "the mutant flow writes its row gather as a part-select at a negative offset, which Verilator reads as an unsigned offset; make check-negative-select shows it on a small module"

[[mutants.keep]]
module = "csir_ref_update"
reason = "the mutant flow writes its coefficient and result field writes as part-selects at negative offsets, which Verilator reads as unsigned offsets; make check-negative-select shows it on a small module"

[[mutants.keep]]
module = "csir_user_state"
reason = "the mutant flow writes exponent[4*wr_user +: 4] and max_diag[16*wr_user +: 16] as part-selects at negative offsets, which Verilator reads as unsigned offsets; make check-negative-select shows it on a small module"

# The slice, hardened, by its abstract, its layout and one timing model a
# corner, each written from its ECO stage in a session of its own
[[macro]]
name = "csir_slice"
lef = "build/csir_slice/views/csir_slice.lef"
gds = "build/csir_slice/csir_slice.gds"
lib = { slow = "build/csir_slice/views/csir_slice_ss.lib", typical = "build/csir_slice/views/csir_slice_tt.lib", fast = "build/csir_slice/views/csir_slice_ff.lib" }

# layout
[files]
synth = "build/csir_top/synth/csir_top.v"
def = "build/csir_top/eco.def"
gds = "build/csir_top/csir_top.gds"

# The scan ports are declared in the RTL with their outputs tied low, and
# the chains are stitched after placement.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by place after global placement"

# Every AXI4-Lite response is OKAY, and the registers are whole 32-bit words,
# so the response ports are constant and the two lowest address bits select
# nothing.
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_bresp[1]", "s_axil_rresp[0]", "s_axil_rresp[1]"]
reason = "every response is OKAY, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "the registers are whole 32-bit words at word addresses, so the byte offset selects nothing"

# Each reset enters a synchronizer of its own on its clock. In test mode both
# synchronized resets are held inactive.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asynchronous at the pin, synchronized on clk for assertion and release"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
modes = ["func"]
reason = "register reset, asynchronous at the pin, synchronized on clk_reg and on clk for assertion and release"

# Supplies fed at the bump array of the integration notes. The two lines
# below are written by scripts/bump_sources.py build/csir_top/eco.def 667.44.
[power]
sources.VDD = [["M9", 24.20, 19.0], ["M9", 24.20, 25.0], ["M9", 24.20, 31.0], ["M9", 24.20, 69.0], ["M9", 24.20, 75.0], ["M9", 24.20, 81.0], ["M9", 24.20, 119.0], ["M9", 24.20, 125.0], ["M9", 24.20, 131.0], ["M9", 24.20, 169.0], ["M9", 24.20, 175.0], ["M9", 24.20, 181.0], ["M9", 24.20, 219.0], ["M9", 24.20, 225.0], ["M9", 24.20, 231.0], ["M9", 24.20, 269.0], ["M9", 24.20, 275.0], ["M9", 24.20, 281.0], ["M9", 24.20, 319.0], ["M9", 24.20, 325.0], ["M9", 24.20, 331.0], ["M9", 24.20, 369.0], ["M9", 24.20, 375.0], ["M9", 24.20, 381.0], ["M9", 24.20, 419.0], ["M9", 24.20, 425.0], ["M9", 24.20, 431.0], ["M9", 24.20, 469.0], ["M9", 24.20, 475.0], ["M9", 24.20, 481.0], ["M9", 24.20, 519.0], ["M9", 24.20, 525.0], ["M9", 24.20, 531.0], ["M9", 24.20, 569.0], ["M9", 24.20, 575.0], ["M9", 24.20, 581.0], ["M9", 24.20, 619.0], ["M9", 24.20, 625.0], ["M9", 24.20, 631.0], ["M9", 58.76, 19.0], ["M9", 58.76, 25.0], ["M9", 58.76, 31.0], ["M9", 58.76, 69.0], ["M9", 58.76, 75.0], ["M9", 58.76, 81.0], ["M9", 58.76, 119.0], ["M9", 58.76, 125.0], ["M9", 58.76, 131.0], ["M9", 58.76, 169.0], ["M9", 58.76, 175.0], ["M9", 58.76, 181.0], ["M9", 58.76, 219.0], ["M9", 58.76, 225.0], ["M9", 58.76, 231.0], ["M9", 58.76, 269.0], ["M9", 58.76, 275.0], ["M9", 58.76, 281.0], ["M9", 58.76, 319.0], ["M9", 58.76, 325.0], ["M9", 58.76, 331.0], ["M9", 58.76, 369.0], ["M9", 58.76, 375.0], ["M9", 58.76, 381.0], ["M9", 58.76, 419.0], ["M9", 58.76, 425.0], ["M9", 58.76, 431.0], ["M9", 58.76, 469.0], ["M9", 58.76, 475.0], ["M9", 58.76, 481.0], ["M9", 58.76, 519.0], ["M9", 58.76, 525.0], ["M9", 58.76, 531.0], ["M9", 58.76, 569.0], ["M9", 58.76, 575.0], ["M9", 58.76, 581.0], ["M9", 58.76, 619.0], ["M9", 58.76, 625.0], ["M9", 58.76, 631.0], ["M9", 93.32, 19.0], ["M9", 93.32, 25.0], ["M9", 93.32, 31.0], ["M9", 93.32, 69.0], ["M9", 93.32, 75.0], ["M9", 93.32, 81.0], ["M9", 93.32, 119.0], ["M9", 93.32, 125.0], ["M9", 93.32, 131.0], ["M9", 93.32, 169.0], ["M9", 93.32, 175.0], ["M9", 93.32, 181.0], ["M9", 93.32, 219.0], ["M9", 93.32, 225.0], ["M9", 93.32, 231.0], ["M9", 93.32, 269.0], ["M9", 93.32, 275.0], ["M9", 93.32, 281.0], ["M9", 93.32, 319.0], ["M9", 93.32, 325.0], ["M9", 93.32, 331.0], ["M9", 93.32, 369.0], ["M9", 93.32, 375.0], ["M9", 93.32, 381.0], ["M9", 93.32, 419.0], ["M9", 93.32, 425.0], ["M9", 93.32, 431.0], ["M9", 93.32, 469.0], ["M9", 93.32, 475.0], ["M9", 93.32, 481.0], ["M9", 93.32, 519.0], ["M9", 93.32, 525.0], ["M9", 93.32, 531.0], ["M9", 93.32, 569.0], ["M9", 93.32, 575.0], ["M9", 93.32, 581.0], ["M9", 93.32, 619.0], ["M9", 93.32, 625.0], ["M9", 93.32, 631.0], ["M9", 127.88, 19.0], ["M9", 127.88, 25.0], ["M9", 127.88, 31.0], ["M9", 127.88, 69.0], ["M9", 127.88, 75.0], ["M9", 127.88, 81.0], ["M9", 127.88, 119.0], ["M9", 127.88, 125.0], ["M9", 127.88, 131.0], ["M9", 127.88, 169.0], ["M9", 127.88, 175.0], ["M9", 127.88, 181.0], ["M9", 127.88, 219.0], ["M9", 127.88, 225.0], ["M9", 127.88, 231.0], ["M9", 127.88, 269.0], ["M9", 127.88, 275.0], ["M9", 127.88, 281.0], ["M9", 127.88, 319.0], ["M9", 127.88, 325.0], ["M9", 127.88, 331.0], ["M9", 127.88, 369.0], ["M9", 127.88, 375.0], ["M9", 127.88, 381.0], ["M9", 127.88, 419.0], ["M9", 127.88, 425.0], ["M9", 127.88, 431.0], ["M9", 127.88, 469.0], ["M9", 127.88, 475.0], ["M9", 127.88, 481.0], ["M9", 127.88, 519.0], ["M9", 127.88, 525.0], ["M9", 127.88, 531.0], ["M9", 127.88, 569.0], ["M9", 127.88, 575.0], ["M9", 127.88, 581.0], ["M9", 127.88, 619.0], ["M9", 127.88, 625.0], ["M9", 127.88, 631.0], ["M9", 162.44, 19.0], ["M9", 162.44, 25.0], ["M9", 162.44, 31.0], ["M9", 162.44, 69.0], ["M9", 162.44, 75.0], ["M9", 162.44, 81.0], ["M9", 162.44, 119.0], ["M9", 162.44, 125.0], ["M9", 162.44, 131.0], ["M9", 162.44, 169.0], ["M9", 162.44, 175.0], ["M9", 162.44, 181.0], ["M9", 162.44, 219.0], ["M9", 162.44, 225.0], ["M9", 162.44, 231.0], ["M9", 162.44, 269.0], ["M9", 162.44, 275.0], ["M9", 162.44, 281.0], ["M9", 162.44, 319.0], ["M9", 162.44, 325.0], ["M9", 162.44, 331.0], ["M9", 162.44, 369.0], ["M9", 162.44, 375.0], ["M9", 162.44, 381.0], ["M9", 162.44, 419.0], ["M9", 162.44, 425.0], ["M9", 162.44, 431.0], ["M9", 162.44, 469.0], ["M9", 162.44, 475.0], ["M9", 162.44, 481.0], ["M9", 162.44, 519.0], ["M9", 162.44, 525.0], ["M9", 162.44, 531.0], ["M9", 162.44, 569.0], ["M9", 162.44, 575.0], ["M9", 162.44, 581.0], ["M9", 162.44, 619.0], ["M9", 162.44, 625.0], ["M9", 162.44, 631.0], ["M9", 197.00, 19.0], ["M9", 197.00, 25.0], ["M9", 197.00, 31.0], ["M9", 197.00, 69.0], ["M9", 197.00, 75.0], ["M9", 197.00, 81.0], ["M9", 197.00, 119.0], ["M9", 197.00, 125.0], ["M9", 197.00, 131.0], ["M9", 197.00, 169.0], ["M9", 197.00, 175.0], ["M9", 197.00, 181.0], ["M9", 197.00, 219.0], ["M9", 197.00, 225.0], ["M9", 197.00, 231.0], ["M9", 197.00, 269.0], ["M9", 197.00, 275.0], ["M9", 197.00, 281.0], ["M9", 197.00, 319.0], ["M9", 197.00, 325.0], ["M9", 197.00, 331.0], ["M9", 197.00, 369.0], ["M9", 197.00, 375.0], ["M9", 197.00, 381.0], ["M9", 197.00, 419.0], ["M9", 197.00, 425.0], ["M9", 197.00, 431.0], ["M9", 197.00, 469.0], ["M9", 197.00, 475.0], ["M9", 197.00, 481.0], ["M9", 197.00, 519.0], ["M9", 197.00, 525.0], ["M9", 197.00, 531.0], ["M9", 197.00, 569.0], ["M9", 197.00, 575.0], ["M9", 197.00, 581.0], ["M9", 197.00, 619.0], ["M9", 197.00, 625.0], ["M9", 197.00, 631.0], ["M9", 231.56, 19.0], ["M9", 231.56, 25.0], ["M9", 231.56, 31.0], ["M9", 231.56, 69.0], ["M9", 231.56, 75.0], ["M9", 231.56, 81.0], ["M9", 231.56, 119.0], ["M9", 231.56, 125.0], ["M9", 231.56, 131.0], ["M9", 231.56, 169.0], ["M9", 231.56, 175.0], ["M9", 231.56, 181.0], ["M9", 231.56, 219.0], ["M9", 231.56, 225.0], ["M9", 231.56, 231.0], ["M9", 231.56, 269.0], ["M9", 231.56, 275.0], ["M9", 231.56, 281.0], ["M9", 231.56, 319.0], ["M9", 231.56, 325.0], ["M9", 231.56, 331.0], ["M9", 231.56, 369.0], ["M9", 231.56, 375.0], ["M9", 231.56, 381.0], ["M9", 231.56, 419.0], ["M9", 231.56, 425.0], ["M9", 231.56, 431.0], ["M9", 231.56, 469.0], ["M9", 231.56, 475.0], ["M9", 231.56, 481.0], ["M9", 231.56, 519.0], ["M9", 231.56, 525.0], ["M9", 231.56, 531.0], ["M9", 231.56, 569.0], ["M9", 231.56, 575.0], ["M9", 231.56, 581.0], ["M9", 231.56, 619.0], ["M9", 231.56, 625.0], ["M9", 231.56, 631.0], ["M9", 266.12, 19.0], ["M9", 266.12, 25.0], ["M9", 266.12, 31.0], ["M9", 266.12, 69.0], ["M9", 266.12, 75.0], ["M9", 266.12, 81.0], ["M9", 266.12, 119.0], ["M9", 266.12, 125.0], ["M9", 266.12, 131.0], ["M9", 266.12, 169.0], ["M9", 266.12, 175.0], ["M9", 266.12, 181.0], ["M9", 266.12, 219.0], ["M9", 266.12, 225.0], ["M9", 266.12, 231.0], ["M9", 266.12, 269.0], ["M9", 266.12, 275.0], ["M9", 266.12, 281.0], ["M9", 266.12, 319.0], ["M9", 266.12, 325.0], ["M9", 266.12, 331.0], ["M9", 266.12, 369.0], ["M9", 266.12, 375.0], ["M9", 266.12, 381.0], ["M9", 266.12, 419.0], ["M9", 266.12, 425.0], ["M9", 266.12, 431.0], ["M9", 266.12, 469.0], ["M9", 266.12, 475.0], ["M9", 266.12, 481.0], ["M9", 266.12, 519.0], ["M9", 266.12, 525.0], ["M9", 266.12, 531.0], ["M9", 266.12, 569.0], ["M9", 266.12, 575.0], ["M9", 266.12, 581.0], ["M9", 266.12, 619.0], ["M9", 266.12, 625.0], ["M9", 266.12, 631.0], ["M9", 300.68, 19.0], ["M9", 300.68, 25.0], ["M9", 300.68, 31.0], ["M9", 300.68, 69.0], ["M9", 300.68, 75.0], ["M9", 300.68, 81.0], ["M9", 300.68, 119.0], ["M9", 300.68, 125.0], ["M9", 300.68, 131.0], ["M9", 300.68, 169.0], ["M9", 300.68, 175.0], ["M9", 300.68, 181.0], ["M9", 300.68, 219.0], ["M9", 300.68, 225.0], ["M9", 300.68, 231.0], ["M9", 300.68, 269.0], ["M9", 300.68, 275.0], ["M9", 300.68, 281.0], ["M9", 300.68, 319.0], ["M9", 300.68, 325.0], ["M9", 300.68, 331.0], ["M9", 300.68, 369.0], ["M9", 300.68, 375.0], ["M9", 300.68, 381.0], ["M9", 300.68, 419.0], ["M9", 300.68, 425.0], ["M9", 300.68, 431.0], ["M9", 300.68, 469.0], ["M9", 300.68, 475.0], ["M9", 300.68, 481.0], ["M9", 300.68, 519.0], ["M9", 300.68, 525.0], ["M9", 300.68, 531.0], ["M9", 300.68, 569.0], ["M9", 300.68, 575.0], ["M9", 300.68, 581.0], ["M9", 300.68, 619.0], ["M9", 300.68, 625.0], ["M9", 300.68, 631.0], ["M9", 335.24, 19.0], ["M9", 335.24, 25.0], ["M9", 335.24, 31.0], ["M9", 335.24, 69.0], ["M9", 335.24, 75.0], ["M9", 335.24, 81.0], ["M9", 335.24, 119.0], ["M9", 335.24, 125.0], ["M9", 335.24, 131.0], ["M9", 335.24, 169.0], ["M9", 335.24, 175.0], ["M9", 335.24, 181.0], ["M9", 335.24, 219.0], ["M9", 335.24, 225.0], ["M9", 335.24, 231.0], ["M9", 335.24, 269.0], ["M9", 335.24, 275.0], ["M9", 335.24, 281.0], ["M9", 335.24, 319.0], ["M9", 335.24, 325.0], ["M9", 335.24, 331.0], ["M9", 335.24, 369.0], ["M9", 335.24, 375.0], ["M9", 335.24, 381.0], ["M9", 335.24, 419.0], ["M9", 335.24, 425.0], ["M9", 335.24, 431.0], ["M9", 335.24, 469.0], ["M9", 335.24, 475.0], ["M9", 335.24, 481.0], ["M9", 335.24, 519.0], ["M9", 335.24, 525.0], ["M9", 335.24, 531.0], ["M9", 335.24, 569.0], ["M9", 335.24, 575.0], ["M9", 335.24, 581.0], ["M9", 335.24, 619.0], ["M9", 335.24, 625.0], ["M9", 335.24, 631.0]]
sources.VSS = [["M9", 4.32, 44.0], ["M9", 4.32, 50.0], ["M9", 4.32, 56.0], ["M9", 4.32, 94.0], ["M9", 4.32, 100.0], ["M9", 4.32, 106.0], ["M9", 4.32, 144.0], ["M9", 4.32, 150.0], ["M9", 4.32, 156.0], ["M9", 4.32, 194.0], ["M9", 4.32, 200.0], ["M9", 4.32, 206.0], ["M9", 4.32, 244.0], ["M9", 4.32, 250.0], ["M9", 4.32, 256.0], ["M9", 4.32, 294.0], ["M9", 4.32, 300.0], ["M9", 4.32, 306.0], ["M9", 4.32, 344.0], ["M9", 4.32, 350.0], ["M9", 4.32, 356.0], ["M9", 4.32, 394.0], ["M9", 4.32, 400.0], ["M9", 4.32, 406.0], ["M9", 4.32, 444.0], ["M9", 4.32, 450.0], ["M9", 4.32, 456.0], ["M9", 4.32, 494.0], ["M9", 4.32, 500.0], ["M9", 4.32, 506.0], ["M9", 4.32, 544.0], ["M9", 4.32, 550.0], ["M9", 4.32, 556.0], ["M9", 4.32, 594.0], ["M9", 4.32, 600.0], ["M9", 4.32, 606.0], ["M9", 4.32, 644.0], ["M9", 4.32, 650.0], ["M9", 4.32, 656.0], ["M9", 38.88, 44.0], ["M9", 38.88, 50.0], ["M9", 38.88, 56.0], ["M9", 38.88, 94.0], ["M9", 38.88, 100.0], ["M9", 38.88, 106.0], ["M9", 38.88, 144.0], ["M9", 38.88, 150.0], ["M9", 38.88, 156.0], ["M9", 38.88, 194.0], ["M9", 38.88, 200.0], ["M9", 38.88, 206.0], ["M9", 38.88, 244.0], ["M9", 38.88, 250.0], ["M9", 38.88, 256.0], ["M9", 38.88, 294.0], ["M9", 38.88, 300.0], ["M9", 38.88, 306.0], ["M9", 38.88, 344.0], ["M9", 38.88, 350.0], ["M9", 38.88, 356.0], ["M9", 38.88, 394.0], ["M9", 38.88, 400.0], ["M9", 38.88, 406.0], ["M9", 38.88, 444.0], ["M9", 38.88, 450.0], ["M9", 38.88, 456.0], ["M9", 38.88, 494.0], ["M9", 38.88, 500.0], ["M9", 38.88, 506.0], ["M9", 38.88, 544.0], ["M9", 38.88, 550.0], ["M9", 38.88, 556.0], ["M9", 38.88, 594.0], ["M9", 38.88, 600.0], ["M9", 38.88, 606.0], ["M9", 38.88, 644.0], ["M9", 38.88, 650.0], ["M9", 38.88, 656.0], ["M9", 73.44, 44.0], ["M9", 73.44, 50.0], ["M9", 73.44, 56.0], ["M9", 73.44, 94.0], ["M9", 73.44, 100.0], ["M9", 73.44, 106.0], ["M9", 73.44, 144.0], ["M9", 73.44, 150.0], ["M9", 73.44, 156.0], ["M9", 73.44, 194.0], ["M9", 73.44, 200.0], ["M9", 73.44, 206.0], ["M9", 73.44, 244.0], ["M9", 73.44, 250.0], ["M9", 73.44, 256.0], ["M9", 73.44, 294.0], ["M9", 73.44, 300.0], ["M9", 73.44, 306.0], ["M9", 73.44, 344.0], ["M9", 73.44, 350.0], ["M9", 73.44, 356.0], ["M9", 73.44, 394.0], ["M9", 73.44, 400.0], ["M9", 73.44, 406.0], ["M9", 73.44, 444.0], ["M9", 73.44, 450.0], ["M9", 73.44, 456.0], ["M9", 73.44, 494.0], ["M9", 73.44, 500.0], ["M9", 73.44, 506.0], ["M9", 73.44, 544.0], ["M9", 73.44, 550.0], ["M9", 73.44, 556.0], ["M9", 73.44, 594.0], ["M9", 73.44, 600.0], ["M9", 73.44, 606.0], ["M9", 73.44, 644.0], ["M9", 73.44, 650.0], ["M9", 73.44, 656.0], ["M9", 108.00, 44.0], ["M9", 108.00, 50.0], ["M9", 108.00, 56.0], ["M9", 108.00, 94.0], ["M9", 108.00, 100.0], ["M9", 108.00, 106.0], ["M9", 108.00, 144.0], ["M9", 108.00, 150.0], ["M9", 108.00, 156.0], ["M9", 108.00, 194.0], ["M9", 108.00, 200.0], ["M9", 108.00, 206.0], ["M9", 108.00, 244.0], ["M9", 108.00, 250.0], ["M9", 108.00, 256.0], ["M9", 108.00, 294.0], ["M9", 108.00, 300.0], ["M9", 108.00, 306.0], ["M9", 108.00, 344.0], ["M9", 108.00, 350.0], ["M9", 108.00, 356.0], ["M9", 108.00, 394.0], ["M9", 108.00, 400.0], ["M9", 108.00, 406.0], ["M9", 108.00, 444.0], ["M9", 108.00, 450.0], ["M9", 108.00, 456.0], ["M9", 108.00, 494.0], ["M9", 108.00, 500.0], ["M9", 108.00, 506.0], ["M9", 108.00, 544.0], ["M9", 108.00, 550.0], ["M9", 108.00, 556.0], ["M9", 108.00, 594.0], ["M9", 108.00, 600.0], ["M9", 108.00, 606.0], ["M9", 108.00, 644.0], ["M9", 108.00, 650.0], ["M9", 108.00, 656.0], ["M9", 142.56, 44.0], ["M9", 142.56, 50.0], ["M9", 142.56, 56.0], ["M9", 142.56, 94.0], ["M9", 142.56, 100.0], ["M9", 142.56, 106.0], ["M9", 142.56, 144.0], ["M9", 142.56, 150.0], ["M9", 142.56, 156.0], ["M9", 142.56, 194.0], ["M9", 142.56, 200.0], ["M9", 142.56, 206.0], ["M9", 142.56, 244.0], ["M9", 142.56, 250.0], ["M9", 142.56, 256.0], ["M9", 142.56, 294.0], ["M9", 142.56, 300.0], ["M9", 142.56, 306.0], ["M9", 142.56, 344.0], ["M9", 142.56, 350.0], ["M9", 142.56, 356.0], ["M9", 142.56, 394.0], ["M9", 142.56, 400.0], ["M9", 142.56, 406.0], ["M9", 142.56, 444.0], ["M9", 142.56, 450.0], ["M9", 142.56, 456.0], ["M9", 142.56, 494.0], ["M9", 142.56, 500.0], ["M9", 142.56, 506.0], ["M9", 142.56, 544.0], ["M9", 142.56, 550.0], ["M9", 142.56, 556.0], ["M9", 142.56, 594.0], ["M9", 142.56, 600.0], ["M9", 142.56, 606.0], ["M9", 142.56, 644.0], ["M9", 142.56, 650.0], ["M9", 142.56, 656.0], ["M9", 177.12, 44.0], ["M9", 177.12, 50.0], ["M9", 177.12, 56.0], ["M9", 177.12, 94.0], ["M9", 177.12, 100.0], ["M9", 177.12, 106.0], ["M9", 177.12, 144.0], ["M9", 177.12, 150.0], ["M9", 177.12, 156.0], ["M9", 177.12, 194.0], ["M9", 177.12, 200.0], ["M9", 177.12, 206.0], ["M9", 177.12, 244.0], ["M9", 177.12, 250.0], ["M9", 177.12, 256.0], ["M9", 177.12, 294.0], ["M9", 177.12, 300.0], ["M9", 177.12, 306.0], ["M9", 177.12, 344.0], ["M9", 177.12, 350.0], ["M9", 177.12, 356.0], ["M9", 177.12, 394.0], ["M9", 177.12, 400.0], ["M9", 177.12, 406.0], ["M9", 177.12, 444.0], ["M9", 177.12, 450.0], ["M9", 177.12, 456.0], ["M9", 177.12, 494.0], ["M9", 177.12, 500.0], ["M9", 177.12, 506.0], ["M9", 177.12, 544.0], ["M9", 177.12, 550.0], ["M9", 177.12, 556.0], ["M9", 177.12, 594.0], ["M9", 177.12, 600.0], ["M9", 177.12, 606.0], ["M9", 177.12, 644.0], ["M9", 177.12, 650.0], ["M9", 177.12, 656.0], ["M9", 211.68, 44.0], ["M9", 211.68, 50.0], ["M9", 211.68, 56.0], ["M9", 211.68, 94.0], ["M9", 211.68, 100.0], ["M9", 211.68, 106.0], ["M9", 211.68, 144.0], ["M9", 211.68, 150.0], ["M9", 211.68, 156.0], ["M9", 211.68, 194.0], ["M9", 211.68, 200.0], ["M9", 211.68, 206.0], ["M9", 211.68, 244.0], ["M9", 211.68, 250.0], ["M9", 211.68, 256.0], ["M9", 211.68, 294.0], ["M9", 211.68, 300.0], ["M9", 211.68, 306.0], ["M9", 211.68, 344.0], ["M9", 211.68, 350.0], ["M9", 211.68, 356.0], ["M9", 211.68, 394.0], ["M9", 211.68, 400.0], ["M9", 211.68, 406.0], ["M9", 211.68, 444.0], ["M9", 211.68, 450.0], ["M9", 211.68, 456.0], ["M9", 211.68, 494.0], ["M9", 211.68, 500.0], ["M9", 211.68, 506.0], ["M9", 211.68, 544.0], ["M9", 211.68, 550.0], ["M9", 211.68, 556.0], ["M9", 211.68, 594.0], ["M9", 211.68, 600.0], ["M9", 211.68, 606.0], ["M9", 211.68, 644.0], ["M9", 211.68, 650.0], ["M9", 211.68, 656.0], ["M9", 246.24, 44.0], ["M9", 246.24, 50.0], ["M9", 246.24, 56.0], ["M9", 246.24, 94.0], ["M9", 246.24, 100.0], ["M9", 246.24, 106.0], ["M9", 246.24, 144.0], ["M9", 246.24, 150.0], ["M9", 246.24, 156.0], ["M9", 246.24, 194.0], ["M9", 246.24, 200.0], ["M9", 246.24, 206.0], ["M9", 246.24, 244.0], ["M9", 246.24, 250.0], ["M9", 246.24, 256.0], ["M9", 246.24, 294.0], ["M9", 246.24, 300.0], ["M9", 246.24, 306.0], ["M9", 246.24, 344.0], ["M9", 246.24, 350.0], ["M9", 246.24, 356.0], ["M9", 246.24, 394.0], ["M9", 246.24, 400.0], ["M9", 246.24, 406.0], ["M9", 246.24, 444.0], ["M9", 246.24, 450.0], ["M9", 246.24, 456.0], ["M9", 246.24, 494.0], ["M9", 246.24, 500.0], ["M9", 246.24, 506.0], ["M9", 246.24, 544.0], ["M9", 246.24, 550.0], ["M9", 246.24, 556.0], ["M9", 246.24, 594.0], ["M9", 246.24, 600.0], ["M9", 246.24, 606.0], ["M9", 246.24, 644.0], ["M9", 246.24, 650.0], ["M9", 246.24, 656.0], ["M9", 280.80, 44.0], ["M9", 280.80, 50.0], ["M9", 280.80, 56.0], ["M9", 280.80, 94.0], ["M9", 280.80, 100.0], ["M9", 280.80, 106.0], ["M9", 280.80, 144.0], ["M9", 280.80, 150.0], ["M9", 280.80, 156.0], ["M9", 280.80, 194.0], ["M9", 280.80, 200.0], ["M9", 280.80, 206.0], ["M9", 280.80, 244.0], ["M9", 280.80, 250.0], ["M9", 280.80, 256.0], ["M9", 280.80, 294.0], ["M9", 280.80, 300.0], ["M9", 280.80, 306.0], ["M9", 280.80, 344.0], ["M9", 280.80, 350.0], ["M9", 280.80, 356.0], ["M9", 280.80, 394.0], ["M9", 280.80, 400.0], ["M9", 280.80, 406.0], ["M9", 280.80, 444.0], ["M9", 280.80, 450.0], ["M9", 280.80, 456.0], ["M9", 280.80, 494.0], ["M9", 280.80, 500.0], ["M9", 280.80, 506.0], ["M9", 280.80, 544.0], ["M9", 280.80, 550.0], ["M9", 280.80, 556.0], ["M9", 280.80, 594.0], ["M9", 280.80, 600.0], ["M9", 280.80, 606.0], ["M9", 280.80, 644.0], ["M9", 280.80, 650.0], ["M9", 280.80, 656.0], ["M9", 315.36, 44.0], ["M9", 315.36, 50.0], ["M9", 315.36, 56.0], ["M9", 315.36, 94.0], ["M9", 315.36, 100.0], ["M9", 315.36, 106.0], ["M9", 315.36, 144.0], ["M9", 315.36, 150.0], ["M9", 315.36, 156.0], ["M9", 315.36, 194.0], ["M9", 315.36, 200.0], ["M9", 315.36, 206.0], ["M9", 315.36, 244.0], ["M9", 315.36, 250.0], ["M9", 315.36, 256.0], ["M9", 315.36, 294.0], ["M9", 315.36, 300.0], ["M9", 315.36, 306.0], ["M9", 315.36, 344.0], ["M9", 315.36, 350.0], ["M9", 315.36, 356.0], ["M9", 315.36, 394.0], ["M9", 315.36, 400.0], ["M9", 315.36, 406.0], ["M9", 315.36, 444.0], ["M9", 315.36, 450.0], ["M9", 315.36, 456.0], ["M9", 315.36, 494.0], ["M9", 315.36, 500.0], ["M9", 315.36, 506.0], ["M9", 315.36, 544.0], ["M9", 315.36, 550.0], ["M9", 315.36, 556.0], ["M9", 315.36, 594.0], ["M9", 315.36, 600.0], ["M9", 315.36, 606.0], ["M9", 315.36, 644.0], ["M9", 315.36, 650.0], ["M9", 315.36, 656.0]]
