include = "signoff/csir_slice.limits.toml"
design = "designs/csir_slice.json"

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
sdc = ["constraints/csir_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csir_slice.shift.sdc"]

# Slice port budgets: both ends are registered, so the spine has half the
# period plus 48 ps for the clock arrival difference between the north and
# south pairs, and no hold time is credited to it.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.524]
output_ns = [0.0, 0.524]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# layout
[files]
synth = "build/csir_slice/synth/csir_slice.v"
def = "build/csir_slice/eco.def"
gds = "build/csir_slice/csir_slice.gds"

# The scan ports are declared in the RTL with their outputs tied low, and
# the chains are stitched after placement.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by place after global placement"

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

# The register block holds LAMBDA and DELTA in 15 bits, so the top bit of
# their 16-bit slice ports is always 0, and the slice needs test_mode for
# nothing: its clock gates take scan_en, and the spine holds the resets
# inactive in test mode.
[[allow]]
what = "unread_input"
names = ["cfg_lambda[15]", "cfg_delta[15]", "test_mode"]
reason = "LAMBDA and DELTA are 15-bit values; test_mode acts in the spine"
