# Cabimas-DPD estimator, one flat level
include = "signoff/dpd_estimator.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/dpd_estimator.v"
def = "build/flow/placed.def"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[mode]]
name = "func_a"
sdc = ["constraints/dpd_estimator_func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/dpd_estimator_func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_estimator_shift.sdc"]
