# the flow checks on a placed database (CHECKS_DB) made faulty: this SDC as
# FLOW_SDC_FILE, two banks overlapping and one register off its supply;
# the run must end with an error
set platform $::env(FLOW_HOME)/platforms/asap7
foreach library [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*] $platform/lib/NLDM/fakeregfile_32x46.lib] {
  read_liberty $library
}
read_db $::env(CHECKS_DB)
read_sdc $::env(FLOW_SDC_FILE)
source $platform/setRC.tcl

set block [ord::get_db_block]
set bank0 [$block findInst {u_log.g_bank\[0\].u_bank.u_ram}]
set bank2 [$block findInst {u_log.g_bank\[2\].u_bank.u_ram}]
$bank2 setPlacementStatus PLACED
$bank2 setLocation [[$bank0 getBBox] xMin] [expr {[[$bank0 getBBox] yMin] + 5000}]
foreach inst [$block getInsts] {
  if {[string match "u_free.pick*" [$inst getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

estimate_parasitics -placement
source [file join [file dirname [info script]] .. .. .. flow checks.tcl]
