# The view must never read more slack at a port than the flat block, and the
# model writer leaves out some arcs (the CON to SN arc of the full adders
# behind dsp_credit). Each round times the model in the readback top, raises
# every arc whose port figure reads above the flat block of the writing session
# by the difference, and writes the view once a round finds nothing to raise.
# The chip derates the output arcs, so a shortened early arc can leave a small
# remainder for the next round.
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_DIR)
set checks $::env(HANDOFF_CHECK_DIR)
set design $::env(DESIGN_NAME)

# the record and the working copy start afresh with each model written
set record_file $checks/margin_$corner.txt
set round 1
if {[file exists $record_file]} {
  set stream [open $record_file]
  incr round [regexp -all -line {^round \d+:} [read $stream]]
  close $stream
}
set model_lib $checks/margin_$corner.lib
if {$round == 1} {
  file copy -force $checks/written_$corner.lib $model_lib
}
source [file join [file dirname [info script]] model_top.tcl]
source [file join [file dirname [info script]] port_slack.tcl]
source [file join [file dirname [info script]] arcs.tcl]
set model [port_slack]

# flat figures of the session that wrote the model
set stream [open $checks/flat_$corner.txt]
set flat {}
foreach line [split [string trim [read $stream]] \n] {
  dict set flat [lrange $line 0 2] [lrange $line 3 4]
}
close $stream
if {[dict size $flat] == 0} {
  error "no flat figures in $checks/flat_$corner.txt"
}

set clock_pins {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "clock [get_name $clock] has [llength $sources] sources"
  }
  dict set clock_pins [get_name $clock] [get_full_name [lindex $sources 0]]
}
set outputs [lmap port [all_outputs] {get_full_name $port}]

# shifts of this round
# An input's check is raised, an output's late arc lengthened for setup and its
# early arc shortened for hold. Amounts are rounded up to 0.01 ps, the
# resolution of the written tables.
set record [open $record_file a]
set shifts {}
dict for {key value} $model {
  if {![dict exists $flat $key]} {
    continue
  }
  lassign $key port check clock
  lassign [dict get $flat $key] launch flat_slack
  set model_slack [lindex $value 1]
  set difference [expr {$model_slack - $flat_slack}]
  if {$difference <= 0} {
    continue
  }
  set amount [expr {ceil($difference * 100.0 - 1e-6) / 100.0}]
  if {$port in $outputs} {
    if {![dict exists $clock_pins $launch]} {
      error "$port $check: launched by $launch, which is no clock of the model"
    }
    set related [dict get $clock_pins $launch]
    set kind [expr {$check eq "setup" ? "late" : "early"}]
    set shift [expr {$check eq "setup" ? $amount : -$amount}]
  } else {
    set related [dict get $clock_pins $clock]
    set kind $check
    set shift $amount
  }
  set arc [list $port $related $kind]
  if {[dict exists $shifts $arc] && abs([lindex [dict get $shifts $arc] 0]) >= $amount} {
    continue
  }
  set note [format "margin %+.2f ps: %s %s from %s read %.3f ps above the flat block" \
              $shift $check $clock $launch $difference]
  dict set shifts $arc [list $shift $note]
  puts $record [format "  %-20s %-5s %-4s from %-4s flat %9.3f model %9.3f shift %+7.2f %s" \
                  $port $check $clock $launch $flat_slack $model_slack $shift $kind]
}
set largest 0.0
foreach value [dict values $shifts] {
  set largest [expr {max($largest, abs([lindex $value 0]))}]
}
set summary [format "round %d: %d arcs shifted at %s, largest %.2f ps" $round [dict size $shifts] $corner $largest]
puts $record $summary
close $record
puts $summary

set stream [open $model_lib]
set text [read $stream]
close $stream
if {[dict size $shifts] > 0} {
  set text [shift_arcs $text $shifts]
  set stream [open $model_lib w]
  puts -nonewline $stream $text
  close $stream
} else {
  set count [regexp -all {/\* margin } $text]
  set comment "$count timing groups shifted to the flat block's port slack at $corner by the margin step of the hand-off"
  if {![regsub {comment : "[^"]*";} $text "comment : \"$comment\";" text]} {
    error "no library comment in $model_lib"
  }
  set stream [open $views/${design}_$corner.lib w]
  puts -nonewline $stream $text
  close $stream
  puts "view written with $count timing groups shifted"
}
