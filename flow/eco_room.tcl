read_db $::env(ECO_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]

proc say {line} {
  puts $line
  puts $::report $line
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]]
}

proc is_removable {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# timing views at the router's corner and at the typical one
set lib_dir [expr {[info exists ::env(ECO_LIB_DIR)] ? $::env(ECO_LIB_DIR) : "$::env(FLOW_HOME)/platforms/asap7/lib/NLDM"}]
define_corners slow typical
foreach {corner tag} {slow SS typical TT} {
  set files [glob -nocomplain $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_${tag}_*]
  if {[llength $files] != 15} {
    error "expected 15 Liberty files at $tag in $lib_dir, found [llength $files]"
  }
  foreach file $files {
    read_liberty -corner $corner $file
  }
  read_liberty -corner $corner $lib_dir/fakeregfile_32x46.lib
}
read_sdc $::env(ECO_SDC)
foreach corner {slow typical} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# instances by name
array set by_name {}
foreach inst [$block getInsts] {
  set by_name([plain_name $inst]) $inst
}
proc named {pattern} {
  set found {}
  foreach name [array names ::by_name -regexp $pattern] {
    lappend found $::by_name($name)
  }
  if {[llength $found] == 0} {
    error "no instance matches $pattern"
  }
  return $found
}

proc pins_of {insts names} {
  set iterms {}
  foreach inst $insts {
    foreach name $names {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL"} {
        lappend iterms $iterm
      }
    }
  }
  if {[llength $iterms] == 0} {
    error "none of the pins $names found"
  }
  return $iterms
}

# combinational cells behind the given inputs, up to registers, macros and
# ports, and at most the given number of logic levels deep
proc fanin_cone {iterms levels} {
  set cone {}
  array set seen {}
  for {set level 0} {$level < $levels && [llength $iterms] > 0} {incr level} {
    set following {}
    foreach iterm $iterms {
      set net [$iterm getNet]
      if {$net eq "NULL" || [info exists seen($net)] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set seen($net) 1
      set driver [output_iterm $net]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[info exists seen($inst)] || [is_register $inst] || [[$inst getMaster] getType] eq "BLOCK"} {
        continue
      }
      set seen($inst) 1
      lappend cone $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend following $input
        }
      }
    }
    set iterms $following
  }
  return $cone
}

# regions: registers with the last two logic levels ahead of them, and the
# fire decision with its whole cone, which is about a hundred cells
set levels 2
set fire_registers [concat [named {^u_rename\.r_valid}] [named {^u_rename\.u_cg\.}]]
set pick_registers [named {^u_free\.pick(_count)?\[}]
set free_registers [named {^u_free\.}]
set free_cone [fanin_cone [pins_of $free_registers {D}] $levels]
set crack_registers [named {^u_decode\.(c_|g_crack|u_crack_cg)}]
set crack_cone [fanin_cone [pins_of $crack_registers {D ENA}] $levels]
set regions [list \
  decision [lsort -unique [concat $fire_registers [fanin_cone [pins_of $fire_registers {D ENA}] 1000]]] \
  pick [lsort -unique [concat $pick_registers [fanin_cone [pins_of $pick_registers {D}] $levels]]] \
  free [lsort -unique [concat $free_registers $free_cone]] \
  crack [lsort -unique [concat $crack_registers $crack_cone]]]
say "database $::env(ECO_DATABASE)"
foreach {name cells} $regions {
  foreach inst $cells {
    if {![$inst isPlaced]} {
      error "[plain_name $inst] of region $name is not placed"
    }
  }
}
foreach {name cells} $regions {
  set count 0
  foreach inst $cells {
    incr count [is_register $inst]
  }
  say [format "region %s: %d registers and clock gates, %d other cells" $name $count [expr {[llength $cells] - $count}]]
}

# rows and the cells that a new cell can not take
set rows {}
set row_height 0
set site_width 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set site_width [[$row getSite] getWidth]
}
if {[dict size $rows] == 0} {
  error "no placement rows"
}
set row_base [lindex [lsort -integer [dict keys $rows]] 0]
set occupied {}
set removable 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  if {[is_removable $inst]} {
    incr removable
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend occupied $y [list [$box xMin] [$box xMax]]
  }
}

