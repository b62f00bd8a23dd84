# shift_arcs moves the tables of chosen timing groups by a number of ps. Each
# key of shifts is {pin related kind}, where kind is setup or hold for the
# checks of an input and late or early for the delays of an output, and each
# value is {amount note}. The note goes into a comment above the group. The
# model writer puts the early delays in the groups with an sdf_cond and the
# late ones in those without. Indexes and transitions never move.
proc arc_kind {type early} {
  if {[regexp {^(setup|recovery)_} $type]} {
    return setup
  }
  if {[regexp {^(hold|removal)_} $type]} {
    return hold
  }
  if {[regexp {^(rising_edge|falling_edge|combinational)} $type]} {
    return [expr {$early ? "early" : "late"}]
  }
  return ""
}

proc shift_number {value amount} {
  set sum [format %.4f [expr {$value + $amount}]]
  regsub {\.?0+$} $sum {} sum
  expr {$sum eq "-0" || $sum eq "" ? "0" : $sum}
}

proc shift_values {line amount} {
  set result ""
  while {[regexp -indices {"([^"]*)"} $line -> inside]} {
    lassign $inside first last
    append result [string range $line 0 [expr {$first - 1}]]
    set numbers [split [string range $line $first $last] ,]
    append result [join [lmap number $numbers {shift_number [string trim $number] $amount}] ,]
    set line [string range $line [expr {$last + 1}] end]
  }
  return $result$line
}

proc shift_group {lines amount} {
  set result {}
  set table 0
  set values 0
  foreach line $lines {
    if {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\(} $line]} {
      set table 1
    } elseif {$table && [regexp {^\s*values\s*\(} $line]} {
      set values 1
    }
    if {$values} {
      set line [shift_values $line $amount]
      if {[regexp {\)\s*;\s*$} $line]} {
        set values 0
        set table 0
      }
    }
    lappend result $line
  }
  return $result
}

proc shift_arcs {text shifts} {
  set shifts [dict map {key value} $shifts {
    set key [list {*}$key]
    set value
  }]
  set result {}
  set used {}
  set pin ""
  set group {}
  set depth 0
  foreach line [split $text \n] {
    if {$depth == 0} {
      if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> name]} {
        set pin $name
      }
      if {![regexp {^(\s*)timing\s*\(\s*\)\s*\{} $line -> indent]} {
        lappend result $line
        continue
      }
    }
    lappend group $line
    incr depth [regexp -all {\{} $line]
    incr depth [expr {-[regexp -all {\}} $line]}]
    if {$depth > 0} {
      continue
    }

    # one whole timing group
    set body [join $group \n]
    set related ""
    set type ""
    regexp {related_pin\s*:\s*"([^"]+)"} $body -> related
    regexp {timing_type\s*:\s*([a-z_]+)} $body -> type
    set key [list $pin $related [arc_kind $type [regexp {sdf_cond\s*:} $body]]]
    if {[dict exists $shifts $key]} {
      lassign [dict get $shifts $key] amount note
      lappend result "$indent/* $note */"
      set group [shift_group $group $amount]
      dict incr used $key
    }
    lappend result {*}$group
    set group {}
  }
  if {$depth != 0} {
    error "unbalanced braces in a timing group of pin $pin"
  }
  foreach key [dict keys $shifts] {
    if {![dict exists $used $key]} {
      error "no timing group for [lindex $key 2] of [lindex $key 0] from [lindex $key 1]"
    }
  }
  return [join $result \n]
}
