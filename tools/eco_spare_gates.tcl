lassign $argv out top source period
set masters [lrange $argv 4 end]
set platform $::env(PLATFORM_DIR)

# slow corner logic libraries, as for the block
set kit $platform/lib/NLDM
set libraries {}
foreach flavour {LVT RVT SLVT} {
  lappend libraries $kit/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  lappend libraries $kit/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
  lappend libraries $kit/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
  lappend libraries $kit/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
}
read_liberty {*}$libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# only the masters of the spare cells
set_dont_use *
unset_dont_use $masters
set_design_rules -same_polarity
set_thread_count 1

# the gates of one metal-only change, timed from port to port in the given time
read_rtl -top $top $source
create_clock -name eco -period $period
set_input_delay 0 -clock eco [all_inputs]
foreach {port delay} [split [expr {[info exists ::env(ECO_LATE_INPUTS)] ? $::env(ECO_LATE_INPUTS) : ""}] " ="] {
  set_input_delay $delay -clock eco [get_ports $port]
}
set_output_delay 0 -clock eco [all_outputs]

synthesize
write_netlist $out
report_checks > [file rootname $out].timing.txt
