source $::env(SCRIPTS_DIR)/load.tcl

set design_file 4_cts.odb
if {[info exists ::env(CLOCK_REPORT_DB)]} {
  set design_file $::env(CLOCK_REPORT_DB)
}
set constraints_file [file rootname $design_file].sdc
if {[info exists ::env(CLOCK_REPORT_SDC)]} {
  set constraints_file $::env(CLOCK_REPORT_SDC)
}
foreach file [list $design_file $constraints_file] {
  if {![file exists $::env(RESULTS_DIR)/$file]} {
    error "clock report: no $::env(RESULTS_DIR)/$file"
  }
}
if {![info exists ::env(CORNERS)] || [llength $::env(CORNERS)] == 0} {
  error "clock report: CORNERS names no corner"
}
load_design $design_file $constraints_file
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the database escapes brackets in names and the timer does not
proc plain {name} {
  return [string map {\\ ""} $name]
}

set block [ord::get_db_block]
set registers {}
foreach cell [all_registers -cells -edge_triggered] {
  dict set registers [get_full_name $cell] 1
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    dict set macros [plain [$inst getName]] 1
  }
}

# clock gates and macros end a search like registers do
proc ends_search {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "BLOCK" || [regexp {^ICG} [$master getName]]}]
}

# registers that a port reaches through logic alone, or that reach it
proc port_registers {block registers port} {
  set found {}
  set bterm [$block findBTerm $port]
  set pending [list [$bterm getNet]]
  set seen {}
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  for {set next_index 0} {$next_index < [llength $pending]} {incr next_index} {
    set net [lindex $pending $next_index]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [plain [$inst getName]]
      if {[dict exists $registers $name]} {
        dict set found $name 1
        continue
      }
      if {[ends_search $inst]} {
        continue
      }
      foreach next [$inst getITerms] {
        if {$forward ? [$next isOutputSignal] : [$next isInputSignal]} {
          lappend pending [$next getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

set interfaces {dec dsp rob}
set port_groups {}
foreach interface $interfaces {
  set members {}
  foreach bterm [$block getBTerms] {
    if {[string match "${interface}_*" [$bterm getName]]} {
      foreach name [port_registers $block $registers [$bterm getName]] {
        dict set members $name 1
      }
    }
  }
  if {[dict size $members] == 0} {
    error "clock report: no register found at the $interface ports"
  }
  dict set port_groups $interface $members
}

# a clock whose port still fans out to many pins has no tree
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    set loads [llength [$net getITerms]]
    if {$loads > 16} {
      error "clock report: [get_name $clock] has no tree, its port drives $loads pins"
    }
  }
}

# arrival of the rising edge at each clock pin, midway between early and late
set arrivals {}
set owners {}
set macro_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set pin_name [get_full_name $pin]
  set inst_name [get_full_name [$pin instance]]
  dict set owners $pin_name $inst_name
  foreach corner $::env(CORNERS) {
    sta::with_output_to_variable text {
      report_arrival -scene $corner -digits 4 $pin
    }
    if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
      error "clock report: arrival at $pin_name not understood: $text"
    }
    dict set arrivals $clock $corner $pin_name [expr {($early + $late) / 2.0}]
  }
  if {[dict exists $macros $inst_name]} {
    dict set macro_pins $pin_name 1
  }
}

proc summary {values} {
  set count [llength $values]
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [format "%6d  %7.1f  %7.1f  %7.1f  %7.1f" $count [lindex $sorted 0] $mean [lindex $sorted end] \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

puts ""
puts "clock insertion delay of $design_file in ps, rising edge, midway between early and late arrival"
puts [format "%-6s  %-6s  %-10s  %6s  %7s  %7s  %7s  %7s" clock corner registers count min mean max skew]
set rows 0
dict for {clock by_corner} $arrivals {
  foreach corner $::env(CORNERS) {
    if {![dict exists $by_corner $corner]} {
      error "clock report: no arrival of $clock at the $corner corner"
    }
    set pins [dict get $by_corner $corner]
    set groups [list all {} banks {} ports {}]
    foreach interface $interfaces {
      dict set groups $interface {}
    }
    dict for {name time} $pins {
      if {[dict exists $macro_pins $name]} {
        dict lappend groups banks $time
        continue
      }
      dict lappend groups all $time
      set at_port 0
      foreach interface $interfaces {
        if {[dict exists $port_groups $interface [dict get $owners $name]]} {
          dict lappend groups $interface $time
          set at_port 1
        }
      }
      if {$at_port} {
        dict lappend groups ports $time
      }
    }
    if {[llength [dict get $groups all]] == 0} {
      error "clock report: $clock reaches no register"
    }
    dict for {group values} $groups {
      if {[llength $values] > 0} {
        puts [format "%-6s  %-6s  %-10s  %s" $clock $corner $group [summary $values]]
        incr rows
      }
    }
  }
}
puts "clock report: $rows rows, [dict size $arrivals] clocks, corners $::env(CORNERS)"

# banks: lead of their clock pins on the registers that launch into them, and
# the worst hold into them, at each corner with the tap as built
set bank_inputs [get_pins -hierarchical {*u_ram/wen_in *u_ram/ren_in *u_ram/waddr_in* *u_ram/raddr_in* *u_ram/wdata_in*}]
if {[llength $bank_inputs] == 0} {
  error "clock report: no bank input pins"
}
set launch_pins {}
foreach pin [get_fanin -to $bank_inputs -startpoints_only -flat] {
  if {[string match */CLK [get_full_name $pin]]} {
    lappend launch_pins [get_full_name $pin]
  }
}
puts ""
puts "banks of $design_file in ps: lead on [llength $launch_pins] launching registers, worst hold slack into them"
puts [format "%-6s  %7s  %7s  %7s  %9s  %s" corner launch bank lead hold endpoint]
foreach corner $::env(CORNERS) {
  set launch {}
  foreach name $launch_pins {
    lappend launch [dict get $arrivals clk $corner $name]
  }
  set bank {}
  dict for {name time} [dict get $arrivals clk $corner] {
    if {[dict exists $macro_pins $name]} {
      lappend bank $time
    }
  }
  set launch_mean [expr {[tcl::mathop::+ {*}$launch] / [llength $launch]}]
  set bank_mean [expr {[tcl::mathop::+ {*}$bank] / [llength $bank]}]
  set path [lindex [find_timing_paths -path_delay min -scene $corner -to $bank_inputs] 0]
  if {$path eq ""} {
    error "clock report: no hold path into the banks at $corner"
  }
  puts [format "%-6s  %7.1f  %7.1f  %7.1f  %9.1f  %s" $corner $launch_mean $bank_mean \
    [expr {$launch_mean - $bank_mean}] [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
