# tclsh edit_arcs.tcl CASE SOURCE TARGET
# CASE sets shifts as arcs.tcl takes them.
lassign $argv case source target
source [file join [file dirname [info script]] arcs.tcl]
source $case
set stream [open $source]
set text [read $stream]
close $stream
set stream [open $target w]
puts -nonewline $stream [shift_arcs $text $shifts]
close $stream
