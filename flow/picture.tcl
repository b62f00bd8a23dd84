# openroad -exit flow/picture.tcl, with QT_QPA_PLATFORM=offscreen,
# PICTURE_DEF (a DEF of the design) and PICTURE_DIR (where the PNGs go);
# PICTURE_NAME names the files (the DEF's name when unset), PICTURES picks
# some of placement, grid, layout and density (all when unset), and
# PICTURE_CONGESTION=1 adds the congestion map of a global route of the DEF
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
read_def $::env(PICTURE_DEF)

set picture_name [file rootname [file tail $::env(PICTURE_DEF)]]
if {[info exists ::env(PICTURE_NAME)]} {
  set picture_name $::env(PICTURE_NAME)
}
set pictures {placement grid layout density}
if {[info exists ::env(PICTURES)]} {
  set pictures $::env(PICTURES)
}
foreach picture $pictures {
  if {$picture ni {placement grid layout density}} {
    error "unknown picture $picture"
  }
}

# the flow's database does not open here, so the map comes from a global
# route of the DEF with the flow's layers and capacities
set congestion [expr {[info exists ::env(PICTURE_CONGESTION)] && $::env(PICTURE_CONGESTION)}]
if {$congestion} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  source [file join [file dirname [info script]] pre_global_route.tcl]
  global_route -congestion_iterations 30 -allow_congestion
}

# units of the layout picture
# the viewer gives module number n the colour n of its palette, so the
# order of this list sets the colours of the legend
# the cells that each ECO of revision B0 added (named eco1_* and eco2_*)
# form a unit of their own, last, so that the other colours stay as in A0
set units {u_map u_rename u_free u_ckpt u_decode u_csr u_commit u_ahb u_dispatch u_recover u_log u_cdc eco1 eco2}
set block [ord::get_db_block]

# a cell takes the unit of the first level of its name, below generate blocks
proc unit_of_name {name} {
  if {[regexp {^(eco[12])_} $name -> eco]} {
    return $eco
  }
  foreach level [split [string map {\\ ""} $name] .] {
    if {![string match g_* $level]} {
      if {$level in $::units} {
        return $level
      }
      return ""
    }
  }
  return ""
}

# cells that synthesis named after no unit take the unit that most of
# their loads have (toward), or failing that most of their drivers (from)
proc spread {cells direction} {
  while {1} {
    set settled {}
    set left {}
    foreach inst $cells {
      set votes {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isOutputSignal] != ($direction eq "toward")} {
          continue
        }
        if {$direction eq "toward"} {
          set others [$net getITerms]
        } else {
          set others [list [$net getFirstOutput]]
        }
        foreach other $others {
          # an ECO's cells give no vote, so that only the cells it added are shaded as the ECO's
          if {$other ne "NULL" && [dict exists $::unit_of [$other getInst]]
              && ![string match eco* [dict get $::unit_of [$other getInst]]]} {
            dict incr votes [dict get $::unit_of [$other getInst]]
          }
        }
      }
      if {[dict size $votes] == 0} {
        lappend left $inst
      } else {
        lappend settled $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      }
    }
    if {[llength $settled] == 0} {
      return $cells
    }
    dict for {inst unit} $settled {
      dict set ::unit_of $inst $unit
    }
    set cells $left
  }
}

# PICTURE_ONLY, a pattern of cell names such as eco*, keeps those cells and
# the banks alone in the picture, so that a few small cells can be seen
if {[info exists ::env(PICTURE_ONLY)] && $::env(PICTURE_ONLY) ne ""} {
  set dropped 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match $::env(PICTURE_ONLY) [$inst getName]]} {
      odb::dbInst_destroy $inst
      incr dropped
    }
  }
  puts "picture: $dropped cells left out, all but $::env(PICTURE_ONLY) and the banks"
}

if {"layout" in $pictures} {
  set unit_of {}
  set unnamed {}
  set named 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE"} {
      continue
    }
    set unit [unit_of_name [$inst getName]]
    if {$unit eq ""} {
      lappend unnamed $inst
    } else {
      dict set unit_of $inst $unit
      if {![$master isBlock]} {
        incr named
      }
    }
  }
  set unnamed [spread [spread $unnamed toward] from]
  puts "picture: $named cells named after a unit, [llength $unnamed] of no unit"

  # one module for each unit, for the module view; the banks stay out of
  # them so that they are drawn as macros
  set top [$block getTopModule]
  foreach unit $units {
    set module($unit) [odb::dbModule_create $block $unit]
    odb::dbModInst_create $top $module($unit) $unit
  }
  foreach unit $units {
    set unit_count($unit) 0
  }
  dict for {inst unit} $unit_of {
    if {![[$inst getMaster] isBlock]} {
      $module($unit) addInst $inst
      incr unit_count($unit)
    }
  }
  foreach unit $units {
    puts "picture: $unit $unit_count($unit) cells"
  }
}

# display settings act only in a window, so the pictures are drawn in one
proc draw_pictures {} {
  set name $::picture_name
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  set resolution [expr {$height / 900.0}]
  gui::fit

  # cells, macros and pins
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  if {"placement" in $::pictures} {
    save_image -resolution $resolution $::env(PICTURE_DIR)/${name}-placement.png
  }

  # power grid over the cells
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  if {"grid" in $::pictures} {
    save_image -resolution $resolution $::env(PICTURE_DIR)/${name}-grid.png
  }

  # cells by unit, banks, keep-out and the block's pins, without wires or fill
  if {"layout" in $::pictures} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Module view" visible true
    gui::set_display_controls "Blockages/Placement" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    foreach layer {M4 M5 M6} {
      gui::set_display_controls "Layers/$layer" visible true
      gui::set_display_controls "Layers/$layer" color white
    }
    save_image -width 800 $::env(PICTURE_DIR)/${name}-layout.png
  }

  # placement density in 5 um bins
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if {"density" in $::pictures} {
    gui::set_heatmap Placement GridX 5
    gui::set_heatmap Placement GridY 5
    gui::set_heatmap Placement ShowLegend 1
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    save_image -resolution $resolution $::env(PICTURE_DIR)/${name}-density.png
  }

  # routing congestion in the gcells of the global route
  if {$::congestion} {
    gui::set_display_controls "Heat Maps/Placement Density" visible false
    gui::set_heatmap Routing ShowLegend 1
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    save_image -resolution $resolution $::env(PICTURE_DIR)/${name}-congestion.png
  }
}
gui::show draw_pictures false
