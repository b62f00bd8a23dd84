include = ["signoff/ren.limits.toml", "signoff/ren_common.toml"]
design = "design.json"

[files]
synth = "build/synth-rtl/ren.v"
def = "build/flow/ren_final.def"
gds = "build/flow/ren.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
