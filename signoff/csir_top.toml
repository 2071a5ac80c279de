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

# Mutants. The Verilog that the mutant flow writes for these slice units
# holds indexed part-selects at negative offsets (a write into an upper field
# of a register, such as the second half of the align engine's hop samples),
# and Verilator reads those wrong, so every hop run fails with no mutant on.
# They are simulated as written and draw no mutant.
[[mutants.keep]]
module = "csir_align"
reason = "its netlist form has part-selects at negative offsets, which Verilator reads wrong (record samples 1 to 7 come out zero)"

[[mutants.keep]]
module = "csir_fit"
reason = "its netlist form has part-selects at negative offsets, which Verilator reads wrong"

[[mutants.keep]]
module = "csir_cov"
reason = "its netlist form has a part-select at a negative offset, which Verilator reads wrong"

[[mutants.keep]]
module = "csir_ref_update"
reason = "its netlist form has part-selects at negative offsets, which Verilator reads wrong"

[[mutants.keep]]
module = "csir_user_state"
reason = "its netlist form has part-selects at negative offsets, which Verilator reads wrong"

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

# Supplies fed at the bump array of the integration notes. The two lines
# below are written by scripts/bump_sources.py build/csir_top/eco.def 653.4.
[power]
sources.VDD = [["M9", 24.20, 19.0], ["M9", 24.20, 25.0], ["M9", 24.20, 31.0], ["M9", 24.20, 69.0], ["M9", 24.20, 75.0], ["M9", 24.20, 81.0], ["M9", 24.20, 119.0], ["M9", 24.20, 125.0], ["M9", 24.20, 131.0], ["M9", 24.20, 169.0], ["M9", 24.20, 175.0], ["M9", 24.20, 181.0], ["M9", 24.20, 219.0], ["M9", 24.20, 225.0], ["M9", 24.20, 231.0], ["M9", 24.20, 269.0], ["M9", 24.20, 275.0], ["M9", 24.20, 281.0], ["M9", 24.20, 319.0], ["M9", 24.20, 325.0], ["M9", 24.20, 331.0], ["M9", 24.20, 369.0], ["M9", 24.20, 375.0], ["M9", 24.20, 381.0], ["M9", 24.20, 419.0], ["M9", 24.20, 425.0], ["M9", 24.20, 431.0], ["M9", 24.20, 469.0], ["M9", 24.20, 475.0], ["M9", 24.20, 481.0], ["M9", 24.20, 519.0], ["M9", 24.20, 525.0], ["M9", 24.20, 531.0], ["M9", 24.20, 569.0], ["M9", 24.20, 575.0], ["M9", 24.20, 581.0], ["M9", 24.20, 619.0], ["M9", 24.20, 625.0], ["M9", 24.20, 631.0], ["M9", 76.04, 19.0], ["M9", 76.04, 25.0], ["M9", 76.04, 31.0], ["M9", 76.04, 69.0], ["M9", 76.04, 75.0], ["M9", 76.04, 81.0], ["M9", 76.04, 119.0], ["M9", 76.04, 125.0], ["M9", 76.04, 131.0], ["M9", 76.04, 169.0], ["M9", 76.04, 175.0], ["M9", 76.04, 181.0], ["M9", 76.04, 219.0], ["M9", 76.04, 225.0], ["M9", 76.04, 231.0], ["M9", 76.04, 269.0], ["M9", 76.04, 275.0], ["M9", 76.04, 281.0], ["M9", 76.04, 319.0], ["M9", 76.04, 325.0], ["M9", 76.04, 331.0], ["M9", 76.04, 369.0], ["M9", 76.04, 375.0], ["M9", 76.04, 381.0], ["M9", 76.04, 419.0], ["M9", 76.04, 425.0], ["M9", 76.04, 431.0], ["M9", 76.04, 469.0], ["M9", 76.04, 475.0], ["M9", 76.04, 481.0], ["M9", 76.04, 519.0], ["M9", 76.04, 525.0], ["M9", 76.04, 531.0], ["M9", 76.04, 569.0], ["M9", 76.04, 575.0], ["M9", 76.04, 581.0], ["M9", 76.04, 619.0], ["M9", 76.04, 625.0], ["M9", 76.04, 631.0], ["M9", 127.88, 19.0], ["M9", 127.88, 25.0], ["M9", 127.88, 31.0], ["M9", 127.88, 69.0], ["M9", 127.88, 75.0], ["M9", 127.88, 81.0], ["M9", 127.88, 119.0], ["M9", 127.88, 125.0], ["M9", 127.88, 131.0], ["M9", 127.88, 169.0], ["M9", 127.88, 175.0], ["M9", 127.88, 181.0], ["M9", 127.88, 219.0], ["M9", 127.88, 225.0], ["M9", 127.88, 231.0], ["M9", 127.88, 269.0], ["M9", 127.88, 275.0], ["M9", 127.88, 281.0], ["M9", 127.88, 319.0], ["M9", 127.88, 325.0], ["M9", 127.88, 331.0], ["M9", 127.88, 369.0], ["M9", 127.88, 375.0], ["M9", 127.88, 381.0], ["M9", 127.88, 419.0], ["M9", 127.88, 425.0], ["M9", 127.88, 431.0], ["M9", 127.88, 469.0], ["M9", 127.88, 475.0], ["M9", 127.88, 481.0], ["M9", 127.88, 519.0], ["M9", 127.88, 525.0], ["M9", 127.88, 531.0], ["M9", 127.88, 569.0], ["M9", 127.88, 575.0], ["M9", 127.88, 581.0], ["M9", 127.88, 619.0], ["M9", 127.88, 625.0], ["M9", 127.88, 631.0], ["M9", 179.72, 19.0], ["M9", 179.72, 25.0], ["M9", 179.72, 31.0], ["M9", 179.72, 69.0], ["M9", 179.72, 75.0], ["M9", 179.72, 81.0], ["M9", 179.72, 119.0], ["M9", 179.72, 125.0], ["M9", 179.72, 131.0], ["M9", 179.72, 169.0], ["M9", 179.72, 175.0], ["M9", 179.72, 181.0], ["M9", 179.72, 219.0], ["M9", 179.72, 225.0], ["M9", 179.72, 231.0], ["M9", 179.72, 269.0], ["M9", 179.72, 275.0], ["M9", 179.72, 281.0], ["M9", 179.72, 319.0], ["M9", 179.72, 325.0], ["M9", 179.72, 331.0], ["M9", 179.72, 369.0], ["M9", 179.72, 375.0], ["M9", 179.72, 381.0], ["M9", 179.72, 419.0], ["M9", 179.72, 425.0], ["M9", 179.72, 431.0], ["M9", 179.72, 469.0], ["M9", 179.72, 475.0], ["M9", 179.72, 481.0], ["M9", 179.72, 519.0], ["M9", 179.72, 525.0], ["M9", 179.72, 531.0], ["M9", 179.72, 569.0], ["M9", 179.72, 575.0], ["M9", 179.72, 581.0], ["M9", 179.72, 619.0], ["M9", 179.72, 625.0], ["M9", 179.72, 631.0], ["M9", 231.56, 19.0], ["M9", 231.56, 25.0], ["M9", 231.56, 31.0], ["M9", 231.56, 69.0], ["M9", 231.56, 75.0], ["M9", 231.56, 81.0], ["M9", 231.56, 119.0], ["M9", 231.56, 125.0], ["M9", 231.56, 131.0], ["M9", 231.56, 169.0], ["M9", 231.56, 175.0], ["M9", 231.56, 181.0], ["M9", 231.56, 219.0], ["M9", 231.56, 225.0], ["M9", 231.56, 231.0], ["M9", 231.56, 269.0], ["M9", 231.56, 275.0], ["M9", 231.56, 281.0], ["M9", 231.56, 319.0], ["M9", 231.56, 325.0], ["M9", 231.56, 331.0], ["M9", 231.56, 369.0], ["M9", 231.56, 375.0], ["M9", 231.56, 381.0], ["M9", 231.56, 419.0], ["M9", 231.56, 425.0], ["M9", 231.56, 431.0], ["M9", 231.56, 469.0], ["M9", 231.56, 475.0], ["M9", 231.56, 481.0], ["M9", 231.56, 519.0], ["M9", 231.56, 525.0], ["M9", 231.56, 531.0], ["M9", 231.56, 569.0], ["M9", 231.56, 575.0], ["M9", 231.56, 581.0], ["M9", 231.56, 619.0], ["M9", 231.56, 625.0], ["M9", 231.56, 631.0], ["M9", 283.40, 19.0], ["M9", 283.40, 25.0], ["M9", 283.40, 31.0], ["M9", 283.40, 69.0], ["M9", 283.40, 75.0], ["M9", 283.40, 81.0], ["M9", 283.40, 119.0], ["M9", 283.40, 125.0], ["M9", 283.40, 131.0], ["M9", 283.40, 169.0], ["M9", 283.40, 175.0], ["M9", 283.40, 181.0], ["M9", 283.40, 219.0], ["M9", 283.40, 225.0], ["M9", 283.40, 231.0], ["M9", 283.40, 269.0], ["M9", 283.40, 275.0], ["M9", 283.40, 281.0], ["M9", 283.40, 319.0], ["M9", 283.40, 325.0], ["M9", 283.40, 331.0], ["M9", 283.40, 369.0], ["M9", 283.40, 375.0], ["M9", 283.40, 381.0], ["M9", 283.40, 419.0], ["M9", 283.40, 425.0], ["M9", 283.40, 431.0], ["M9", 283.40, 469.0], ["M9", 283.40, 475.0], ["M9", 283.40, 481.0], ["M9", 283.40, 519.0], ["M9", 283.40, 525.0], ["M9", 283.40, 531.0], ["M9", 283.40, 569.0], ["M9", 283.40, 575.0], ["M9", 283.40, 581.0], ["M9", 283.40, 619.0], ["M9", 283.40, 625.0], ["M9", 283.40, 631.0], ["M9", 335.24, 19.0], ["M9", 335.24, 25.0], ["M9", 335.24, 31.0], ["M9", 335.24, 69.0], ["M9", 335.24, 75.0], ["M9", 335.24, 81.0], ["M9", 335.24, 119.0], ["M9", 335.24, 125.0], ["M9", 335.24, 131.0], ["M9", 335.24, 169.0], ["M9", 335.24, 175.0], ["M9", 335.24, 181.0], ["M9", 335.24, 219.0], ["M9", 335.24, 225.0], ["M9", 335.24, 231.0], ["M9", 335.24, 269.0], ["M9", 335.24, 275.0], ["M9", 335.24, 281.0], ["M9", 335.24, 319.0], ["M9", 335.24, 325.0], ["M9", 335.24, 331.0], ["M9", 335.24, 369.0], ["M9", 335.24, 375.0], ["M9", 335.24, 381.0], ["M9", 335.24, 419.0], ["M9", 335.24, 425.0], ["M9", 335.24, 431.0], ["M9", 335.24, 469.0], ["M9", 335.24, 475.0], ["M9", 335.24, 481.0], ["M9", 335.24, 519.0], ["M9", 335.24, 525.0], ["M9", 335.24, 531.0], ["M9", 335.24, 569.0], ["M9", 335.24, 575.0], ["M9", 335.24, 581.0], ["M9", 335.24, 619.0], ["M9", 335.24, 625.0], ["M9", 335.24, 631.0]]
sources.VSS = [["M9", 38.88, 44.0], ["M9", 38.88, 50.0], ["M9", 38.88, 56.0], ["M9", 38.88, 94.0], ["M9", 38.88, 100.0], ["M9", 38.88, 106.0], ["M9", 38.88, 144.0], ["M9", 38.88, 150.0], ["M9", 38.88, 156.0], ["M9", 38.88, 194.0], ["M9", 38.88, 200.0], ["M9", 38.88, 206.0], ["M9", 38.88, 244.0], ["M9", 38.88, 250.0], ["M9", 38.88, 256.0], ["M9", 38.88, 294.0], ["M9", 38.88, 300.0], ["M9", 38.88, 306.0], ["M9", 38.88, 344.0], ["M9", 38.88, 350.0], ["M9", 38.88, 356.0], ["M9", 38.88, 394.0], ["M9", 38.88, 400.0], ["M9", 38.88, 406.0], ["M9", 38.88, 444.0], ["M9", 38.88, 450.0], ["M9", 38.88, 456.0], ["M9", 38.88, 494.0], ["M9", 38.88, 500.0], ["M9", 38.88, 506.0], ["M9", 38.88, 544.0], ["M9", 38.88, 550.0], ["M9", 38.88, 556.0], ["M9", 38.88, 594.0], ["M9", 38.88, 600.0], ["M9", 38.88, 606.0], ["M9", 90.72, 44.0], ["M9", 90.72, 50.0], ["M9", 90.72, 56.0], ["M9", 90.72, 94.0], ["M9", 90.72, 100.0], ["M9", 90.72, 106.0], ["M9", 90.72, 144.0], ["M9", 90.72, 150.0], ["M9", 90.72, 156.0], ["M9", 90.72, 194.0], ["M9", 90.72, 200.0], ["M9", 90.72, 206.0], ["M9", 90.72, 244.0], ["M9", 90.72, 250.0], ["M9", 90.72, 256.0], ["M9", 90.72, 294.0], ["M9", 90.72, 300.0], ["M9", 90.72, 306.0], ["M9", 90.72, 344.0], ["M9", 90.72, 350.0], ["M9", 90.72, 356.0], ["M9", 90.72, 394.0], ["M9", 90.72, 400.0], ["M9", 90.72, 406.0], ["M9", 90.72, 444.0], ["M9", 90.72, 450.0], ["M9", 90.72, 456.0], ["M9", 90.72, 494.0], ["M9", 90.72, 500.0], ["M9", 90.72, 506.0], ["M9", 90.72, 544.0], ["M9", 90.72, 550.0], ["M9", 90.72, 556.0], ["M9", 90.72, 594.0], ["M9", 90.72, 600.0], ["M9", 90.72, 606.0], ["M9", 142.56, 44.0], ["M9", 142.56, 50.0], ["M9", 142.56, 56.0], ["M9", 142.56, 94.0], ["M9", 142.56, 100.0], ["M9", 142.56, 106.0], ["M9", 142.56, 144.0], ["M9", 142.56, 150.0], ["M9", 142.56, 156.0], ["M9", 142.56, 194.0], ["M9", 142.56, 200.0], ["M9", 142.56, 206.0], ["M9", 142.56, 244.0], ["M9", 142.56, 250.0], ["M9", 142.56, 256.0], ["M9", 142.56, 294.0], ["M9", 142.56, 300.0], ["M9", 142.56, 306.0], ["M9", 142.56, 344.0], ["M9", 142.56, 350.0], ["M9", 142.56, 356.0], ["M9", 142.56, 394.0], ["M9", 142.56, 400.0], ["M9", 142.56, 406.0], ["M9", 142.56, 444.0], ["M9", 142.56, 450.0], ["M9", 142.56, 456.0], ["M9", 142.56, 494.0], ["M9", 142.56, 500.0], ["M9", 142.56, 506.0], ["M9", 142.56, 544.0], ["M9", 142.56, 550.0], ["M9", 142.56, 556.0], ["M9", 142.56, 594.0], ["M9", 142.56, 600.0], ["M9", 142.56, 606.0], ["M9", 194.40, 44.0], ["M9", 194.40, 50.0], ["M9", 194.40, 56.0], ["M9", 194.40, 94.0], ["M9", 194.40, 100.0], ["M9", 194.40, 106.0], ["M9", 194.40, 144.0], ["M9", 194.40, 150.0], ["M9", 194.40, 156.0], ["M9", 194.40, 194.0], ["M9", 194.40, 200.0], ["M9", 194.40, 206.0], ["M9", 194.40, 244.0], ["M9", 194.40, 250.0], ["M9", 194.40, 256.0], ["M9", 194.40, 294.0], ["M9", 194.40, 300.0], ["M9", 194.40, 306.0], ["M9", 194.40, 344.0], ["M9", 194.40, 350.0], ["M9", 194.40, 356.0], ["M9", 194.40, 394.0], ["M9", 194.40, 400.0], ["M9", 194.40, 406.0], ["M9", 194.40, 444.0], ["M9", 194.40, 450.0], ["M9", 194.40, 456.0], ["M9", 194.40, 494.0], ["M9", 194.40, 500.0], ["M9", 194.40, 506.0], ["M9", 194.40, 544.0], ["M9", 194.40, 550.0], ["M9", 194.40, 556.0], ["M9", 194.40, 594.0], ["M9", 194.40, 600.0], ["M9", 194.40, 606.0], ["M9", 246.24, 44.0], ["M9", 246.24, 50.0], ["M9", 246.24, 56.0], ["M9", 246.24, 94.0], ["M9", 246.24, 100.0], ["M9", 246.24, 106.0], ["M9", 246.24, 144.0], ["M9", 246.24, 150.0], ["M9", 246.24, 156.0], ["M9", 246.24, 194.0], ["M9", 246.24, 200.0], ["M9", 246.24, 206.0], ["M9", 246.24, 244.0], ["M9", 246.24, 250.0], ["M9", 246.24, 256.0], ["M9", 246.24, 294.0], ["M9", 246.24, 300.0], ["M9", 246.24, 306.0], ["M9", 246.24, 344.0], ["M9", 246.24, 350.0], ["M9", 246.24, 356.0], ["M9", 246.24, 394.0], ["M9", 246.24, 400.0], ["M9", 246.24, 406.0], ["M9", 246.24, 444.0], ["M9", 246.24, 450.0], ["M9", 246.24, 456.0], ["M9", 246.24, 494.0], ["M9", 246.24, 500.0], ["M9", 246.24, 506.0], ["M9", 246.24, 544.0], ["M9", 246.24, 550.0], ["M9", 246.24, 556.0], ["M9", 246.24, 594.0], ["M9", 246.24, 600.0], ["M9", 246.24, 606.0], ["M9", 298.08, 44.0], ["M9", 298.08, 50.0], ["M9", 298.08, 56.0], ["M9", 298.08, 94.0], ["M9", 298.08, 100.0], ["M9", 298.08, 106.0], ["M9", 298.08, 144.0], ["M9", 298.08, 150.0], ["M9", 298.08, 156.0], ["M9", 298.08, 194.0], ["M9", 298.08, 200.0], ["M9", 298.08, 206.0], ["M9", 298.08, 244.0], ["M9", 298.08, 250.0], ["M9", 298.08, 256.0], ["M9", 298.08, 294.0], ["M9", 298.08, 300.0], ["M9", 298.08, 306.0], ["M9", 298.08, 344.0], ["M9", 298.08, 350.0], ["M9", 298.08, 356.0], ["M9", 298.08, 394.0], ["M9", 298.08, 400.0], ["M9", 298.08, 406.0], ["M9", 298.08, 444.0], ["M9", 298.08, 450.0], ["M9", 298.08, 456.0], ["M9", 298.08, 494.0], ["M9", 298.08, 500.0], ["M9", 298.08, 506.0], ["M9", 298.08, 544.0], ["M9", 298.08, 550.0], ["M9", 298.08, 556.0], ["M9", 298.08, 594.0], ["M9", 298.08, 600.0], ["M9", 298.08, 606.0]]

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
