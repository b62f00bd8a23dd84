source [file join [file dirname [info script]] load.tcl]

# The platform has one set of extraction rules, so the three corners get the
# same parasitics. Each file is written all the same so that every corner
# reads a SPEF of its own name.
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach name $::env(HANDOFF_CORNERS) {
  write_spef $out/$::env(DESIGN_NAME)_$name.spef
}
