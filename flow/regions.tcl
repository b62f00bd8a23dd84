set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(FLOORPLAN_REGIONS)

# keep-out from its obstruction on M1
set keepout ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M1"} {
    set keepout $box
  }
}
if {$keepout eq ""} {
  error "no keep-out obstruction on M1"
}
set keepout_lx [expr {double([$keepout xMin]) / $dbu}]
set keepout_ux [expr {double([$keepout xMax]) / $dbu}]

# A region border close beside the keep-out puts the logic of both regions
# against the box, and their wires then bend round its corners on M2 and M4,
# where the box leaves part of each gcell. Such a border is moved 6 um clear
# of the box (run flow-gr-drc).
set border_clearance 6.0

# regions, made just before placement: the scan swap and the floorplan's
# timing repair replace cells, which would drop out of their groups
set groups {}
set patterns {}
foreach entry $flow_regions {
  lassign $entry name box region_patterns
  lassign $box lx ly ux uy
  foreach edge {lx ux} {
    foreach side [list $keepout_lx $keepout_ux] direction {-1 1} {
      set distance [expr {([set $edge] - $side) * $direction}]
      if {$distance > 0 && $distance < $border_clearance} {
        set $edge [expr {$side + $direction * $border_clearance}]
      }
    }
  }
  set box [list $lx $ly $ux $uy]
  puts "region $name: [format {%.3f %.3f %.3f %.3f} {*}$box]"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
    [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
  dict set groups $name [odb::dbGroup_create $region $name]
  dict set patterns $name $region_patterns
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]]
}

# registers by name
array set owner {}
set frontier {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  dict for {region region_patterns} $patterns {
    foreach pattern $region_patterns {
      if {[regexp -- $pattern $name]} {
        set owner($inst) $region
        if {[is_register $inst]} {
          lappend frontier $inst
        }
        break
      }
    }
    if {[info exists owner($inst)]} {
      break
    }
  }
}

# other cells go with the nearest register over nets of small fanout;
# clocks, resets and enables are too wide to pull anything
array set seen {}
while {[llength $frontier] > 0} {
  set following {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [info exists seen($net)] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set seen($net) 1
      set iterms [$net getITerms]
      if {[llength $iterms] > 33} {
        continue
      }
      foreach other $iterms {
        set cell [$other getInst]
        if {[info exists owner($cell)] || [is_register $cell] || [[$cell getMaster] getType] eq "BLOCK"} {
          continue
        }
        set owner($cell) $owner($inst)
        lappend following $cell
      }
    }
  }
  set frontier $following
}

set counts {}
foreach inst [array names owner] {
  [dict get $groups $owner($inst)] addInst $inst
  dict incr counts $owner($inst)
}
dict for {name group} $groups {
  set count [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
  puts "region $name: $count cells"
  if {$count == 0} {
    error "region $name holds no cells"
  }
}
puts "cells in no region: [expr {[llength [$block getInsts]] - [array size owner]}]"
