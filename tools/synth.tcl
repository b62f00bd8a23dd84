lassign $argv out sdc top parameters
set sources [lrange $argv 4 end]
set platform $::env(PLATFORM_DIR)
file mkdir $out/reports

# slow corner libraries
# flops and clock gates come from the LVT library alone, and it goes first because the first library sets the units
set kit $platform/lib/NLDM
set libraries [list $kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
foreach flavour {LVT RVT SLVT} {
  lappend libraries $kit/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  lappend libraries $kit/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
  lappend libraries $kit/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
  lappend libraries $kit/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
}
lappend libraries $kit/fakeregfile_32x46.lib
read_liberty {*}$libraries

set listing [open $out/libraries.txt w]
puts $listing [join $libraries \n]
close $listing

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef

# cells
# the platform bars the fractional drives to ease congestion, scan flops come in after the floorplan,
# and DFFHQx4 has no scan twin to swap to
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# registers keep their names and stored values for the equivalence and sign-off checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_thread_count 4

# design
set options {}
foreach parameter $parameters {
  lappend options -parameter $parameter
}
read_rtl -top $top {*}$options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# an always-enabled clock gate is dropped unless it is held
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out/stages -removed $out/reports/removed.txt

write_netlist $out/$top.v
write_register_record $out/reports/registers.tsv

# reports
report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cells.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 10 > $out/reports/paths.txt
report_checks -group_path_count 100000 -format end > $out/reports/endpoints.txt
report_check_types > $out/reports/electrical.txt
report_self_check > $out/reports/self_check.txt
