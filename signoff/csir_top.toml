include = "signoff/csir_top.limits.toml"
design = "designs/csir_top.json"
# The sustained workload runs about 440,000 cycles; on a netlist this takes
# over an hour, so every time-out is tripled.
patience = 3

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

# The workload's power is taken from its first tracked record of every slice.
[power]
from_ns = "tracked_from_ns"

# Supplies fed at the bump array of the integration notes. The two lines
# below are written by scripts/bump_sources.py build/csir_top/eco.def 667.44.
sources.VDD = [["M9", 15.56, 19.0], ["M9", 15.56, 25.0], ["M9", 15.56, 31.0], ["M9", 15.56, 69.0], ["M9", 15.56, 75.0], ["M9", 15.56, 81.0], ["M9", 15.56, 119.0], ["M9", 15.56, 125.0], ["M9", 15.56, 131.0], ["M9", 15.56, 169.0], ["M9", 15.56, 175.0], ["M9", 15.56, 181.0], ["M9", 15.56, 219.0], ["M9", 15.56, 225.0], ["M9", 15.56, 231.0], ["M9", 15.56, 269.0], ["M9", 15.56, 275.0], ["M9", 15.56, 281.0], ["M9", 15.56, 319.0], ["M9", 15.56, 325.0], ["M9", 15.56, 331.0], ["M9", 15.56, 369.0], ["M9", 15.56, 375.0], ["M9", 15.56, 381.0], ["M9", 15.56, 419.0], ["M9", 15.56, 425.0], ["M9", 15.56, 431.0], ["M9", 15.56, 469.0], ["M9", 15.56, 475.0], ["M9", 15.56, 481.0], ["M9", 15.56, 519.0], ["M9", 15.56, 525.0], ["M9", 15.56, 531.0], ["M9", 15.56, 569.0], ["M9", 15.56, 575.0], ["M9", 15.56, 581.0], ["M9", 15.56, 619.0], ["M9", 15.56, 625.0], ["M9", 15.56, 631.0], ["M9", 50.12, 19.0], ["M9", 50.12, 25.0], ["M9", 50.12, 31.0], ["M9", 50.12, 69.0], ["M9", 50.12, 75.0], ["M9", 50.12, 81.0], ["M9", 50.12, 119.0], ["M9", 50.12, 125.0], ["M9", 50.12, 131.0], ["M9", 50.12, 169.0], ["M9", 50.12, 175.0], ["M9", 50.12, 181.0], ["M9", 50.12, 219.0], ["M9", 50.12, 225.0], ["M9", 50.12, 231.0], ["M9", 50.12, 269.0], ["M9", 50.12, 275.0], ["M9", 50.12, 281.0], ["M9", 50.12, 319.0], ["M9", 50.12, 325.0], ["M9", 50.12, 331.0], ["M9", 50.12, 369.0], ["M9", 50.12, 375.0], ["M9", 50.12, 381.0], ["M9", 50.12, 419.0], ["M9", 50.12, 425.0], ["M9", 50.12, 431.0], ["M9", 50.12, 469.0], ["M9", 50.12, 475.0], ["M9", 50.12, 481.0], ["M9", 50.12, 519.0], ["M9", 50.12, 525.0], ["M9", 50.12, 531.0], ["M9", 50.12, 569.0], ["M9", 50.12, 575.0], ["M9", 50.12, 581.0], ["M9", 50.12, 619.0], ["M9", 50.12, 625.0], ["M9", 50.12, 631.0], ["M9", 84.68, 19.0], ["M9", 84.68, 25.0], ["M9", 84.68, 31.0], ["M9", 84.68, 69.0], ["M9", 84.68, 75.0], ["M9", 84.68, 81.0], ["M9", 84.68, 119.0], ["M9", 84.68, 125.0], ["M9", 84.68, 131.0], ["M9", 84.68, 169.0], ["M9", 84.68, 175.0], ["M9", 84.68, 181.0], ["M9", 84.68, 219.0], ["M9", 84.68, 225.0], ["M9", 84.68, 231.0], ["M9", 84.68, 269.0], ["M9", 84.68, 275.0], ["M9", 84.68, 281.0], ["M9", 84.68, 319.0], ["M9", 84.68, 325.0], ["M9", 84.68, 331.0], ["M9", 84.68, 369.0], ["M9", 84.68, 375.0], ["M9", 84.68, 381.0], ["M9", 84.68, 419.0], ["M9", 84.68, 425.0], ["M9", 84.68, 431.0], ["M9", 84.68, 469.0], ["M9", 84.68, 475.0], ["M9", 84.68, 481.0], ["M9", 84.68, 519.0], ["M9", 84.68, 525.0], ["M9", 84.68, 531.0], ["M9", 84.68, 569.0], ["M9", 84.68, 575.0], ["M9", 84.68, 581.0], ["M9", 84.68, 619.0], ["M9", 84.68, 625.0], ["M9", 84.68, 631.0], ["M9", 119.24, 19.0], ["M9", 119.24, 25.0], ["M9", 119.24, 31.0], ["M9", 119.24, 69.0], ["M9", 119.24, 75.0], ["M9", 119.24, 81.0], ["M9", 119.24, 119.0], ["M9", 119.24, 125.0], ["M9", 119.24, 131.0], ["M9", 119.24, 169.0], ["M9", 119.24, 175.0], ["M9", 119.24, 181.0], ["M9", 119.24, 219.0], ["M9", 119.24, 225.0], ["M9", 119.24, 231.0], ["M9", 119.24, 269.0], ["M9", 119.24, 275.0], ["M9", 119.24, 281.0], ["M9", 119.24, 319.0], ["M9", 119.24, 325.0], ["M9", 119.24, 331.0], ["M9", 119.24, 369.0], ["M9", 119.24, 375.0], ["M9", 119.24, 381.0], ["M9", 119.24, 419.0], ["M9", 119.24, 425.0], ["M9", 119.24, 431.0], ["M9", 119.24, 469.0], ["M9", 119.24, 475.0], ["M9", 119.24, 481.0], ["M9", 119.24, 519.0], ["M9", 119.24, 525.0], ["M9", 119.24, 531.0], ["M9", 119.24, 569.0], ["M9", 119.24, 575.0], ["M9", 119.24, 581.0], ["M9", 119.24, 619.0], ["M9", 119.24, 625.0], ["M9", 119.24, 631.0], ["M9", 153.80, 19.0], ["M9", 153.80, 25.0], ["M9", 153.80, 31.0], ["M9", 153.80, 69.0], ["M9", 153.80, 75.0], ["M9", 153.80, 81.0], ["M9", 153.80, 119.0], ["M9", 153.80, 125.0], ["M9", 153.80, 131.0], ["M9", 153.80, 169.0], ["M9", 153.80, 175.0], ["M9", 153.80, 181.0], ["M9", 153.80, 219.0], ["M9", 153.80, 225.0], ["M9", 153.80, 231.0], ["M9", 153.80, 269.0], ["M9", 153.80, 275.0], ["M9", 153.80, 281.0], ["M9", 153.80, 319.0], ["M9", 153.80, 325.0], ["M9", 153.80, 331.0], ["M9", 153.80, 369.0], ["M9", 153.80, 375.0], ["M9", 153.80, 381.0], ["M9", 153.80, 419.0], ["M9", 153.80, 425.0], ["M9", 153.80, 431.0], ["M9", 153.80, 469.0], ["M9", 153.80, 475.0], ["M9", 153.80, 481.0], ["M9", 153.80, 519.0], ["M9", 153.80, 525.0], ["M9", 153.80, 531.0], ["M9", 153.80, 569.0], ["M9", 153.80, 575.0], ["M9", 153.80, 581.0], ["M9", 153.80, 619.0], ["M9", 153.80, 625.0], ["M9", 153.80, 631.0], ["M9", 188.36, 19.0], ["M9", 188.36, 25.0], ["M9", 188.36, 31.0], ["M9", 188.36, 69.0], ["M9", 188.36, 75.0], ["M9", 188.36, 81.0], ["M9", 188.36, 119.0], ["M9", 188.36, 125.0], ["M9", 188.36, 131.0], ["M9", 188.36, 169.0], ["M9", 188.36, 175.0], ["M9", 188.36, 181.0], ["M9", 188.36, 219.0], ["M9", 188.36, 225.0], ["M9", 188.36, 231.0], ["M9", 188.36, 269.0], ["M9", 188.36, 275.0], ["M9", 188.36, 281.0], ["M9", 188.36, 319.0], ["M9", 188.36, 325.0], ["M9", 188.36, 331.0], ["M9", 188.36, 369.0], ["M9", 188.36, 375.0], ["M9", 188.36, 381.0], ["M9", 188.36, 419.0], ["M9", 188.36, 425.0], ["M9", 188.36, 431.0], ["M9", 188.36, 469.0], ["M9", 188.36, 475.0], ["M9", 188.36, 481.0], ["M9", 188.36, 519.0], ["M9", 188.36, 525.0], ["M9", 188.36, 531.0], ["M9", 188.36, 569.0], ["M9", 188.36, 575.0], ["M9", 188.36, 581.0], ["M9", 188.36, 619.0], ["M9", 188.36, 625.0], ["M9", 188.36, 631.0], ["M9", 222.92, 19.0], ["M9", 222.92, 25.0], ["M9", 222.92, 31.0], ["M9", 222.92, 69.0], ["M9", 222.92, 75.0], ["M9", 222.92, 81.0], ["M9", 222.92, 119.0], ["M9", 222.92, 125.0], ["M9", 222.92, 131.0], ["M9", 222.92, 169.0], ["M9", 222.92, 175.0], ["M9", 222.92, 181.0], ["M9", 222.92, 219.0], ["M9", 222.92, 225.0], ["M9", 222.92, 231.0], ["M9", 222.92, 269.0], ["M9", 222.92, 275.0], ["M9", 222.92, 281.0], ["M9", 222.92, 319.0], ["M9", 222.92, 325.0], ["M9", 222.92, 331.0], ["M9", 222.92, 369.0], ["M9", 222.92, 375.0], ["M9", 222.92, 381.0], ["M9", 222.92, 419.0], ["M9", 222.92, 425.0], ["M9", 222.92, 431.0], ["M9", 222.92, 469.0], ["M9", 222.92, 475.0], ["M9", 222.92, 481.0], ["M9", 222.92, 519.0], ["M9", 222.92, 525.0], ["M9", 222.92, 531.0], ["M9", 222.92, 569.0], ["M9", 222.92, 575.0], ["M9", 222.92, 581.0], ["M9", 222.92, 619.0], ["M9", 222.92, 625.0], ["M9", 222.92, 631.0], ["M9", 257.48, 19.0], ["M9", 257.48, 25.0], ["M9", 257.48, 31.0], ["M9", 257.48, 69.0], ["M9", 257.48, 75.0], ["M9", 257.48, 81.0], ["M9", 257.48, 119.0], ["M9", 257.48, 125.0], ["M9", 257.48, 131.0], ["M9", 257.48, 169.0], ["M9", 257.48, 175.0], ["M9", 257.48, 181.0], ["M9", 257.48, 219.0], ["M9", 257.48, 225.0], ["M9", 257.48, 231.0], ["M9", 257.48, 269.0], ["M9", 257.48, 275.0], ["M9", 257.48, 281.0], ["M9", 257.48, 319.0], ["M9", 257.48, 325.0], ["M9", 257.48, 331.0], ["M9", 257.48, 369.0], ["M9", 257.48, 375.0], ["M9", 257.48, 381.0], ["M9", 257.48, 419.0], ["M9", 257.48, 425.0], ["M9", 257.48, 431.0], ["M9", 257.48, 469.0], ["M9", 257.48, 475.0], ["M9", 257.48, 481.0], ["M9", 257.48, 519.0], ["M9", 257.48, 525.0], ["M9", 257.48, 531.0], ["M9", 257.48, 569.0], ["M9", 257.48, 575.0], ["M9", 257.48, 581.0], ["M9", 257.48, 619.0], ["M9", 257.48, 625.0], ["M9", 257.48, 631.0], ["M9", 292.04, 19.0], ["M9", 292.04, 25.0], ["M9", 292.04, 31.0], ["M9", 292.04, 69.0], ["M9", 292.04, 75.0], ["M9", 292.04, 81.0], ["M9", 292.04, 119.0], ["M9", 292.04, 125.0], ["M9", 292.04, 131.0], ["M9", 292.04, 169.0], ["M9", 292.04, 175.0], ["M9", 292.04, 181.0], ["M9", 292.04, 219.0], ["M9", 292.04, 225.0], ["M9", 292.04, 231.0], ["M9", 292.04, 269.0], ["M9", 292.04, 275.0], ["M9", 292.04, 281.0], ["M9", 292.04, 319.0], ["M9", 292.04, 325.0], ["M9", 292.04, 331.0], ["M9", 292.04, 369.0], ["M9", 292.04, 375.0], ["M9", 292.04, 381.0], ["M9", 292.04, 419.0], ["M9", 292.04, 425.0], ["M9", 292.04, 431.0], ["M9", 292.04, 469.0], ["M9", 292.04, 475.0], ["M9", 292.04, 481.0], ["M9", 292.04, 519.0], ["M9", 292.04, 525.0], ["M9", 292.04, 531.0], ["M9", 292.04, 569.0], ["M9", 292.04, 575.0], ["M9", 292.04, 581.0], ["M9", 292.04, 619.0], ["M9", 292.04, 625.0], ["M9", 292.04, 631.0], ["M9", 326.60, 19.0], ["M9", 326.60, 25.0], ["M9", 326.60, 31.0], ["M9", 326.60, 69.0], ["M9", 326.60, 75.0], ["M9", 326.60, 81.0], ["M9", 326.60, 119.0], ["M9", 326.60, 125.0], ["M9", 326.60, 131.0], ["M9", 326.60, 169.0], ["M9", 326.60, 175.0], ["M9", 326.60, 181.0], ["M9", 326.60, 219.0], ["M9", 326.60, 225.0], ["M9", 326.60, 231.0], ["M9", 326.60, 269.0], ["M9", 326.60, 275.0], ["M9", 326.60, 281.0], ["M9", 326.60, 319.0], ["M9", 326.60, 325.0], ["M9", 326.60, 331.0], ["M9", 326.60, 369.0], ["M9", 326.60, 375.0], ["M9", 326.60, 381.0], ["M9", 326.60, 419.0], ["M9", 326.60, 425.0], ["M9", 326.60, 431.0], ["M9", 326.60, 469.0], ["M9", 326.60, 475.0], ["M9", 326.60, 481.0], ["M9", 326.60, 519.0], ["M9", 326.60, 525.0], ["M9", 326.60, 531.0], ["M9", 326.60, 569.0], ["M9", 326.60, 575.0], ["M9", 326.60, 581.0], ["M9", 326.60, 619.0], ["M9", 326.60, 625.0], ["M9", 326.60, 631.0]]
sources.VSS = [["M9", 21.60, 44.0], ["M9", 21.60, 50.0], ["M9", 21.60, 56.0], ["M9", 21.60, 94.0], ["M9", 21.60, 100.0], ["M9", 21.60, 106.0], ["M9", 21.60, 144.0], ["M9", 21.60, 150.0], ["M9", 21.60, 156.0], ["M9", 21.60, 194.0], ["M9", 21.60, 200.0], ["M9", 21.60, 206.0], ["M9", 21.60, 244.0], ["M9", 21.60, 250.0], ["M9", 21.60, 256.0], ["M9", 21.60, 294.0], ["M9", 21.60, 300.0], ["M9", 21.60, 306.0], ["M9", 21.60, 344.0], ["M9", 21.60, 350.0], ["M9", 21.60, 356.0], ["M9", 21.60, 394.0], ["M9", 21.60, 400.0], ["M9", 21.60, 406.0], ["M9", 21.60, 444.0], ["M9", 21.60, 450.0], ["M9", 21.60, 456.0], ["M9", 21.60, 494.0], ["M9", 21.60, 500.0], ["M9", 21.60, 506.0], ["M9", 21.60, 544.0], ["M9", 21.60, 550.0], ["M9", 21.60, 556.0], ["M9", 21.60, 594.0], ["M9", 21.60, 600.0], ["M9", 21.60, 606.0], ["M9", 21.60, 644.0], ["M9", 21.60, 650.0], ["M9", 21.60, 656.0], ["M9", 56.16, 44.0], ["M9", 56.16, 50.0], ["M9", 56.16, 56.0], ["M9", 56.16, 94.0], ["M9", 56.16, 100.0], ["M9", 56.16, 106.0], ["M9", 56.16, 144.0], ["M9", 56.16, 150.0], ["M9", 56.16, 156.0], ["M9", 56.16, 194.0], ["M9", 56.16, 200.0], ["M9", 56.16, 206.0], ["M9", 56.16, 244.0], ["M9", 56.16, 250.0], ["M9", 56.16, 256.0], ["M9", 56.16, 294.0], ["M9", 56.16, 300.0], ["M9", 56.16, 306.0], ["M9", 56.16, 344.0], ["M9", 56.16, 350.0], ["M9", 56.16, 356.0], ["M9", 56.16, 394.0], ["M9", 56.16, 400.0], ["M9", 56.16, 406.0], ["M9", 56.16, 444.0], ["M9", 56.16, 450.0], ["M9", 56.16, 456.0], ["M9", 56.16, 494.0], ["M9", 56.16, 500.0], ["M9", 56.16, 506.0], ["M9", 56.16, 544.0], ["M9", 56.16, 550.0], ["M9", 56.16, 556.0], ["M9", 56.16, 594.0], ["M9", 56.16, 600.0], ["M9", 56.16, 606.0], ["M9", 56.16, 644.0], ["M9", 56.16, 650.0], ["M9", 56.16, 656.0], ["M9", 90.72, 44.0], ["M9", 90.72, 50.0], ["M9", 90.72, 56.0], ["M9", 90.72, 94.0], ["M9", 90.72, 100.0], ["M9", 90.72, 106.0], ["M9", 90.72, 144.0], ["M9", 90.72, 150.0], ["M9", 90.72, 156.0], ["M9", 90.72, 194.0], ["M9", 90.72, 200.0], ["M9", 90.72, 206.0], ["M9", 90.72, 244.0], ["M9", 90.72, 250.0], ["M9", 90.72, 256.0], ["M9", 90.72, 294.0], ["M9", 90.72, 300.0], ["M9", 90.72, 306.0], ["M9", 90.72, 344.0], ["M9", 90.72, 350.0], ["M9", 90.72, 356.0], ["M9", 90.72, 394.0], ["M9", 90.72, 400.0], ["M9", 90.72, 406.0], ["M9", 90.72, 444.0], ["M9", 90.72, 450.0], ["M9", 90.72, 456.0], ["M9", 90.72, 494.0], ["M9", 90.72, 500.0], ["M9", 90.72, 506.0], ["M9", 90.72, 544.0], ["M9", 90.72, 550.0], ["M9", 90.72, 556.0], ["M9", 90.72, 594.0], ["M9", 90.72, 600.0], ["M9", 90.72, 606.0], ["M9", 90.72, 644.0], ["M9", 90.72, 650.0], ["M9", 90.72, 656.0], ["M9", 125.28, 44.0], ["M9", 125.28, 50.0], ["M9", 125.28, 56.0], ["M9", 125.28, 94.0], ["M9", 125.28, 100.0], ["M9", 125.28, 106.0], ["M9", 125.28, 144.0], ["M9", 125.28, 150.0], ["M9", 125.28, 156.0], ["M9", 125.28, 194.0], ["M9", 125.28, 200.0], ["M9", 125.28, 206.0], ["M9", 125.28, 244.0], ["M9", 125.28, 250.0], ["M9", 125.28, 256.0], ["M9", 125.28, 294.0], ["M9", 125.28, 300.0], ["M9", 125.28, 306.0], ["M9", 125.28, 344.0], ["M9", 125.28, 350.0], ["M9", 125.28, 356.0], ["M9", 125.28, 394.0], ["M9", 125.28, 400.0], ["M9", 125.28, 406.0], ["M9", 125.28, 444.0], ["M9", 125.28, 450.0], ["M9", 125.28, 456.0], ["M9", 125.28, 494.0], ["M9", 125.28, 500.0], ["M9", 125.28, 506.0], ["M9", 125.28, 544.0], ["M9", 125.28, 550.0], ["M9", 125.28, 556.0], ["M9", 125.28, 594.0], ["M9", 125.28, 600.0], ["M9", 125.28, 606.0], ["M9", 125.28, 644.0], ["M9", 125.28, 650.0], ["M9", 125.28, 656.0], ["M9", 159.84, 44.0], ["M9", 159.84, 50.0], ["M9", 159.84, 56.0], ["M9", 159.84, 94.0], ["M9", 159.84, 100.0], ["M9", 159.84, 106.0], ["M9", 159.84, 144.0], ["M9", 159.84, 150.0], ["M9", 159.84, 156.0], ["M9", 159.84, 194.0], ["M9", 159.84, 200.0], ["M9", 159.84, 206.0], ["M9", 159.84, 244.0], ["M9", 159.84, 250.0], ["M9", 159.84, 256.0], ["M9", 159.84, 294.0], ["M9", 159.84, 300.0], ["M9", 159.84, 306.0], ["M9", 159.84, 344.0], ["M9", 159.84, 350.0], ["M9", 159.84, 356.0], ["M9", 159.84, 394.0], ["M9", 159.84, 400.0], ["M9", 159.84, 406.0], ["M9", 159.84, 444.0], ["M9", 159.84, 450.0], ["M9", 159.84, 456.0], ["M9", 159.84, 494.0], ["M9", 159.84, 500.0], ["M9", 159.84, 506.0], ["M9", 159.84, 544.0], ["M9", 159.84, 550.0], ["M9", 159.84, 556.0], ["M9", 159.84, 594.0], ["M9", 159.84, 600.0], ["M9", 159.84, 606.0], ["M9", 159.84, 644.0], ["M9", 159.84, 650.0], ["M9", 159.84, 656.0], ["M9", 194.40, 44.0], ["M9", 194.40, 50.0], ["M9", 194.40, 56.0], ["M9", 194.40, 94.0], ["M9", 194.40, 100.0], ["M9", 194.40, 106.0], ["M9", 194.40, 144.0], ["M9", 194.40, 150.0], ["M9", 194.40, 156.0], ["M9", 194.40, 194.0], ["M9", 194.40, 200.0], ["M9", 194.40, 206.0], ["M9", 194.40, 244.0], ["M9", 194.40, 250.0], ["M9", 194.40, 256.0], ["M9", 194.40, 294.0], ["M9", 194.40, 300.0], ["M9", 194.40, 306.0], ["M9", 194.40, 344.0], ["M9", 194.40, 350.0], ["M9", 194.40, 356.0], ["M9", 194.40, 394.0], ["M9", 194.40, 400.0], ["M9", 194.40, 406.0], ["M9", 194.40, 444.0], ["M9", 194.40, 450.0], ["M9", 194.40, 456.0], ["M9", 194.40, 494.0], ["M9", 194.40, 500.0], ["M9", 194.40, 506.0], ["M9", 194.40, 544.0], ["M9", 194.40, 550.0], ["M9", 194.40, 556.0], ["M9", 194.40, 594.0], ["M9", 194.40, 600.0], ["M9", 194.40, 606.0], ["M9", 194.40, 644.0], ["M9", 194.40, 650.0], ["M9", 194.40, 656.0], ["M9", 228.96, 44.0], ["M9", 228.96, 50.0], ["M9", 228.96, 56.0], ["M9", 228.96, 94.0], ["M9", 228.96, 100.0], ["M9", 228.96, 106.0], ["M9", 228.96, 144.0], ["M9", 228.96, 150.0], ["M9", 228.96, 156.0], ["M9", 228.96, 194.0], ["M9", 228.96, 200.0], ["M9", 228.96, 206.0], ["M9", 228.96, 244.0], ["M9", 228.96, 250.0], ["M9", 228.96, 256.0], ["M9", 228.96, 294.0], ["M9", 228.96, 300.0], ["M9", 228.96, 306.0], ["M9", 228.96, 344.0], ["M9", 228.96, 350.0], ["M9", 228.96, 356.0], ["M9", 228.96, 394.0], ["M9", 228.96, 400.0], ["M9", 228.96, 406.0], ["M9", 228.96, 444.0], ["M9", 228.96, 450.0], ["M9", 228.96, 456.0], ["M9", 228.96, 494.0], ["M9", 228.96, 500.0], ["M9", 228.96, 506.0], ["M9", 228.96, 544.0], ["M9", 228.96, 550.0], ["M9", 228.96, 556.0], ["M9", 228.96, 594.0], ["M9", 228.96, 600.0], ["M9", 228.96, 606.0], ["M9", 228.96, 644.0], ["M9", 228.96, 650.0], ["M9", 228.96, 656.0], ["M9", 263.52, 44.0], ["M9", 263.52, 50.0], ["M9", 263.52, 56.0], ["M9", 263.52, 94.0], ["M9", 263.52, 100.0], ["M9", 263.52, 106.0], ["M9", 263.52, 144.0], ["M9", 263.52, 150.0], ["M9", 263.52, 156.0], ["M9", 263.52, 194.0], ["M9", 263.52, 200.0], ["M9", 263.52, 206.0], ["M9", 263.52, 244.0], ["M9", 263.52, 250.0], ["M9", 263.52, 256.0], ["M9", 263.52, 294.0], ["M9", 263.52, 300.0], ["M9", 263.52, 306.0], ["M9", 263.52, 344.0], ["M9", 263.52, 350.0], ["M9", 263.52, 356.0], ["M9", 263.52, 394.0], ["M9", 263.52, 400.0], ["M9", 263.52, 406.0], ["M9", 263.52, 444.0], ["M9", 263.52, 450.0], ["M9", 263.52, 456.0], ["M9", 263.52, 494.0], ["M9", 263.52, 500.0], ["M9", 263.52, 506.0], ["M9", 263.52, 544.0], ["M9", 263.52, 550.0], ["M9", 263.52, 556.0], ["M9", 263.52, 594.0], ["M9", 263.52, 600.0], ["M9", 263.52, 606.0], ["M9", 263.52, 644.0], ["M9", 263.52, 650.0], ["M9", 263.52, 656.0], ["M9", 298.08, 44.0], ["M9", 298.08, 50.0], ["M9", 298.08, 56.0], ["M9", 298.08, 94.0], ["M9", 298.08, 100.0], ["M9", 298.08, 106.0], ["M9", 298.08, 144.0], ["M9", 298.08, 150.0], ["M9", 298.08, 156.0], ["M9", 298.08, 194.0], ["M9", 298.08, 200.0], ["M9", 298.08, 206.0], ["M9", 298.08, 244.0], ["M9", 298.08, 250.0], ["M9", 298.08, 256.0], ["M9", 298.08, 294.0], ["M9", 298.08, 300.0], ["M9", 298.08, 306.0], ["M9", 298.08, 344.0], ["M9", 298.08, 350.0], ["M9", 298.08, 356.0], ["M9", 298.08, 394.0], ["M9", 298.08, 400.0], ["M9", 298.08, 406.0], ["M9", 298.08, 444.0], ["M9", 298.08, 450.0], ["M9", 298.08, 456.0], ["M9", 298.08, 494.0], ["M9", 298.08, 500.0], ["M9", 298.08, 506.0], ["M9", 298.08, 544.0], ["M9", 298.08, 550.0], ["M9", 298.08, 556.0], ["M9", 298.08, 594.0], ["M9", 298.08, 600.0], ["M9", 298.08, 606.0], ["M9", 298.08, 644.0], ["M9", 298.08, 650.0], ["M9", 298.08, 656.0], ["M9", 332.64, 44.0], ["M9", 332.64, 50.0], ["M9", 332.64, 56.0], ["M9", 332.64, 94.0], ["M9", 332.64, 100.0], ["M9", 332.64, 106.0], ["M9", 332.64, 144.0], ["M9", 332.64, 150.0], ["M9", 332.64, 156.0], ["M9", 332.64, 194.0], ["M9", 332.64, 200.0], ["M9", 332.64, 206.0], ["M9", 332.64, 244.0], ["M9", 332.64, 250.0], ["M9", 332.64, 256.0], ["M9", 332.64, 294.0], ["M9", 332.64, 300.0], ["M9", 332.64, 306.0], ["M9", 332.64, 344.0], ["M9", 332.64, 350.0], ["M9", 332.64, 356.0], ["M9", 332.64, 394.0], ["M9", 332.64, 400.0], ["M9", 332.64, 406.0], ["M9", 332.64, 444.0], ["M9", 332.64, 450.0], ["M9", 332.64, 456.0], ["M9", 332.64, 494.0], ["M9", 332.64, 500.0], ["M9", 332.64, 506.0], ["M9", 332.64, 544.0], ["M9", 332.64, 550.0], ["M9", 332.64, 556.0], ["M9", 332.64, 594.0], ["M9", 332.64, 600.0], ["M9", 332.64, 606.0], ["M9", 332.64, 644.0], ["M9", 332.64, 650.0], ["M9", 332.64, 656.0]]

# power budget on the sustained workload (the plan, section "Power budget")
[[goal]]
figure = "power_mw"
max = 350
