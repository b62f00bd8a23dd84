# speed grade 1000: revision A0 with clk at 1.0 GHz, in the A0 outline
include = ["signoff/ren_1000.limits.toml", "signoff/ren_common.toml"]
design = "grade1000/design.json"

[files]
synth = "build/g1000/synth-rtl/ren.v"
def = "build/g1000/flow/ren_final.def"
gds = "build/g1000/flow/ren.gds"

[[mode]]
name = "func"
sdc = ["grade1000/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["grade1000/constraints/shift.sdc"]
