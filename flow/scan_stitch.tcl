set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the regions are guides: they shape the first placement, which then goes on
# without them, so that no path pays for a fence; some keep a density limit
set released 0
set limits {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    if {[$region getName] in $::env(SPARSE_REGIONS)} {
      foreach box [$region getBoundaries] {
        set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
        lappend limits [create_blockage -region $corners -max_density $::env(SPARSE_DENSITY)]
      }
    }
    odb::dbRegion_destroy $region
  }
  incr released
}
puts "released $released placement regions"
if {$released > 0} {
  global_placement -incremental -timing_driven -routability_driven -density [place_density_with_lb_addon]
}

# the limits act on global placement alone: the legalizer takes a partial
# blockage over an endcap for a cell out of its row
foreach limit $limits {
  odb::dbBlockage_destroy $limit
}

# spare cells, where the settings ask for them, fixed among the placed logic
# that they serve; detailed placement makes room for them
if {[info exists ::env(SPARE_GRID_PITCH)]} {
  source $::env(FLOW_DIR)/spares.tcl
}

proc output_iterm {iterms} {
  foreach iterm $iterms {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterms {iterms} {
  set inputs {}
  foreach iterm $iterms {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set level 0} {$level < 64 && $net ne "NULL"} {incr level} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [output_iterm [$net getITerms]]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[lindex [input_iterms [$inst getITerms]] 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc port_by_index {block base index} {
  foreach bterm [$block getBTerms] {
    if {[regexp "^${base}\\\\?\\\[${index}\\\\?\\\]\$" [$bterm getName]]} {
      return $bterm
    }
  }
  error "no port ${base}\[${index}\]"
}

# ties and buffers that drive nothing are removed back to the first cell with a load
proc remove_dead {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [input_iterms [$net getITerms]]] == 0} {
    set driver [output_iterm [$net getITerms]]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]]} {
      return
    }
    set inputs [input_iterms [$inst getITerms]]
    set net [expr {[llength $inputs] ? [[lindex $inputs 0] getNet] : "NULL"}]
    odb::dbInst_destroy $inst
  }
}

# scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    error "scan flop [$inst getName] has no clock port behind it"
  }
  dict lappend domains $root [list $inst {*}[centre $inst]]
}
foreach root [dict keys $domains] {
  if {$root ni {clk hclk}} {
    error "scan flops clocked from $root, which has no chain"
  }
}

# chains: bands of equal count from south to north, each band walked in an
# even number of strips, so that the chain starts and ends at the west edge
proc order_chains {flops count} {
  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set size [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
    set band [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size
    set height [expr {[lindex $band end 2] - [lindex $band 0 2]}]
    set strips [expr {max(2, 2 * round($height / 6000.0))}]
    set order {}
    set begin 0
    for {set strip 0} {$strip < $strips} {incr strip} {
      set end [expr {($strip + 1) * [llength $band] / $strips}]
      set cells [lsort -integer -index 1 [lrange $band $begin [expr {$end - 1}]]]
      if {$strip % 2 == 1} {
        set cells [lreverse $cells]
      }
      lappend order {*}$cells
      set begin $end
    }
    lappend chains $order
  }
  return $chains
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set port_nets {}
set plan [list clk $::env(SCAN_CHAINS_CLK) 0 hclk $::env(SCAN_CHAINS_HCLK) $::env(SCAN_CHAINS_CLK)]
foreach {root count first} $plan {
  if {![dict exists $domains $root]} {
    error "no scan flop in the $root domain"
  }
  set index $first
  foreach chain [order_chains [dict get $domains $root] $count] {
    set scan_in [port_by_index $block scan_in $index]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_$index"]
      $scan_in connect $net
    }
    foreach entry $chain {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $net
      }
    }

    # the last flop's output also feeds logic, so the port gets a buffer of its own
    set scan_out [port_by_index $block scan_out $index]
    set tied [$scan_out getNet]
    $scan_out disconnect
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $net
    set port_net [odb::dbNet_create $block "scan_out_net_$index"]
    lappend port_nets "scan_out_net_$index"
    [$buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
    $buffer setLocation {*}[lrange [lindex $chain end] 1 2]
    $buffer setPlacementStatus PLACED
    remove_dead $tied

    puts $report "chain $index $root [llength $chain] [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]"
    puts "scan chain $index: $root, [llength $chain] flops"
    incr index
  }
}
close $report
global_connect

# scan enable: the tree that placement repair grew is taken down and built
# again by location, leaves of 24 loads under two trunk levels, because the
# enables of the clock gates are timed from the port in the functional mode
proc enable_tree {block name} {
  set pending [list [list [$block findNet $name] 0]]
  set nets {}
  set cells {}
  set sinks {}
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [input_iterms [$net getITerms]] {
      set inst [$iterm getInst]
      # buffers and inverters are told by their Liberty function, because
      # the repair may use any of them (CKINVDC included) in the tree
      set lib_cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
      if {$lib_cell ne "" && ([$lib_cell is_buffer] || [$lib_cell is_inverter])} {
        lappend cells $inst
        lappend pending [list [[output_iterm [$inst getITerms]] getNet] \
          [expr {$parity ^ [$lib_cell is_inverter]}]]
      } else {
        lappend sinks [list $iterm $parity]
      }
    }
  }
  return [list $nets $cells $sinks]
}

