# Scan shift mode of the compact derivative ren_compact: A0's, read from there
# for the reason given in the functional mode's constraints.
# The flow reads a copy of this file in its results folder, so the project's
# root comes from the flow's settings there and from this file's place here.
if {[info exists ::env(PROJECT_ROOT)]} {
  source [file join $::env(PROJECT_ROOT) constraints shift.sdc]
} else {
  source [file join [file dirname [file normalize [info script]]] .. .. constraints shift.sdc]
}
