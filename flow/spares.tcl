set db [ord::get_db]
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set block $::block
set dbu $::dbu

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# mean place of the registers whose names match an expression, split by core half
proc register_centre {pattern {half ""}} {
  set core [$::block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set x 0
  set y 0
  set count 0
  foreach inst [$::block getInsts] {
    if {![is_flop $inst] || ![regexp $pattern [$inst getName]]} {
      continue
    }
    lassign [centre $inst] cx cy
    if {($half eq "west" && $cx >= $middle) || ($half eq "east" && $cx < $middle)} {
      continue
    }
    incr x $cx
    incr y $cy
    incr count
  }
  if {$count == 0} {
    error "spares: no register matches $pattern $half"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# mean place of the cells that drive the data inputs of the registers whose
# names match an expression
proc driver_centre {pattern} {
  set x 0
  set y 0
  set count 0
  foreach inst [$::block getInsts] {
    if {![is_flop $inst] || ![regexp $pattern [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm D] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [centre [$iterm getInst]] cx cy
        incr x $cx
        incr y $cy
        incr count
      }
    }
  }
  if {$count == 0} {
    error "spares: no driver of a register that matches $pattern"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# cell sets
# Beside the fire decision the set maps the reserve rule at the depth of a
# synthesized gate module, with three-input and complex gates in SLVT. Every
# other cluster holds two-input gates, a buffer and two scan flops.
set fire_set {
  NAND3xp33_ASAP7_75t_SL 2 NOR3xp33_ASAP7_75t_SL 2 AOI211xp5_ASAP7_75t_SL 2 OAI211xp5_ASAP7_75t_SL 2
  XNOR2xp5_ASAP7_75t_SL 5 INVx1_ASAP7_75t_SL 3 NAND2xp5_ASAP7_75t_SL 3 NOR2xp33_ASAP7_75t_SL 3
  AOI21xp5_ASAP7_75t_SL 2 OAI21xp5_ASAP7_75t_SL 2 AOI22xp5_ASAP7_75t_SL 1 BUFx2_ASAP7_75t_SL 1
  SDFHx1_ASAP7_75t_L 2
}
set path_set {
  INVx1_ASAP7_75t_SL 4 NAND2xp5_ASAP7_75t_SL 2 NOR2xp33_ASAP7_75t_SL 2 AOI21xp5_ASAP7_75t_SL 2
  OAI21xp5_ASAP7_75t_SL 2 AOI22xp5_ASAP7_75t_SL 2 XNOR2xp5_ASAP7_75t_SL 2 BUFx2_ASAP7_75t_SL 2
  SDFHx1_ASAP7_75t_L 2
}
set zero_set {
  INVx1_ASAP7_75t_SL 8 NAND2xp5_ASAP7_75t_SL 8 NOR2xp33_ASAP7_75t_SL 8 AOI21xp5_ASAP7_75t_SL 2
  OAI21xp5_ASAP7_75t_SL 2
}
set grid_set {
  INVx1_ASAP7_75t_SL 2 NAND2xp5_ASAP7_75t_SL 1 NOR2xp33_ASAP7_75t_SL 1 AOI21xp5_ASAP7_75t_SL 1
  OAI21xp5_ASAP7_75t_SL 1 AOI22xp5_ASAP7_75t_SL 1 XNOR2xp5_ASAP7_75t_SL 1 BUFx2_ASAP7_75t_SL 1
  SDFHx1_ASAP7_75t_L 2
}

# free spans of each row, between fixed cells, macros, placement blockages
# and obstructions
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    lappend obstacles [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend obstacles [$blockage getBBox]
}
foreach obstruction [$block getObstructions] {
  lappend obstacles [$obstruction getBBox]
}
set ::row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans {}
  foreach obstacle $obstacles {
    if {[$obstacle yMin] < [$box yMax] && [$obstacle yMax] > [$box yMin]} {
      lappend spans [list [$obstacle xMin] [$obstacle xMax]]
    }
  }
  lappend ::row_list [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] $spans]
}

# nearest free site to a point, in the rows within four rows of it
proc free_place {x y width} {
  set best ""
  set best_distance 1e18
  foreach entry $::row_list {
    lassign $entry row lx ly ux uy site spans
    set dy [expr {abs(($ly + $uy) / 2 - $y)}]
    if {$dy > 4 * ($uy - $ly) || $dy >= $best_distance} {
      continue
    }
    set edge $lx
    foreach span [concat [lsort -integer -index 0 $spans] [list [list $ux $ux]]] {
      lassign $span span_lx span_ux
      set gap_lx [expr {$lx + int(ceil(double($edge - $lx) / $site)) * $site}]
      set gap_ux [expr {min($span_lx, $ux)}]
      if {$gap_ux - $gap_lx >= $width} {
        set want [expr {$x - $width / 2}]
        set want [expr {$lx + round(double($want - $lx) / $site) * $site}]
        set last [expr {$lx + int(floor(double($gap_ux - $width - $lx) / $site)) * $site}]
        set candidate [expr {min(max($want, $gap_lx), $last)}]
        set distance [expr {hypot($candidate + $width / 2 - $x, $dy)}]
        if {$distance < $best_distance} {
          set best [list $row $candidate $ly]
          set best_distance $distance
        }
      }
      set edge [expr {max($edge, $span_ux)}]
    }
  }
  if {$best eq ""} {
    error "spares: no free site near [expr {$x / $::dbu}] [expr {$y / $::dbu}]"
  }
  return $best
}

proc place_spare {inst x y} {
  set width [[$inst getMaster] getWidth]
  lassign [free_place $x $y $width] row px py
  $inst setOrient [$row getOrient]
  $inst setLocation $px $py
  $inst setPlacementStatus FIRM
  set index [lsearch -exact -index 0 $::row_list $row]
  set entry [lindex $::row_list $index]
  lset entry 6 [concat [lindex $entry 6] [list [list $px [expr {$px + $width}]]]]
  lset ::row_list $index $entry
}

# the entry gate stands among its loads in the fire decision, not beside the
# hold register, so that a new term reaches it over a short wire
set entry [$block findInst fire_entry]
if {$entry eq "NULL"} {
  error "spares: no fire_entry instance"
}
set x 0
set y 0
set count 0
foreach iterm [[[$entry findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [centre [$iterm getInst]] cx cy
    incr x $cx
    incr y $cy
    incr count
  }
}
place_spare $entry [expr {$x / $count}] [expr {$y / $count}]
place_spare [$block findInst fire_entry_tie] [expr {$x / $count}] [expr {$y / $count}]

# clusters that follow the data flow
set clusters [list \
  fire_entry [centre $entry] $fire_set \
  fire_free [register_centre {^u_free\.free_count}] $fire_set \
  fire_pick [register_centre {^u_free\.pick[^_]}] $fire_set \
  commit_lo [register_centre {^u_commit\.} west] $path_set \
  commit_hi [register_centre {^u_commit\.} east] $path_set \
  ahb [register_centre {^u_ahb\.}] $path_set]


# sparse grid over the rest of the core
set core [$block getCoreArea]
set pitch [expr {round($::env(SPARE_GRID_PITCH) * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set rows_count [expr {int(ceil(double([$core dy]) / $pitch))}]
set step_x [expr {[$core dx] / $columns}]
set step_y [expr {[$core dy] / $rows_count}]
set clearance [expr {$pitch / 2}]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows_count} {incr row} {
    set x [expr {[$core xMin] + $step_x / 2 + $column * $step_x}]
    set y [expr {[$core yMin] + $step_y / 2 + $row * $step_y}]
    set near 0
    foreach {name point cell_set} $clusters {
      if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) < $clearance} {
        set near 1
      }
    }
    if {!$near} {
      lappend clusters grid_${column}_${row} [list $x $y] $grid_set
    }
  }
}

# revision C0: beside each op slot's crack logic and each map half's zero
# forcing, eight copies of a gate type for a fix that touches every lane; the
# forcing gates are found as the drivers of the rename register's tag bits;
# they come after the grid, since their narrow sets stand in for no grid node
if {[info exists ::env(SPARE_ZERO_CLUSTERS)] && $::env(SPARE_ZERO_CLUSTERS)} {
  for {set slot 0} {$slot < 4} {incr slot} {
    set lanes "[expr {2 * $slot}]|[expr {2 * $slot + 1}]"
    lappend clusters crack_$slot [register_centre "^u_decode\\.g_crack\\\\?\\\[($lanes)\\\\?\\\]\\."] $zero_set
  }
  lappend clusters map_lo [driver_centre {^u_rename\.r_(dst|old)\\?\[([0-7]|1[6-9]|2[0-3]|3[2-9]|4[89]|5[0-5])\\?\]}] $zero_set
  lappend clusters map_hi [driver_centre {^u_rename\.r_(dst|old)\\?\[([89]|1[0-5]|2[4-9]|3[01]|4[0-7]|5[6-9]|6[0-3])\\?\]}] $zero_set
}

# clock domain of the scan flops nearest to a point, through clock gates
proc clock_port {net} {
  for {set level 0} {$level < 16 && $net ne "NULL"} {incr level} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [$driver findITerm A]
    }
    set net [expr {$clock_pin eq "NULL" ? "NULL" : [$clock_pin getNet]}]
  }
  return ""
}

set ::flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    lappend ::flops [list {*}[centre $inst] [clock_port [[$inst findITerm CLK] getNet]]]
  }
}

