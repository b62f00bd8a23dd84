set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]

# frozen keep-out, which must lie on the site and row grid
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
lassign [lmap value $::env(KEEPOUT_BOX) {expr {round($value * $dbu)}}] keepout_lx keepout_ly keepout_ux keepout_uy
foreach {value origin step} [list $keepout_lx $core_lx $site_width $keepout_ux $core_lx $site_width \
                               $keepout_ly $core_ly $row_height $keepout_uy $core_ly $row_height] {
  if {($value - $origin) % $step != 0} {
    error "keep-out edge [expr {double($value) / $dbu}] is off the placement grid"
  }
}
set keepout_um [list [expr {double($keepout_lx) / $dbu}] [expr {double($keepout_ly) / $dbu}] \
  [expr {double($keepout_ux) / $dbu}] [expr {double($keepout_uy) / $dbu}]]
puts "keep-out [format {%.3f %.3f %.3f %.3f} {*}$keepout_um]"

# cut the rows at the keep-out
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_ly || [$box yMin] >= $keepout_uy} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set origin_x [$box xMin]
  set origin_y [$box yMin]
  set row_ux [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($keepout_lx - $origin_x) / $site_width}]
  set east_sites [expr {($row_ux - $keepout_ux) / $site_width}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $site_width
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $keepout_ux $origin_y $orient HORIZONTAL $east_sites $site_width
  }
}

create_blockage -region $keepout_um
# The rows beside the keep-out lose the rail on its edge over its span, since
# no M1 wire may enter it. With KEEPOUT_RAIL_ROWS = 1 those two row strips are
# kept free of cells as well: in the compact outline the placement put clock,
# hold and logic cells there, cut off from their supply until a later
# legalization moved them (run compact-drop-1). Unset, as in A0, where those
# strips held only fill, nothing changes.
if {[info exists ::env(KEEPOUT_RAIL_ROWS)] && $::env(KEEPOUT_RAIL_ROWS)} {
  set row_um [expr {double($row_height) / $dbu}]
  lassign $keepout_um klx kly kux kuy
  create_blockage -region [list $klx [expr {$kly - $row_um}] $kux $kly]
  create_blockage -region [list $klx $kuy $kux [expr {$kuy + $row_um}]]
  puts "rows beside the keep-out blocked over its span"
}
foreach layer {M1 M2 M3 M4} {
  create_obstruction -region $keepout_um -layer $layer
}
