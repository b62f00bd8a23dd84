# The block's model, in a top that only wires its ports through, timed with
# the constraints that the flat block had when the model was written. Each
# port's worst setup and hold slack must come within the tolerance of the
# flat figure of the same corner.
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
if {[llength $ports] == 0} {
  error "no ports found in $views/$design.v"
}
set top [open $checks/top.v w]
puts $top "module ${design}_top ([join $ports {, }]);"
puts $top [join $header \n]
puts $top "  $design u_$design ([join $connections {, }]);"
puts $top "endmodule"
close $top
read_verilog $checks/top.v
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

source [file join [file dirname [info script]] port_slack.tcl]
set model [port_slack]
write_port_slack $checks/model_$corner.txt

# compare with the flat figures
# A path launched by another clock or by none is a crossing or a reset
# input. Its bound ignores clock latency, which the model has folded into
# its arcs, so it is listed and not judged.
set stream [open $checks/flat_$corner.txt]
set flat {}
foreach line [split [string trim [read $stream]] \n] {
  dict set flat [lrange $line 0 2] [lrange $line 3 4]
}
close $stream
if {[dict size $flat] == 0} {
  error "no flat figures in $checks/flat_$corner.txt"
}
set outputs [lmap port [all_outputs] {get_full_name $port}]
set report [open $checks/compare_$corner.txt w]
set failures 0
set judged 0
set worst {}
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $model]]] {
  lassign $key port check clock
  if {![dict exists $flat $key] || ![dict exists $model $key]} {
    set side [expr {[dict exists $flat $key] ? "model" : "flat block"}]
    puts $report "FAIL  $key: no path in the $side"
    incr failures
    continue
  }
  lassign [dict get $flat $key] launch flat_slack
  lassign [dict get $model $key] model_launch model_slack
  set difference [expr {$model_slack - $flat_slack}]
  set line [format "%-20s %-5s %-4s from %-4s flat %8.1f model %8.1f difference %6.1f" \
              $port $check $clock $launch $flat_slack $model_slack $difference]
  if {$launch ne $clock || $model_launch ne $launch} {
    puts $report "bound $line"
    continue
  }
  incr judged
  set direction [expr {$port in $outputs ? "output" : "input"}]
  set group "$check $clock $direction"
  if {![dict exists $worst $group] || abs($difference) > abs([lindex [dict get $worst $group] 0])} {
    dict set worst $group [list $difference $port]
  }
  if {abs($difference) > $tolerance} {
    puts $report "FAIL  $line"
    incr failures
  } else {
    puts $report "pass  $line"
  }
}
close $report

set stream [open $checks/compare_$corner.txt]
foreach line [split [read $stream] \n] {
  if {[regexp {^(FAIL|bound)} $line]} {
    puts $line
  }
}
close $stream
dict for {group value} $worst {
  puts [format "largest difference %-20s %6.1f ps at %s" $group {*}$value]
}
puts "$judged port figures compared at $corner, $failures beyond $tolerance ps"
if {$failures > 0} {
  error "$failures port figures of the $corner model differ from the flat block by more than $tolerance ps"
}
puts "model of $corner within $tolerance ps of the flat block"
