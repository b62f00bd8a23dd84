# The abstract, placed as the only instance of a small top: its pins must
# match the netlist's ports, the supply must come on M9, and the keep-out
# must be clear of obstructions on M1 to M4 and covered above them.
set views $::env(HANDOFF_DIR)
set checks $::env(HANDOFF_CHECK_DIR)
set design $::env(DESIGN_NAME)
file mkdir $checks

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

set top [open $checks/lef_top.v w]
puts $top "module ${design}_lef_top ();\n  $design u_$design ();\nendmodule"
close $top
read_verilog $checks/lef_top.v
link_design ${design}_lef_top

set margin 10.0
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] -site asap7sc7p5t
place_inst -name u_$design -location [list $margin $margin] -status FIXED
set inst [[ord::get_db_block] findInst u_$design]
set failures {}

# pins against the netlist's port bits
set stream [open $views/$design.v]
set bits 0
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction high low port]} {
    incr bits [expr {$high eq "" ? 1 : abs($high - $low) + 1}]
  } elseif {$bits > 0} {
    break
  }
}
close $stream
set signals 0
set supplies {}
foreach mterm [$master getMTerms] {
  set shapes 0
  foreach mpin [$mterm getMPins] {
    incr shapes [llength [$mpin getGeometry]]
  }
  if {$shapes == 0} {
    lappend failures "pin [$mterm getName] has no shape"
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict set supplies [$mterm getName] [[$box getTechLayer] getName] 1
      }
    }
  } else {
    incr signals
  }
}
puts "pins: $signals signal, supply [dict keys $supplies], netlist $bits port bits"
if {$signals != $bits} {
  lappend failures "$signals signal pins against $bits port bits"
}
foreach net {VDD VSS} {
  if {![dict exists $supplies $net] || [dict keys [dict get $supplies $net]] ne "M9"} {
    lappend failures "$net is not on M9 alone"
  }
}

# obstructions around the keep-out, in the top's coordinates
lassign [lmap value $::env(KEEPOUT_BOX) {expr {round(($value + $margin) * $dbu)}}] keep_lx keep_ly keep_ux keep_uy
set transform [$inst getTransform]
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set rect [$box getBox]
  $transform apply $rect
  set overlap [expr {[$rect xMax] > $keep_lx && [$rect xMin] < $keep_ux && [$rect yMax] > $keep_ly && [$rect yMin] < $keep_uy}]
  set covers [expr {[$rect xMin] <= $keep_lx && [$rect xMax] >= $keep_ux && [$rect yMin] <= $keep_ly && [$rect yMax] >= $keep_uy}]
  dict lappend overlaps $layer $overlap
  dict lappend covered $layer $covers
}
foreach layer {M1 M2 M3 M4} {
  if {![dict exists $overlaps $layer]} {
    lappend failures "no obstruction on $layer"
  } elseif {1 in [dict get $overlaps $layer]} {
    lappend failures "an obstruction on $layer reaches into the keep-out"
  }
}
foreach layer {M5 M6 M7} {
  if {![dict exists $covered $layer] || !(1 in [dict get $covered $layer])} {
    lappend failures "the keep-out is open on $layer"
  }
}
puts "obstructions: [join [lmap layer [lsort [dict keys $overlaps]] {format {%s %d} $layer [llength [dict get $overlaps $layer]]}] {, }]"

check_placement
if {[llength $failures] > 0} {
  puts [join [lmap failure $failures {format "FAIL %s" $failure}] \n]
  error "[llength $failures] faults in the abstract"
}
puts "abstract placed with [llength [$master getMTerms]] pins, keep-out open on M1 to M4"