proc cluster_domain {x y} {
  set nearest [lsort -real -index 0 [lmap flop $::flops {
    list [expr {hypot([lindex $flop 0] - $x, [lindex $flop 1] - $y)}] [lindex $flop 2]
  }]]
  set votes [dict create]
  foreach entry [lrange $nearest 0 7] {
    dict incr votes [lindex $entry 1]
  }
  set domain ""
  set most 0
  dict for {port count} $votes {
    if {$port in {clk hclk} && $count > $most} {
      set domain $port
      set most $count
    }
  }
  if {$domain eq ""} {
    error "spares: no clock domain near [expr {$x / $::dbu}] [expr {$y / $::dbu}]"
  }
  return $domain
}

# cells, ties and connections
# Every input of a spare is held by a tie cell of its cluster, so that a change
# cuts only a tie. Flops take the clock port net of their domain, ahead of the
# tree, and join the chains when they are stitched.
set scan_enable [$block findNet $::env(SCAN_ENABLE)]
set ties_per_cell 12
set report [open $::env(REPORTS_DIR)/spares.txt w]
set total_cells 0
set total_area 0
foreach {name point cell_set} $clusters {
  lassign $point x y
  set domain [cluster_domain $x $y]
  set clock_net [$block findNet $domain]
  set cells {}
  set index 0
  foreach {master_name count} $cell_set {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master spare_${name}_$index]
      incr index
      lappend cells $inst
      place_spare $inst $x $y
    }
  }
  set inputs {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {$pin eq "SE"} {
        $iterm connect $scan_enable
      } elseif {$pin ne "SI"} {
        lappend inputs $iterm
      }
    }
  }
  set tie_count 0
  for {set first 0} {$first < [llength $inputs]} {incr first $ties_per_cell} {
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_SL] spare_${name}_tie$tie_count]
    set net [odb::dbNet_create $block spare_${name}_tie${tie_count}_lo]
    [$tie findITerm L] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $ties_per_cell - 1}]] {
      $iterm connect $net
    }
    place_spare $tie $x $y
    $net setDoNotTouch 1
    lappend cells $tie
    incr tie_count
  }
  set area 0
  foreach inst $cells {
    if {![is_flop $inst]} {
      $inst setDoNotTouch 1
    }
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set total_cells [expr {$total_cells + [llength $cells]}]
  set total_area [expr {$total_area + $area}]
  puts $report [format "cluster %s %.2f %.2f %s %d cells %.2f um2" $name \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $domain [llength $cells] $area]
}

# share of the logic area
set logic_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![string match spare_* [$inst getName]]} {
    set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set share [expr {100.0 * $total_area / $logic_area}]
puts $report [format "total %d cells %.2f um2 %.2f%% of %.1f um2" $total_cells $total_area $share $logic_area]
close $report
puts [format "spares: %d cells in %d clusters, %.2f um2, %.2f%% of the cell area" \
  $total_cells [expr {[llength $clusters] / 3}] $total_area $share]
if {$share > $::env(SPARE_AREA_PCT)} {
  error "spares: [format %.2f $share]% of the cell area, over $::env(SPARE_AREA_PCT)%"
}
