# The block's model, in a top that only wires its ports through, timed with
# the constraints that the flat block had when the model was written. Each
# port's worst setup and hold slack must come within the tolerance of the
# flat figure of the same corner.
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_DIR)
set checks $::env(HANDOFF_CHECK_DIR)
set design $::env(DESIGN_NAME)
set tolerance 5.0

set model_lib $views/${design}_$corner.lib
source [file join [file dirname [info script]] model_top.tcl]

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
