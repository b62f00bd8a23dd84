# compact derivative: revision A0's RTL and netlist at 850 MHz in the core's compact slot
include = ["signoff/ren_compact.limits.toml", "signoff/ren_common.toml"]
design = "compact/design.json"

[files]
synth = "build/synth-rtl/ren.v"
def = "build/compact/flow/ren_final.def"
gds = "build/compact/flow/ren.gds"

[[mode]]
name = "func"
sdc = ["compact/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["compact/constraints/shift.sdc"]
