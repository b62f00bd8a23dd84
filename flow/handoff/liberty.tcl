source [file join [file dirname [info script]] load.tcl]
read_spef $out/$::env(DESIGN_NAME)_$corner.spef

# The model would count the input driver into every arc and show the top
# more hold than it has, so the constraints are read without set_driving_cell.
set checks $::env(HANDOFF_CHECK_DIR)
file mkdir $checks
set source [open $::env(PROJECT_ROOT)/constraints/func.sdc]
set sdc $checks/func_no_driver.sdc
set target [open $sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell\y} $line]} {
    puts $target $line
  }
}
close $source
close $target

set ::clock_tree_built 1
read_sdc $sdc
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $out/$::env(DESIGN_NAME)_$corner.lib

source [file join [file dirname [info script]] port_slack.tcl]
write_port_slack $checks/flat_$corner.txt

# clock arrival at each reference pin, which the top adds to its port delays
write_sdc $checks/func_$corner.sdc
set stream [open $checks/func_$corner.sdc]
set written [read $stream]
close $stream
set latency [open $checks/latency_$corner.txt w]
foreach {-> clock pin} [regexp -all -inline -- {-clock \[get_clocks \{(\S+)\}\] \S+ -add_delay -reference_pin \[get_pins \{([^\}]+)\}\]} $written] {
  if {[info exists seen($clock)]} {
    continue
  }
  set seen($clock) $pin
  foreach delay {max min} {
    set path [lindex [find_timing_paths -from [get_pins $pin] -path_delay $delay] 0]
    set start [lindex [get_property $path points] 0]
    puts $latency "$clock $delay [format %.1f [get_property $start arrival]] $pin"
  }
}
close $latency
if {[array size seen] != [llength [all_clocks]]} {
  error "reference pins found for [array names seen] only"
}
