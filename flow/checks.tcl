set block [ord::get_db_block]
set failures {}

# unconstrained endpoints: check_setup also lists endpoints that only a
# set_max_delay bounds (the reset synchronizers), so each is timed once more
sta::with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints
}
set unconstrained {}
if {[regexp {There (are|is) ([0-9]+) unconstrained endpoint} $setup_report -> verb count]} {
  set listed [lrange [split $setup_report "\n"] 1 end]
  if {$count > 100} {
    puts $setup_report
    lappend failures "$count unconstrained endpoints"
  } else {
    foreach line $listed {
      set endpoint [string trim $line]
      if {$endpoint eq ""} {
        continue
      }
      set pins [get_pins -quiet [string map {[ \\[ ] \\]} $endpoint]]
      sta::with_output_to_variable path_report {
        report_checks -to $pins -format end
      }
      if {[llength $pins] != 1 || ![regexp {\((MET|VIOLATED)\)} $path_report]} {
        lappend unconstrained $endpoint
      }
    }
  }
}
foreach endpoint $unconstrained {
  puts "unconstrained endpoint: $endpoint"
}
if {[llength $unconstrained] > 0} {
  lappend failures "[llength $unconstrained] unconstrained endpoints"
}

# constraints that match nothing: the SDC is read again with counting queries
set ::flow_check_misses {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query flow_check_$query
  proc $query {args} [string map [list QUERY $query] {
    set result [flow_check_QUERY {*}$args]
    if {[llength $result] == 0} {
      lappend ::flow_check_misses "QUERY $args"
    }
    return $result
  }]
}
set sdc_status [catch {read_sdc $::env(FLOW_SDC_FILE)} sdc_error]
foreach query $queries {
  rename $query {}
  rename flow_check_$query $query
}
if {$sdc_status} {
  lappend failures "the SDC cannot be read again: $sdc_error"
}
foreach miss $::flow_check_misses {
  puts "matches nothing: $miss"
}
if {[llength $::flow_check_misses] > 0} {
  lappend failures "[llength $::flow_check_misses] constraint queries match nothing"
}

# macros: placed, inside the core, clear of each other and of the keep-out
set core [$block getCoreArea]
set keepouts {}
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M1"} {
    lappend keepouts [$obstruction getBBox]
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  lappend failures "no macro in the design"
}
proc boxes_overlap {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set inst [lindex $macros $i]
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
    lappend failures "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach keepout $keepouts {
    if {[boxes_overlap $box $keepout]} {
      lappend failures "macro $name overlaps the keep-out"
    }
  }
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [lindex $macros $j]
    if {[boxes_overlap $box [$other getBBox]]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

# supply pins on supply nets, and each supply net in one piece
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$loose < 10} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr loose
    }
  }
}
if {$loose > 0} {
  lappend failures "$loose supply pins unconnected"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  # cells are not legal yet when this runs, so the grid is checked as at the floorplan
  if {[catch {check_power_grid -net [$net getName] -floorplanning} grid_result] || $grid_result != 1} {
    lappend failures "supply net [$net getName] is not connected throughout"
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "flow check failed: $failure"
  }
  error "flow checks failed: [join $failures {; }]"
}
puts "flow checks passed: endpoints constrained, constraints matched, [llength $macros] macros legal, supplies connected"