proc cluster {points size} {
  set points [lsort -integer -index 2 $points]
  set groups {}
  set rows [expr {max(1, round(sqrt(double([llength $points]) / $size)))}]
  set per_row [expr {int(ceil(double([llength $points]) / $rows))}]
  for {set row 0} {$row < $rows} {incr row} {
    set band [lsort -integer -index 1 [lrange $points [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]]
    for {set i 0} {$i < [llength $band]} {incr i $size} {
      lappend groups [lrange $band $i [expr {$i + $size - 1}]]
    }
  }
  return $groups
}

proc buffer_loads {block net size cell} {
  set dbu [$block getDbUnitsPerMicron]
  set loads {}
  foreach iterm [input_iterms [$net getITerms]] {
    set inst [$iterm getInst]
    lappend loads [list "[$inst getName]/[[$iterm getMTerm] getName]" {*}[centre $inst]]
  }
  set count 0
  foreach group [cluster $loads $size] {
    set pins {}
    set x 0
    set y 0
    foreach load $group {
      lappend pins [get_pins [lindex $load 0]]
      incr x [lindex $load 1]
      incr y [lindex $load 2]
    }
    set location [list [expr {double($x) / [llength $group] / $dbu}] [expr {double($y) / [llength $group] / $dbu}]]
    insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
      -buffer_name scan_enable_buffer -net_name scan_enable_net
    incr count
  }
  return $count
}

lassign [enable_tree $block $::env(SCAN_ENABLE)] nets cells sinks
set root [lindex $nets 0]
foreach sink $sinks {
  lassign $sink iterm parity
  if {$parity} {
    error "[[$iterm getInst] getName] takes the scan enable inverted"
  }
}
puts "scan enable: [llength $sinks] loads, [llength $cells] buffers and inverters taken down"
foreach sink $sinks {
  set iterm [lindex $sink 0]
  $iterm disconnect
  $iterm connect $root
}
foreach inst $cells {
  odb::dbInst_destroy $inst
}
foreach net [lrange $nets 1 end] {
  odb::dbNet_destroy $net
}
set levels {}
foreach {size cell} {24 BUFx4f_ASAP7_75t_L 16 BUFx8_ASAP7_75t_L 24 BUFx12f_ASAP7_75t_L} {
  if {[llength [input_iterms [$root getITerms]]] <= 1} {
    break
  }
  lappend levels [buffer_loads $block $root $size $cell]
}
puts "scan enable tree: [join $levels { + }] buffers from the leaves up"

# timing repair moved a flop's enable onto the port net and took the scan
# output buffers for its own, which leaves a port on logic; the port nets of
# the enable and the outputs are kept as built
set_dont_touch [get_nets [concat [$root getName] $port_nets]]

# cells that global placement left over the keep-out go to its nearest edge
set keepout ""
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M1"} {
    set keepout [$obstruction getBBox]
  }
}
if {$keepout eq ""} {
  error "no keep-out obstruction on M1"
}
set moved 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= [$keepout xMin] || [$box xMin] >= [$keepout xMax] ||
      [$box yMax] <= [$keepout yMin] || [$box yMin] >= [$keepout yMax]} {
    continue
  }
  set west [expr {[$keepout xMin] - [$box xMax]}]
  set east [expr {[$keepout xMax] - [$box xMin]}]
  set south [expr {[$keepout yMin] - [$box yMax]}]
  set north [expr {[$keepout yMax] - [$box yMin]}]
  set step [lindex [lsort -integer -index 0 [list [list [expr {-$west}] $west 0] [list $east $east 0] \
    [list [expr {-$south}] 0 $south] [list $north 0 $north]]] 0]
  $inst setLocation [expr {[$box xMin] + [lindex $step 1]}] [expr {[$box yMin] + [lindex $step 2]}]
  incr moved
}
puts "moved $moved cells off the keep-out"

estimate_parasitics -placement
source [file join $::env(FLOW_DIR) checks.tcl]

# spare flops are held like the other spares once they are in their chains
if {[info exists ::env(SPARE_GRID_PITCH)]} {
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}
