# the finish stage deletes every routing obstruction before it writes the
# final DEF, so the keep-out is put back on M1 to M4 just ahead of that write
proc restore_keepout {args} {
  trace remove execution write_def enter restore_keepout
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $::env(KEEPOUT_BOX) {expr {round($value * $dbu)}}] lx ly ux uy
  foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $lx $ly $ux $uy
  }
  puts "keep-out restored on M1 to M4 for the final DEF"
}

trace add execution write_def enter restore_keepout
