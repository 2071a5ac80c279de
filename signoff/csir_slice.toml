include = "signoff/csir_slice.limits.toml"
design = "designs/csir_slice.json"
# The sustained workload runs about 440,000 cycles; on a netlist this takes
# over an hour, so every time-out is tripled.
patience = 3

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

# Deliberate test bugs in the five datapath units, each caught by the bench
[[fault]]
name = "align_round_bit"
patch = "tests/faults/align_round_bit.patch"
fails = "bench"

[[fault]]
name = "align_hop_bin_index"
patch = "tests/faults/align_hop_bin_index.patch"
fails = "bench"

[[fault]]
name = "fit_round_bit"
patch = "tests/faults/fit_round_bit.patch"
fails = "bench"

[[fault]]
name = "fit_gram_conjugate"
patch = "tests/faults/fit_gram_conjugate.patch"
fails = "bench"

[[fault]]
name = "fit_gram_index"
patch = "tests/faults/fit_gram_index.patch"
fails = "bench"

[[fault]]
name = "fit_phase_conjugate"
patch = "tests/faults/fit_phase_conjugate.patch"
fails = "bench"

[[fault]]
name = "fit_shift_top_bit"
patch = "tests/faults/fit_shift_top_bit.patch"
fails = "bench"

[[fault]]
name = "cov_conjugate"
patch = "tests/faults/cov_conjugate.patch"
fails = "bench"

[[fault]]
name = "cov_round_bit"
patch = "tests/faults/cov_round_bit.patch"
fails = "bench"

[[fault]]
name = "cov_pair_index"
patch = "tests/faults/cov_pair_index.patch"
fails = "bench"

[[fault]]
name = "ref_update_conjugate"
patch = "tests/faults/ref_update_conjugate.patch"
fails = "bench"

[[fault]]
name = "ref_update_round_half"
patch = "tests/faults/ref_update_round_half.patch"
fails = "bench"

[[fault]]
name = "ref_update_field_index"
patch = "tests/faults/ref_update_field_index.patch"
fails = "bench"

[[fault]]
name = "user_state_lost_enable"
patch = "tests/faults/user_state_lost_enable.patch"
fails = "bench"

[[fault]]
name = "user_state_exponent_index"
patch = "tests/faults/user_state_exponent_index.patch"
fails = "bench"

[[fault]]
name = "user_state_max_diag_index"
patch = "tests/faults/user_state_max_diag_index.patch"
fails = "bench"

# The register block holds LAMBDA and DELTA in 15 bits, so the top bit of
# their 16-bit slice ports is always 0, and the slice needs test_mode for
# nothing: its clock gates take scan_en, and the spine holds the resets
# inactive in test mode.
[[allow]]
what = "unread_input"
names = ["cfg_lambda[15]", "cfg_delta[15]", "test_mode"]
reason = "LAMBDA and DELTA are 15-bit values; test_mode acts in the spine"

# power budget on the sustained workload (the plan, section "Power budget"),
# from the first tracked record of every slice on
[power]
from_ns = "tracked_from_ns"

[[goal]]
figure = "power_mw"
max = 85
