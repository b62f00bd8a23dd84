# revision A1 of the speed grade 1000: the grade with fire rule 8 as a metal-only ECO, 128 free tags
include = ["signoff/ren_1000.limits.toml", "signoff/ren_common.toml"]
design = "build/a1/src/design.json"

[files]
synth = "build/a1/synth/ren.v"
def = "build/a1/flow/ren_final.def"
gds = "build/a1/flow/ren.gds"

[[mode]]
name = "func"
sdc = ["grade1000/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["grade1000/constraints/shift.sdc"]
