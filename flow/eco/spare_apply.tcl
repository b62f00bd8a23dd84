source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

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
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# every cell, with its master, place and orientation, before the change
set cells_before {}
foreach inst [$block getInsts] {
  lappend cells_before [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}

# connections move with the cells held, and the held marks come back after
set touched {}
set held {}
proc release {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::held $object
  }
}

proc move_pin {iterm net_name} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    release $old
    lappend ::touched [$old getName]
    $iterm disconnect
  }
  set net [net_for $net_name]
  release $net
  $iterm connect $net
  lappend ::touched $net_name
}

# a spare takes the nets of one gate of the change
proc eco_spare {name master pins} {
  set inst [find_inst $name]
  if {[[$inst getMaster] getName] ne $master} {
    error "spare $name is [[$inst getMaster] getName], not $master"
  }
  release $inst
  dict for {pin net} $pins {
    move_pin [$inst findITerm $pin] $net
  }
}

# one load of a net moves to a new net
proc eco_pin {name pin net} {
  set inst [find_inst $name]
  release $inst
  move_pin [$inst findITerm $pin] $net
}

global_route -start_incremental
source $::env(PATCH_TCL)
foreach object $held {
  $object setDoNotTouch 1
}

# the touched nets alone lose their wires and are routed again
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion.rpt

# the same cells in the same places
set cells_after {}
foreach inst [$block getInsts] {
  lappend cells_after [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
if {[lsort $cells_before] ne [lsort $cells_after]} {
  error "the change added, removed, moved or resized a cell"
}
puts "eco: [llength $cells_after] cells unchanged, [llength $touched] nets touched"

set report [open $::env(REPORTS)/touched_nets.txt w]
puts $report [join $touched \n]
close $report

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -through [get_pins fire_entry/B] -digits 1 -format full_clock_expanded -fields {slew cap fanout}
report_checks -through [get_pins fire_entry/B] -path_delay min -digits 1

write_db $::env(END_ODB)
write_verilog [file rootname $::env(END_ODB)].v
