include = "signoff/csir_top.limits.toml"
design = "designs/csir_top.json"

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

# In functional mode the test ports carry nothing and are timed against the
# whole period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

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
