source [file join [file dirname [info script]] load.tcl]
read_spef $out/$::env(DESIGN_NAME)_$corner.spef

write_verilog $out/$::env(DESIGN_NAME).v

# each mode as read against the built tree, with its port budgets resolved
set ::clock_tree_built 1
foreach mode $::env(HANDOFF_MODES) {
  read_sdc -mode $mode $::env(HANDOFF_SDC_$mode)
}
foreach mode $::env(HANDOFF_MODES) {
  set_mode $mode
  write_sdc $out/$::env(DESIGN_NAME)_$mode.sdc
}
