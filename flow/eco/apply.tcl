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

set added {}
set touched {}
foreach inst [$block getInsts] {
  set origin([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient]]
}

proc eco_cell {name master pins} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  dict for {pin net} $pins {
    [$cell findITerm $pin] connect [net_for $net]
    lappend ::touched $net
  }
  lappend ::added $cell
}

# one load of a net moves to a new net
proc eco_pin {name pin net} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "no connected pin $name/$pin in the database"
  }
  set old [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [net_for $net]
  lappend ::touched $old $net
}

remove_fillers
global_route -start_incremental

# start cells locked for the whole stage
# set_dont_touch keeps a cell's connections but not its place. In the zero-idiom ECO repair_design pushed the
# placed inverter _050888_ aside by 0.27 um to make room for a slew buffer, so every start cell stays LOCKED from
# here until the database is written, and not only around detailed_placement.
set start_status {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {$status in {PLACED FIRM SUGGESTED} && [info exists origin([$inst getName])]} {
    lappend start_status $inst $status
    $inst setPlacementStatus LOCKED
  }
}

# a start cell that moves all the same stops the stage
proc check_start_cells {step} {
  set moved {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[info exists ::origin($name)] && [list {*}[$inst getLocation] [$inst getOrient]] ne $::origin($name)} {
      lappend moved "$name ([join $::origin($name)] to [join [$inst getLocation]] [$inst getOrient])"
    }
  }
  puts "eco: [llength $moved] start cells moved by $step"
  if {[llength $moved] > 0} {
    error "start cells moved by $step: [join [lrange $moved 0 9] {, }]"
  }
}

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

place_new $added

# gates that lose their last load stay in place unconnected at the output, so that no start cell moves or goes

# legalize the patch
detailed_placement
check_start_cells legalization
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
check_start_cells repair
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
# cells of the repair take the ECO's prefix too, so that the frozen check tells them from the A0 cells
foreach inst [$block getInsts] {
  if {![info exists existing([$inst getName])]} {
    $inst rename "$::env(ECO_NAME)_[$inst getName]"
    lappend added $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend touched [[$iterm getNet] getName]
      }
    }
  }
}
detailed_placement
check_start_cells legalization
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
puts $report "nets rerouted [llength [lsort -unique $touched]]"
close $report

# start cells unlocked
foreach {inst status} $start_status {
  $inst setPlacementStatus $status
}

write_db $::env(END_ODB)
write_verilog [file rootname $::env(END_ODB)].v
