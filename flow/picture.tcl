# openroad -exit flow/picture.tcl, with QT_QPA_PLATFORM=offscreen,
# PICTURE_DEF (a DEF of the design) and PICTURE_DIR (where the PNGs go);
# PICTURE_CONGESTION=1 adds the congestion map of a global route of the DEF
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
read_def $::env(PICTURE_DEF)

# the flow's database does not open here, so the map comes from a global
# route of the DEF with the flow's layers and capacities
set congestion [expr {[info exists ::env(PICTURE_CONGESTION)] && $::env(PICTURE_CONGESTION)}]
if {$congestion} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  source [file join [file dirname [info script]] pre_global_route.tcl]
  global_route -congestion_iterations 30 -allow_congestion
}

# display settings act only in a window, so the pictures are drawn in one
proc draw_pictures {} {
  set name [file rootname [file tail $::env(PICTURE_DEF)]]
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  set resolution [expr {$height / 900.0}]
  gui::fit

  # cells, macros and pins
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $resolution $::env(PICTURE_DIR)/${name}_placement.png

  # power grid over the cells
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  save_image -resolution $resolution $::env(PICTURE_DIR)/${name}_grid.png

  # routed layout up to M3, so that the banks and the keep-out show through the upper wires and the mesh
  foreach layer {V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Blockages/*" visible true
  save_image -resolution [expr {$resolution * 2}] $::env(PICTURE_DIR)/${name}_layout.png
  gui::set_display_controls "Layers/*" visible true

  # placement density in 5 um bins
  gui::set_display_controls "Nets/*" visible false
  gui::set_heatmap Placement GridX 5
  gui::set_heatmap Placement GridY 5
  gui::set_heatmap Placement ShowLegend 1
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -resolution $resolution $::env(PICTURE_DIR)/${name}_density.png

  # routing congestion in the gcells of the global route
  if {$::congestion} {
    gui::set_display_controls "Heat Maps/Placement Density" visible false
    gui::set_heatmap Routing ShowLegend 1
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    save_image -resolution $resolution $::env(PICTURE_DIR)/${name}_congestion.png
  }
}
gui::show draw_pictures false
