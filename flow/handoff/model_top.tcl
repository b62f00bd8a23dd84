# the model alone in a top that wires its ports through
read_liberty $model_lib

# ports from the netlist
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
if {[llength $ports] == 0} {
  error "no ports found in $views/$design.v"
}
# one top for each corner, since the corners can be built side by side
set top [open $checks/top_$corner.v w]
puts $top "module ${design}_top ([join $ports {, }]);"
puts $top [join $header \n]
puts $top "  $design u_$design ([join $connections {, }]);"
puts $top "endmodule"
close $top
read_verilog $checks/top_$corner.v
link_design ${design}_top

# Constraints as the flat block read them, with the clocks propagated. The
# 5% derates stay, because the model's output arcs are written without them
# and the chip applies its own. The lines that name the bank's library are
# left out, since the top has no bank.
set stream [open $checks/func_no_driver.sdc]
set sdc $checks/top_$corner.sdc
set target [open $sdc w]
set left_out 0
foreach line [split [read $stream] \n] {
  if {[regexp {get_lib_cells} $line]} {
    incr left_out
    continue
  }
  puts $target $line
}
close $stream
close $target
if {$left_out == 0} {
  error "no bank derate found in func_no_driver.sdc"
}
read_sdc $sdc
set_propagated_clock [all_clocks]
