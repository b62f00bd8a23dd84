source [file join [file dirname [info script]] load.tcl]
read_spef $out/$::env(DESIGN_NAME)_$corner.spef

# The model would count the input driver into every arc and show the top
# more hold than it has, so the constraints are read without set_driving_cell.
set checks $::env(HANDOFF_CHECK_DIR)
file mkdir $checks
set source [open $::env(HANDOFF_SDC_func)]
set sdc $checks/func_no_driver.sdc
set target [open $sdc.$corner w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell\y} $line]} {
    puts $target $line
  }
}
close $source
close $target
set stream [open $sdc.$corner]
if {[regexp {set_driving_cell} [read $stream]]} {
  error "set_driving_cell left in $sdc.$corner"
}
close $stream

# The sessions of the other corners read this file too, so it is replaced
# whole and never seen half written.
file rename -force $sdc.$corner $sdc

# Read as before the tree, the port budgets count from the clock at the port
# and not from a register inside, which the top of the readback can name too.
read_sdc $sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
# The view itself is written by margin.tcl from this model.
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $checks/written_$corner.lib

source [file join [file dirname [info script]] port_slack.tcl]
write_port_slack $checks/flat_$corner.txt

# mean clock arrival, to move the specification's port budgets to the clock port
set ::clock_tree_built 1
set stream [open $checks/arrival_$corner.txt w]
foreach clock [all_clocks] {
  set pin [lindex [at_mean_arrival $clock] 3]
  if {$pin eq ""} {
    error "no register near the mean arrival of [get_name $clock]"
  }
  puts $stream [format "%s %.1f %.1f %s" [get_name $clock] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
close $stream
