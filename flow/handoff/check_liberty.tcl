# The block's model, in a top that only wires its ports through, timed
# with the same port budgets as the flat block. Each worst port slack must
# come within the tolerance of the flat figure of the same corner.
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_DIR)
set checks $::env(HANDOFF_CHECK_DIR)
set design $::env(DESIGN_NAME)
set tolerance 5.0

read_liberty $views/${design}_$corner.lib

# top from the netlist's port list
set stream [open $views/$design.v]
set header {}
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range port]} {
    lappend header "  $direction $range$port;"
    lappend connections ".$port\($port\)"
    lappend ports $port
  } elseif {[llength $header] > 0} {
    break
  }
}
close $stream
set top [open $checks/top.v w]
puts $top "module ${design}_top ([join $ports {, }]);"
puts $top [join $header \n]
puts $top "  $design u_$design ([join $connections {, }]);"
puts $top "endmodule"
close $top
read_verilog $checks/top.v
link_design ${design}_top

# clock arrival at the flat block's reference pins
set stream [open $checks/latency_$corner.txt]
foreach line [split [string trim [read $stream]] \n] {
  lassign $line clock delay arrival
  set latency($clock,$delay) $arrival
}
close $stream

# Port budgets of the hand-off SDC. The top's clocks are ideal, so each
# delay moves by the arrival at its reference pin. Derates and the lines
# that name the block's inside are left out, because the model has them.
set stream [open $views/${design}_func.sdc]
set kept 0
foreach line [split [regsub -all {\\\n\s*} [read $stream] { }] \n] {
  if {[regexp {^\s*(#|$)} $line] || [regexp {set_timing_derate|set_driving_cell|get_pins|get_cells|get_lib_cells} $line]} {
    if {[regexp {^set_(input|output)_delay\s+(\S+)\s+-clock \[get_clocks \{(\S+)\}\]\s+-(min|max)\s+(.*)-reference_pin \[get_pins \{[^\}]+\}\]\s+(.*)$} \
           $line -> direction value clock delay middle ports]} {
      set shift $latency($clock,$delay)
      set value [expr {$direction eq "input" ? $value + $shift : $value - $shift}]
      eval [list set_${direction}_delay $value -clock [get_clocks $clock] -$delay] $middle $ports
      incr kept
    }
    continue
  }
  eval $line
  incr kept
}
close $stream
puts "$kept constraints applied"

source [file join [file dirname [info script]] port_slack.tcl]
set model [port_slack]
write_port_slack $checks/model_$corner.txt

# compare with the flat figures
set stream [open $checks/flat_$corner.txt]
set failures 0
foreach line [split [string trim [read $stream]] \n] {
  set flat [lindex $line end]
  set key [lrange $line 0 end-1]
  if {![dict exists $model $key]} {
    puts "FAIL $key: flat $flat, no path in the model"
    incr failures
    continue
  }
  set slack [dict get $model $key]
  set difference [expr {$slack - $flat}]
  set verdict [expr {abs($difference) <= $tolerance ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%-4s %-20s flat %8.1f model %8.1f difference %6.1f" $verdict $key $flat $slack $difference]
}
close $stream
if {$failures > 0} {
  error "$failures port figures of the $corner model differ from the flat block by more than $tolerance ps"
}
puts "model of $corner within $tolerance ps of the flat block"
