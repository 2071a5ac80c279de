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
