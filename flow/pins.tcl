set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set die_box [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

proc port_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# hooks run inside a proc, so the die edges come in as an argument
proc spread {die names layer edge from to} {
  lassign $die die_lx die_ly die_ux die_uy
  set count [llength $names]
  if {$count == 0} {
    error "no ports to place on the $edge edge"
  }
  set step [expr {($to - $from) / $count}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    switch $edge {
      north {set location [list $position $die_uy]}
      south {set location [list $position $die_ly]}
      east {set location [list $die_ux $position]}
      west {set location [list $die_lx $position]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# bank column, as the macro step places it
set bank_height 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set bank_height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    break
  }
}
set column_height [expr {4 * $bank_height + 3 * 2.0}]
set column_ly [expr {$core_ly + ($core_uy - $core_ly - $column_height) / 2.0}]

# decode: slots west to east on the north edge
set width [expr {$core_ux - $core_lx}]
set north_lx [expr {$core_lx + 0.08 * $width}]
set slot_width [expr {0.84 * $width / 4}]
for {set slot 0} {$slot < 4} {incr slot} {
  set names [list "dec_valid\[$slot\]"]
  for {set bit [expr {48 * $slot}]} {$bit < 48 * $slot + 48} {incr bit} {
    lappend names "dec_op\[$bit\]"
  }
  if {$slot == 2} {
    set names [linsert $names 0 dec_ready]
  }
  set from [expr {$north_lx + $slot * $slot_width}]
  spread $die_box $names M5 north $from [expr {$from + $slot_width}]
}

# dispatch: lo lanes west, hi lanes east, each lane in bit order
set south_lx [expr {$core_lx + 0.06 * $width}]
set lane_width [expr {0.86 * $width / 8}]
set position $south_lx
foreach lane {0 2 4 6 credit 1 3 5 7} {
  if {$lane eq "credit"} {
    set names [port_bits dsp_credit*]
    set span [expr {0.02 * $width}]
  } else {
    set names [list "dsp_valid\[$lane\]"]
    for {set bit [expr {56 * $lane}]} {$bit < 56 * $lane + 56} {incr bit} {
      lappend names "dsp_uop\[$bit\]"
    }
    set span $lane_width
  }
  spread $die_box $names M5 south $position [expr {$position + $span}]
  set position [expr {$position + $span}]
}

# rob: east edge, over the bank column
set rob [concat [port_bits rob_ret_valid] [port_bits rob_ret_idx*] [port_bits rob_flush_valid] \
  [port_bits rob_flush_idx*] [port_bits rob_flush_all]]
set middle [expr {($core_ly + $core_uy) / 2.0}]
spread $die_box $rob M6 east [expr {$middle - 6.0}] [expr {$middle + 6.0}]

# ahb-lite: north part of the west edge
set ahb [port_bits ahb_*]
spread $die_box $ahb M6 west [expr {$core_uy - 0.35 * ($core_uy - $core_ly)}] [expr {$core_uy - 1.0}]

# clocks, resets and scan: west edge below the bank column
set test [concat clk rst_n hclk hresetn scan_en [port_bits scan_in*] [port_bits scan_out*]]
set low_uy [expr {$column_ly - 0.5}]
if {$low_uy - $core_ly < 0.1 * [llength $test]} {
  error "no room for [llength $test] ports below the bank column"
}
spread $die_box $test M4 west [expr {$core_ly + 0.5}] $low_uy

# every port placed
set unplaced 0
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] ni {FIXED PLACED FIRM LOCKED}} {
    puts "port [$bterm getName] is not placed"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced ports are not placed"
}
