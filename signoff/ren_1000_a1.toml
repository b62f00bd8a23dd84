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

# revision A1 is the grade's base with spare cells, changed in its signal wires and vias alone
# (the architecture's section on spare cells and revision A1 of the speed grade): the same cells in the same
# places, fill too, the same ports, pins and pin order, the same outline and the same clock tree; the
# signal layers M1 to M7 and their vias V1 to V6 may change, and the layers listed, M8 and M9 with their
# straps and the vias V7 to V9 that join them to the grid below, may not
[frozen]
start = "build/g1000/flow/ren_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9", "V9"]
reason = "a metal-only change on the grade's base: spare cells rewired into fire rule 8"

# the nets that the change touches, as the metal-only stage lists them (build/a1/eco/reports/touched_nets.txt:
# 54 nets), are the only nets that the frozen check may count as rerouted
[[goal]]
figure = "a1_nets_rerouted"
value = "nets_rerouted"
max = 54
min = 54
