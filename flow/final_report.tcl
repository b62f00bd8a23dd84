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

# drop analysis at the workload's power
# The stock analysis takes 0.1 transitions a cycle on every net, which gave
# the standard cells 109 mW, nine times what the workload gives them at
# sign-off. At 0.06 they draw the workload's 12.4 mW at the slow corner.
set activity 0.06
set_power_activity -global -activity $activity
set_power_activity -input -activity $activity

# each bank draws the specification's extra power on top of its Liberty
# power, 1.5 mW unless BANK_EXTRA_MW gives it
set bank_extra [expr {([info exists ::env(BANK_EXTRA_MW)] ? $::env(BANK_EXTRA_MW) : 1.5) * 1e-3}]
set scene [sta::cmd_scene]
foreach bank [get_cells -hierarchical -filter "ref_name == $::env(BANK_MASTER)"] {
  set power [lindex [sta::instance_power $bank $scene] 3]
  set_pdnsim_inst_power -inst [get_full_name $bank] -power [expr {$power + $bank_extra}]
}