proc merge {intervals} {
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    if {[llength $merged] > 0 && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}

proc intersect {first second} {
  set result {}
  foreach a $first {
    foreach b $second {
      set low [expr {max([lindex $a 0], [lindex $b 0])}]
      set high [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$low < $high} {
        lappend result [list $low $high]
      }
    }
  }
  return [merge $result]
}

proc subtract {intervals holes} {
  set result {}
  foreach interval $intervals {
    lassign $interval low high
    foreach hole $holes {
      lassign $hole hole_low hole_high
      if {$hole_high <= $low || $hole_low >= $high} {
        continue
      }
      if {$hole_low > $low} {
        lappend result [list $low $hole_low]
      }
      set low [expr {max($low, $hole_high)}]
    }
    if {$low < $high} {
      lappend result [list $low $high]
    }
  }
  return $result
}

# free sites within the margin of a set of cells, row by row
set room_margin [expr {round(10.0 * $dbu)}]
set small_gate [[[ord::get_db] findMaster NAND2x1_ASAP7_75t_L] getWidth]
set flop_width [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getWidth]
proc room {cells} {
  global rows occupied row_height site_width room_margin
  set window {}
  foreach inst $cells {
    set box [$inst getBBox]
    set low [expr {[$box yMin] - $room_margin}]
    set high [expr {[$box yMax] + $room_margin}]
    set first [expr {$low - ($low - $::row_base) % $row_height}]
    for {set y $first} {$y < $high} {incr y $row_height} {
      if {[dict exists $rows $y]} {
        dict lappend window $y [list [expr {[$box xMin] - $room_margin}] [expr {[$box xMax] + $room_margin}]]
      }
    }
  }
  set row_length 0
  set free_length 0
  set flop_gaps 0
  dict for {y intervals} $window {
    set inside [intersect [merge $intervals] [merge [dict get $rows $y]]]
    set cells [expr {[dict exists $occupied $y] ? [merge [dict get $occupied $y]] : {}}]
    foreach interval $inside {
      incr row_length [expr {[lindex $interval 1] - [lindex $interval 0]}]
    }
    foreach gap [subtract $inside $cells] {
      set length [expr {([lindex $gap 1] - [lindex $gap 0]) / $site_width * $site_width}]
      incr free_length $length
      incr flop_gaps [expr {$length / $::flop_width}]
    }
  }
  return [list $row_length $free_length $flop_gaps]
}

say [format "removable fill and decap: %d cells; site %.3f x %.3f um; small gate (NAND2x1) %d sites; scan flop (SDFHx1) %d sites" \
  $removable [expr {double($site_width) / $dbu}] [expr {double($row_height) / $dbu}] \
  [expr {$small_gate / $site_width}] [expr {$flop_width / $site_width}]]
say "room within 10 um"
say [format "%-12s %10s %10s %6s %10s %10s %12s" region rows/um2 free/um2 util sites gates flop_slots]
set row_length 0
set free_length 0
dict for {y intervals} $rows {
  set inside [merge $intervals]
  set cells [expr {[dict exists $occupied $y] ? [merge [dict get $occupied $y]] : {}}]
  foreach interval $inside {
    incr row_length [expr {[lindex $interval 1] - [lindex $interval 0]}]
  }
  foreach gap [subtract $inside $cells] {
    incr free_length [expr {[lindex $gap 1] - [lindex $gap 0]}]
  }
}
say [format "%-12s %10.1f %10.1f %5.1f%%" core [expr {double($row_length) * $row_height / $dbu / $dbu}] \
  [expr {double($free_length) * $row_height / $dbu / $dbu}] [expr {100.0 * (1.0 - double($free_length) / $row_length)}]]
set fire [concat [dict get $regions decision] [dict get $regions pick]]
foreach {name cells} [concat $regions [list fire $fire fire+free [concat $fire [dict get $regions free]] \
    all [concat {*}[dict values $regions]]]] {
  lassign [room [lsort -unique $cells]] row_length free_length flop_gaps
  set row_area [expr {double($row_length) * $row_height / $dbu / $dbu}]
  set free_area [expr {double($free_length) * $row_height / $dbu / $dbu}]
  say [format "%-12s %10.1f %10.1f %5.1f%% %10d %10d %12d" $name $row_area $free_area \
    [expr {100.0 * (1.0 - $free_area / $row_area)}] [expr {$free_length / $site_width}] \
    [expr {$free_length / $small_gate}] $flop_gaps]
}

# clock leaves: the nets on register clock pins, with their drivers
set leaves {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  if {![dict exists $leaves $net]} {
    set driver [output_iterm $net]
    if {$driver eq "NULL"} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      error "clock net [$net getName] is not routed"
    }
    dict set leaves $net [$driver getInst]
  }
}

