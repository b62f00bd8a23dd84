# Functional mode of the compact derivative ren_compact.
# The derivative is revision A0's RTL at A0's clocks, port delays, drive, load,
# uncertainty and derates (architecture, section Compact derivative: every limit
# except the outline is A0's), so its constraints are A0's, read from there
# rather than copied, and a change to A0's constraints reaches both.
# The flow reads a copy of this file in its results folder, so the project's
# root comes from the flow's settings there and from this file's place here.
if {[info exists ::env(PROJECT_ROOT)]} {
  source [file join $::env(PROJECT_ROOT) constraints func.sdc]
} else {
  source [file join [file dirname [file normalize [info script]]] .. .. constraints func.sdc]
}
