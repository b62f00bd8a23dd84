# port delays follow the mean arrival of the built tree, so the SDC is read
# again behind it before the flow repairs timing
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lead $::env(BANK_CLOCK_LEAD)

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc late_arrival {name} {
  set value [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $value] || $value < -1e9} {
    error "no clock arrival at $name"
  }
  return $value
}

# launching registers of the banks
set bank_inputs [get_pins -hierarchical {*u_ram/wen_in *u_ram/ren_in *u_ram/waddr_in* *u_ram/raddr_in* *u_ram/wdata_in*}]
set ::launch_pins {}
foreach pin [get_fanin -to $bank_inputs -startpoints_only -flat] {
  if {[string match */CLK [get_full_name $pin]]} {
    lappend ::launch_pins [get_full_name $pin]
  }
}
if {[llength $::launch_pins] == 0} {
  error "no register launches into the banks"
}
proc launch_mean {} {
  set total 0.0
  foreach name $::launch_pins {
    set total [expr {$total + [late_arrival $name]}]
  }
  return [expr {$total / [llength $::launch_pins]}]
}
set target [expr {[launch_mean] - $lead}]
puts [format "bank tap: %d launching registers, mean arrival %.1f ps, target %.1f ps" \
  [llength $::launch_pins] [launch_mean] $target]

# the banks' branch starts at the clock port, beside the root of the register
# tree, so that its wires load no net of that tree: a trunk buffer there
# drives one buffer beside each bank's clock pins
set clock_net [$block findNet $::env(BANK_CLOCK)]
set banks {}
foreach iterm $::bank_clock_pins {
  dict lappend banks [$iterm getInst] $iterm
}
set bank_location {}
dict for {bank iterms} $banks {
  set pins {}
  foreach iterm $iterms {
    $iterm connect $clock_net
    lappend pins [get_pins [pin_name $iterm]]
  }
  set box [$bank getBBox]
  set pin_box [[lindex $iterms 0] getBBox]
  set pins_west [expr {[$pin_box xMin] < [$box xMin] + [$box dx] / 2}]
  set x [expr {$pins_west ? [$box xMin] - 2 * $dbu : [$box xMax] + 2 * $dbu}]
  set location [list [expr {double($x) / $dbu}] [expr {double([$pin_box yMin]) / $dbu}]]
  dict set bank_location $bank $location
  insert_buffer -buffer_cell $::env(BANK_TAP_CELL) -load_pins $pins -location $location \
    -buffer_name bank_tap_buffer -net_name bank_tap_net
}
set root ""
set trunk_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match bank_tap_buffer* [$inst getName]]} {
    lappend trunk_pins [get_pins [pin_name $iterm]]
  } elseif {[$iterm isInputSignal]} {
    set root $inst
  }
}
if {$root eq "" || [llength $trunk_pins] != [dict size $banks]} {
  error "the clock port does not drive the tree root and the bank buffers alone"
}
lassign [centre $root] root_x root_y
insert_buffer -buffer_cell $::env(BANK_TRUNK_CELL) -load_pins $trunk_pins \
  -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]] \
  -buffer_name bank_trunk_buffer -net_name bank_trunk_net
puts "bank tap: trunk beside [$root getName], [llength $trunk_pins] bank buffers"

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$net getName] has no driver"
}

# delay buffers ahead of each bank buffer, one a pass, until the bank is no
# more than 7 ps early
for {set pass 1} {$pass <= 20} {incr pass} {
  estimate_parasitics -placement
  set target [expr {[launch_mean] - $lead}]
  set added 0
  dict for {bank iterms} $banks {
    set arrival [late_arrival [pin_name [lindex $iterms 0]]]
    if {$arrival >= $target - 7.0} {
      continue
    }
    set head [[net_driver [[lindex $iterms 0] getNet]] getInst]
    while {[regexp {^bank_(tap|delay)_buffer} [[[net_driver [[$head findITerm A] getNet]] getInst] getName]]} {
      set head [[net_driver [[$head findITerm A] getNet]] getInst]
    }
    insert_buffer -buffer_cell $::env(BANK_DELAY_CELL) -load_pins [get_pins [pin_name [$head findITerm A]]] \
      -location [dict get $bank_location $bank] -buffer_name bank_delay_buffer -net_name bank_delay_net
    incr added
  }
  puts [format "bank tap: pass %d, target %.1f ps, %d delay buffers added" $pass $target $added]
  if {$added == 0} {
    break
  }
}
detailed_placement
estimate_parasitics -placement

set launch_mean [launch_mean]
foreach iterm $::bank_clock_pins {
  set arrival [late_arrival [pin_name $iterm]]
  puts [format "bank tap: %s at %.1f ps, %.1f ps ahead of the launching registers" [pin_name $iterm] \
    $arrival [expr {$launch_mean - $arrival}]]
}

repair_timing_helper
detailed_placement
check_placement -verbose