# cells of a region on a grid of 2 um tiles, for distance queries
set tile [expr {2 * $dbu}]
proc tiles {cells} {
  set grid {}
  foreach inst $cells {
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set i [expr {[$box xMin] / $::tile}]} {$i <= [$box xMax] / $::tile} {incr i} {
      for {set j [expr {[$box yMin] / $::tile}]} {$j <= [$box yMax] / $::tile} {incr j} {
        dict lappend grid $i,$j $corners
      }
    }
  }
  return $grid
}

# largest of the x and y distances from an instance to the nearest cell
# of a region, or -1 beyond the limit
proc gap {inst grid limit} {
  set box [$inst getBBox]
  set best -1
  set reach [expr {$limit / $::tile + 1}]
  set centre_i [expr {([$box xMin] + [$box xMax]) / 2 / $::tile}]
  set centre_j [expr {([$box yMin] + [$box yMax]) / 2 / $::tile}]
  for {set i [expr {$centre_i - $reach}]} {$i <= $centre_i + $reach} {incr i} {
    for {set j [expr {$centre_j - $reach}]} {$j <= $centre_j + $reach} {incr j} {
      if {![dict exists $grid $i,$j]} {
        continue
      }
      foreach other [dict get $grid $i,$j] {
        lassign $other x_min y_min x_max y_max
        set dx [expr {max(0, $x_min - [$box xMax], [$box xMin] - $x_max)}]
        set dy [expr {max(0, $y_min - [$box yMax], [$box yMin] - $y_max)}]
        set distance [expr {max($dx, $dy)}]
        if {$distance <= $limit && ($best < 0 || $distance < $best)} {
          set best $distance
        }
      }
    }
  }
  return $best
}

proc limits {net corner} {
  set file [file join [file dirname $::env(ECO_REPORT)] limits.rpt]
  report_check_types -max_capacitance -max_slew -net [$net getName] -corner $corner -max_count 1 -digits 2 -verbose > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set found {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^(max slew|slew|max capacitance|capacitance)\s+(-?[0-9.]+)$} $line -> key value]} {
      dict set found $key $value
    }
  }
  foreach key {"max slew" slew "max capacitance" capacitance} {
    if {![dict exists $found $key]} {
      error "no $key in the limit report of [$net getName] at $corner"
    }
  }
  return $found
}

# per region, the leaves that clock its registers or whose driver lies
# within 15 um of them
proc limit_row {net driver region_loads distance} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set typical [limits $net typical]
  set slow [limits $net slow]
  # three more loads of the average size, with the slew taken as growing in
  # proportion to the load, which overstates it
  set slew_three [expr {[dict get $typical slew] * (1.0 + 3.0 / $loads)}]
  set reach [expr {$distance < 0 ? "far" : [format %.1f [expr {double($distance) / $::dbu}]]}]
  return [list [$net getName] [plain_name $driver] [[$driver getMaster] getName] $loads $region_loads $reach \
    [dict get $typical capacitance] [dict get $typical "max capacitance"] [dict get $typical slew] \
    [dict get $slow slew] $slew_three]
}

set leaf_margin [expr {round(15.0 * $dbu)}]
set leaf_format "%-10s %-28s %-22s %5d %6d %6s %7.2f %8.2f %7.1f %7.1f %8.1f"
say "clock leaves of each region's registers or within 15 um of them (slew limit 60 ps at typical)"
say [format "%-10s %-28s %-22s %5s %6s %6s %7s %8s %7s %7s %8s" region net cell loads region um \
  cap/fF limit/fF slewTT slewSS slewTT+3]
