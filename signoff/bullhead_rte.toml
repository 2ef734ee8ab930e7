include = "signoff/bullhead_rte.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/bullhead_rte.v"
def = "build/flow/final/bullhead_rte.def"
gds = "build/flow/final/bullhead_rte.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]
