# clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The banks have a typical view only, so their own arcs get 10% either way
# in place of the 5% above.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port groups
set core_inputs [get_ports {dec_valid* dec_op* dsp_credit* rob_ret_valid rob_ret_idx* rob_flush_valid rob_flush_idx* rob_flush_all}]
set dec_outputs [get_ports dec_ready]
set dsp_outputs [get_ports {dsp_valid* dsp_uop*}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set core_scan_in {}
set core_scan_out {}
foreach chain {0 1 2 3 4 5 6 7} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set bus_scan_in [get_ports {scan_in[8]}]
set bus_scan_out [get_ports {scan_out[8]}]
set scan_enable [get_ports scan_en]

source /opt/signoff/sdc.tcl

# clk ports
set clk_ports [at_mean_arrival clk]
set clk_scan_ps [expr {0.4 * 1176}]
set_input_delay {*}$clk_ports -max 530 [get_ports {dec_valid* dec_op*}]
set_input_delay {*}$clk_ports -max 645 [get_ports {rob_ret_valid rob_ret_idx* rob_flush_valid rob_flush_idx* rob_flush_all}]
set_input_delay {*}$clk_ports -max 590 [get_ports dsp_credit*]
set_input_delay {*}$clk_ports -min 0 $core_inputs
set_output_delay {*}$clk_ports -max 530 $dec_outputs
set_output_delay {*}$clk_ports -max 590 $dsp_outputs
set_output_delay {*}$clk_ports -min 0 [concat $dec_outputs $dsp_outputs]
# scan_en is timed against clk alone. Its paths into the hclk flops are
# bounded as a crossing from clk, and their hold is checked in the crossings
# section.
set_input_delay {*}$clk_ports -max $clk_scan_ps [concat $core_scan_in $scan_enable]
set_input_delay {*}$clk_ports -min 0 [concat $core_scan_in $scan_enable]
set_output_delay {*}$clk_ports -max $clk_scan_ps $core_scan_out
set_output_delay {*}$clk_ports -min 0 $core_scan_out

# hclk ports
set hclk_ports [at_mean_arrival hclk]
set hclk_scan_ps [expr {0.4 * 2500}]
set_input_delay {*}$hclk_ports -max 1000 $ahb_inputs
set_input_delay {*}$hclk_ports -min 0 $ahb_inputs
set_output_delay {*}$hclk_ports -max 1000 $ahb_outputs
set_output_delay {*}$hclk_ports -min 0 $ahb_outputs
set_input_delay {*}$hclk_ports -max $hclk_scan_ps $bus_scan_in
set_input_delay {*}$hclk_ports -min 0 $bus_scan_in
set_output_delay {*}$hclk_ports -max $hclk_scan_ps $bus_scan_out
set_output_delay {*}$hclk_ports -min 0 $bus_scan_out

# crossings
# clk and hclk are asynchronous, and every path between them is a synchronizer
# input or a word held still while its request or acknowledge passes a
# synchronizer. Bound each to one clk period so that a held word settles
# before its qualifier can arrive, and drop the hold check at the data pins,
# where it has no meaning between the two.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_pins -of_objects [all_registers -clock hclk] -filter "name == D"]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# scan_en is no crossing's data, so its paths into the scan-enable pins of the
# hclk flops (chain 8) keep a hold check, from its minimum delay of zero.
set_min_delay 0 -from $scan_enable -to [get_clocks hclk]

# asynchronous resets
# rst_n and hresetn reach the first stage of their synchronizers, and hresetn
# also clears the AHB-Lite parked flag, whose input is low whenever hresetn
# rises, so a late release leaves it cleared either way. Both resets get the
# same bound as a crossing and no hold or removal check.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]
