# revision C0: revision B0's function with the zero idiom on every marked op, synthesized, placed and routed
# anew in A0's outline, with spare cells
include = ["signoff/ren_c0.limits.toml", "signoff/ren_common.toml"]
design = "c0/design.json"

[files]
synth = "build/c0/synth-rtl/ren.v"
def = "build/c0/flow/ren_final.def"
gds = "build/c0/flow/ren.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
