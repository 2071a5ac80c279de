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
