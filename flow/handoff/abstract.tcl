source [file join [file dirname [info script]] load.tcl]

set lef $out/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef.full

# open the keep-out on M1 to M4
# The abstract blocks each layer over the whole die. The chip wires its
# monitor inside the box on M1 to M4, so each of those blockages is cut
# into the four rectangles around the box.
lassign $::env(KEEPOUT_BOX) keep_lx keep_ly keep_ux keep_uy
set open_layers {M1 M2 M3 M4}
set source [open $lef.full]
set target [open $lef w]
set layer ""
set in_obs 0
set cut 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
  } elseif {$in_obs && $layer in $open_layers &&
            [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent lx ly ux uy]} {
    if {$lx < $keep_lx && $ly < $keep_ly && $ux > $keep_ux && $uy > $keep_uy} {
      foreach box [list [list $lx $ly $keep_lx $uy] [list $keep_ux $ly $ux $uy] \
                        [list $keep_lx $ly $keep_ux $keep_ly] [list $keep_lx $keep_uy $keep_ux $uy]] {
        puts $target "${indent}RECT [join $box { }] ;"
      }
      incr cut
      continue
    }
    if {!($ux <= $keep_lx || $lx >= $keep_ux || $uy <= $keep_ly || $ly >= $keep_uy)} {
      error "obstruction $lx $ly $ux $uy on $layer overlaps the keep-out without covering it"
    }
  }
  puts $target $line
}
close $source
close $target
file delete $lef.full
if {$cut != [llength $open_layers]} {
  error "keep-out opened on $cut layers, expected [llength $open_layers]"
}
puts "keep-out $::env(KEEPOUT_BOX) opened on $open_layers"
