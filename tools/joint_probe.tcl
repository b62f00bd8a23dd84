# The timing model of one corner written with the inputs of a gate that
# carry one signal timed one by one (set_joint_inputs 0), beside the views,
# so that the readback can be run on it too. The views themselves keep the
# default (1, as switching together). The flat figures and the constraints
# without set_driving_cell are those that liberty.tcl left in the check
# folder.
set out $::env(HANDOFF_DIR)
set checks $::env(HANDOFF_CHECK_DIR)
set probe $checks/joint
file mkdir $probe
source [file join [file dirname [info script]] .. flow handoff load.tcl]
read_spef $out/$::env(DESIGN_NAME)_$corner.spef
foreach file [list flat_$corner.txt func_no_driver.sdc] {
  if {![file exists $checks/$file]} {
    error "no $checks/$file: write the views first"
  }
  file copy -force $checks/$file $probe/$file
}
file copy -force $out/$::env(DESIGN_NAME).v $probe/$::env(DESIGN_NAME).v
read_sdc $probe/func_no_driver.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_joint_inputs 0
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $probe/$::env(DESIGN_NAME)_$corner.lib
puts "joint probe: model of $corner written with set_joint_inputs 0"
