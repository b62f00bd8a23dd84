# Static drop of the placed design at the workload's power, before routing
# (design review C1): the flow's drop analysis of the final report, with the
# same activity and bank power (flow/final_report.tcl), on the placed design
# with its clock tree and wires estimated from the placement. The legalized
# placement before the tree is not read: it still has cells in the rows beside
# the keep-out, under the box's span, where the rails stop at the box, which
# the tree stage's legalization moves. Run by the flow's 'run' target.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
# the activity and the banks' power; its keep-out step acts on a write_def,
# which this script never calls
source $::env(PRE_FINAL_REPORT_TCL)
estimate_parasitics -placement
foreach {kind nets} [list power $::env(PWR_NETS_VOLTAGES) ground $::env(GND_NETS_VOLTAGES)] {
  if {[dict size $nets] == 0} {
    error "no $kind net for the drop analysis"
  }
  dict for {net voltage} $nets {
    set_pdnsim_net_voltage -net $net -voltage $voltage
    analyze_power_grid -net $net
  }
}