set summary {}
foreach {name cells} $regions {
  set registers {}
  array unset own
  foreach inst $cells {
    if {[is_register $inst]} {
      lappend registers $inst
      set own($inst) 1
    }
  }
  set grid [tiles $registers]
  set rows_out {}
  dict for {net driver} $leaves {
    set distance [gap $driver $grid $leaf_margin]
    set region_loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [info exists own([$iterm getInst])]} {
        incr region_loads
      }
    }
    if {$distance >= 0 || $region_loads > 0} {
      lappend rows_out [limit_row $net $driver $region_loads $distance]
    }
  }
  set worst_tt 0
  set worst_ss 0
  set worst_three 0
  set worst_ratio 0
  foreach row [lsort -real -decreasing -index 10 $rows_out] {
    lassign $row net driver cell loads region_loads reach cap limit slew_tt slew_ss slew_three
    say [format $leaf_format $name $net $cell $loads $region_loads $reach $cap $limit $slew_tt $slew_ss $slew_three]
    set worst_tt [expr {max($worst_tt, $slew_tt)}]
    set worst_ss [expr {max($worst_ss, $slew_ss)}]
    set worst_three [expr {max($worst_three, $slew_three)}]
    set worst_ratio [expr {max($worst_ratio, $cap / $limit)}]
  }
  if {[llength $rows_out] == 0 || $worst_tt == 0} {
    error "no clock leaf found for region $name"
  }
  dict set summary $name [list [llength $rows_out] $worst_tt $worst_ss $worst_three $worst_ratio]
}
say "clock leaf summary"
say [format "%-10s %6s %8s %8s %9s %9s" region leaves slewTT slewSS slewTT+3 cap/limit]
dict for {name values} $summary {
  say [format "%-10s %6d %8.1f %8.1f %9.1f %8.1f%%" $name {*}[lrange $values 0 3] [expr {100.0 * [lindex $values 4]}]]
}

# scan chains from each scan input, through buffers on the shift path
proc next_flops {net} {
  set found {}
  set pending [list $net]
  for {set depth 0} {$depth < 16 && [llength $pending] > 0} {incr depth} {
    set following {}
    foreach current $pending {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst
        } elseif {[is_repeater $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend following [$output getNet]
            }
          }
        }
      }
    }
    set pending $following
  }
  return $found
}

set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\\?\[([0-9]+)\\?\]$} [$bterm getName] -> index]} {
    continue
  }
  set order {}
  set flops [next_flops [$bterm getNet]]
  while {[llength $flops] == 1} {
    set flop [lindex $flops 0]
    if {[llength $order] > 20000} {
      error "scan chain $index does not end"
    }
    lappend order $flop
    set flops [next_flops [[$flop findITerm QN] getNet]]
  }
  if {[llength $flops] > 1} {
    error "scan chain $index forks after [llength $order] flops"
  }
  if {[llength $order] == 0} {
    error "scan_in\[$index\] reaches no scan flop"
  }
  dict set chains $index $order
}
set scan_total 0
foreach inst [$block getInsts] {
  incr scan_total [regexp {^SDF} [[$inst getMaster] getName]]
}
set chained_total [llength [concat {*}[dict values $chains]]]
if {$chained_total != $scan_total} {
  error "$chained_total of $scan_total scan flops lie on the chains"
}

# where each region's registers sit on the chains
say "scan chains through each region's registers"
foreach {name cells} $regions {
  array unset own
  foreach inst $cells {
    set own($inst) 1
  }
  set chained 0
  set scan_flops 0
  foreach inst $cells {
    incr scan_flops [regexp {^SDF} [[$inst getMaster] getName]]
  }
  foreach index [lsort -integer [dict keys $chains]] {
    set order [dict get $chains $index]
    set positions {}
    for {set position 0} {$position < [llength $order]} {incr position} {
      if {[info exists own([lindex $order $position])]} {
        lappend positions $position
      }
    }
    if {[llength $positions] == 0} {
      continue
    }
    incr chained [llength $positions]
    set first [lindex $positions 0]
    set last [lindex $positions end]
    set before [expr {$first > 0 ? [plain_name [lindex $order [expr {$first - 1}]]] : "scan_in"}]
    set after [expr {$last < [llength $order] - 1 ? [plain_name [lindex $order [expr {$last + 1}]]] : "scan_out"}]
    say [format "%-10s chain %d of %d flops: %d of the region's, positions %d to %d, %s to %s, entered after %s, left before %s" \
      $name $index [llength $order] [llength $positions] $first $last [plain_name [lindex $order $first]] \
      [plain_name [lindex $order $last]] $before $after]
  }
  if {$chained != $scan_flops} {
    error "region $name has $scan_flops scan flops, of which $chained lie on a chain"
  }
}
close $report
