include = ["signoff/ren.limits.toml", "signoff/ren_common.toml"]
design = "build/b0/src/design.json"

[files]
synth = "build/b0/synth/ren.v"
def = "build/b0/flow/ren_final.def"
gds = "build/b0/flow/ren.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# revision B0 is A0 with two functional ECOs on the frozen A0 layout
[frozen]
start = "build/flow/ren_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# budget of the two ECOs, at most 300 cells added or moved each
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 600
