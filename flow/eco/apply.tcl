source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name in the database"
  }
  return $inst
}

proc net_for {name} {
  set net [find_net $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set added {}
set touched {}
set released {}
set flops {}

proc eco_cell {name master pins} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  dict for {pin net} $pins {
    [$cell findITerm $pin] connect [net_for $net]
    lappend ::touched $net
  }
  lappend ::added $cell
}

proc eco_flop {name master data output leaves} {
  set flop [odb::dbInst_create $::block [$::db findMaster $master] $name]
  [$flop findITerm D] connect [net_for $data]
  [$flop findITerm QN] connect [net_for $output]
  lappend ::added $flop
  lappend ::touched $data $output
  lappend ::flops $name $leaves
}

# every load of a replaced net moves to the new value
proc eco_move {old new} {
  set net [find_net $old]
  if {$net eq "NULL"} {
    error "no net $old in the database"
  }
  if {[llength [$net getBTerms]] > 0} {
    error "net $old reaches a port, which this stage can't move"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect [net_for $new]
    }
  }
  lappend ::released $old
  lappend ::touched $old $new
}

# a gate goes in behind the driver of a replaced net, which keeps its loads and wiring
proc eco_gate {root source name master term} {
  set net [find_net $root]
  if {$net eq "NULL"} {
    error "no net $root in the database"
  }
  set output ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq ""} {
    error "net $root has no driver"
  }
  set driver [$output getInst]
  $output disconnect
  $output connect [net_for $source]
  set gate [odb::dbInst_create $::block [$::db findMaster $master] $name]
  [$gate findITerm A] connect [net_for $source]
  [$gate findITerm B] connect [net_for $term]
  [$gate findITerm Y] connect $net
  $gate setLocation {*}[centre $driver]
  $gate setPlacementStatus PLACED
  lappend ::added $gate
  lappend ::touched $root $source $term
}

remove_fillers
global_route -start_incremental

source $::env(PATCH_TCL)

# logic cells start at the mean of the placed cells they connect to
proc place_new {cells} {
  foreach cell $cells {
    if {[regexp {^SDF} [[$cell getMaster] getName]]} {
      continue
    }
    set x 0
    set y 0
    set count 0
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst ne $cell && [$inst isPlaced]} {
          lassign [centre $inst] cx cy
          incr x $cx
          incr y $cy
          incr count
        }
      }
    }
    if {$count > 0} {
      $cell setLocation [expr {$x / $count}] [expr {$y / $count}]
      $cell setPlacementStatus PLACED
    }
  }
}

foreach pass {1 2 3 4 5 6} {
  place_new $added
}

# a new flop takes the clock leaf and scan enable of the nearest scan flop on an allowed leaf, and goes
# into its chain just ahead of it
# the chain can reach that flop through hold buffers, so its scan input is what moves
set flop_count 0
foreach {name leaves} $flops {
  set flop [find_inst $name]
  set candidates {}
  foreach leaf $leaves {
    foreach iterm [[find_net $leaf] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
          && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]
          && [[[$iterm getInst] findITerm SI] getNet] ne "NULL"} {
        lappend candidates [$iterm getInst]
      }
    }
  }
  set anchor [centre [driver_of [[$flop findITerm D] getNet]]]
  set best ""
  set best_distance 0
  foreach inst $candidates {
    lassign [centre $inst] x y
    set distance [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no scan flop on the clock leaves of $name"
  }
  [$flop findITerm CLK] connect [[$best findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$best findITerm SE] getNet]
  set scan_input [$best findITerm SI]
  set chain [$scan_input getNet]
  $scan_input disconnect
  [$flop findITerm SI] connect $chain
  $scan_input connect [[$flop findITerm QN] getNet]
  $flop setLocation {*}[centre $best]
  $flop setPlacementStatus PLACED
  lappend touched [$chain getName] [[[$best findITerm CLK] getNet] getName] [[[$best findITerm SE] getNet] getName]
  puts "eco: $name on [[[$best findITerm CLK] getNet] getName] ahead of [$best getName]"
  incr flop_count
}

place_new $added

# gates left without loads go, back to the first cell that still has one
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set pending $released
while {[llength $pending] > 0} {
  set net [find_net [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [has_loads $net]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || [regexp {^(DFF|SDF|ICG|fakeregfile|TAP|DECAP)} [[$driver getMaster] getName]]} {
    continue
  }
  set live 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [[$iterm getNet] getName]
      lappend touched [[$iterm getNet] getName]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}

# only the patch moves, every other cell is locked for the legalizer
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

legalize
global_connect

foreach name [lsort -unique $touched] {
  set net [find_net $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion.rpt

# timing repair may size and buffer the patch and the nets it reads, and nothing else
set patch_nets {}
foreach cell $added {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      lappend patch_nets [$net getName]
    }
  }
}
set patch_nets [lsort -unique $patch_nets]
set before [llength [$block getInsts]]
foreach cell $added {
  set patch_cell([$cell getName]) 1
}
set held_insts {}
foreach inst [$block getInsts] {
  set existing([$inst getName]) 1
  if {![info exists patch_cell([$inst getName])] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[lsearch -sorted -exact $patch_nets [$net getName]] < 0 && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
global_route -start_incremental
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -skip_gate_cloning
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {![info exists existing([$inst getName])]} {
    lappend added $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend touched [[$iterm getNet] getName]
      }
    }
  }
}
legalize
foreach name [lsort -unique $touched] {
  set net [find_net $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "eco: [expr {[llength [$block getInsts]] - $before}] cells from the timing repair"

set report [open $::env(REPORTS)/patch_cells.txt w]
puts $report "added [llength $added]"
puts $report "new registers $flop_count"
puts $report "removed [llength $removed]"
foreach name $removed {
  puts $report "  removed $name"
}
puts $report "nets rerouted [llength [lsort -unique $touched]]"
close $report

write_db $::env(END_ODB)
write_verilog [file rootname $::env(END_ODB)].v
