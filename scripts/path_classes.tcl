# worst setup and hold slack of each path class on a routed layout, at one corner
# PATHS_DB, PATHS_SPEF, PATHS_SDC, PATHS_LIBS (a file listing the Liberty files), PATHS_OUT; without
# PATHS_SPEF the wires are estimated from the placement
suppress_message STA 1212
foreach library [split [string trim [read [open $::env(PATHS_LIBS)]]] \n] {
  read_liberty $library
}
read_db $::env(PATHS_DB)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(PATHS_SPEF)] 1]
  read_spef $::env(PATHS_SPEF)
  sta::set_path_divider /
} else {
  source $::env(PROJECT_ROOT)/flow/layer_rc.tcl
  estimate_parasitics -placement
}

# name, then the option and the objects that select the class; a class whose objects only some layouts
# hold is marked optional, and its line then says that the layout has none
set classes {
  {pick loop}        -to   {cells u_free.pick*}
  {rule 8}           -from {cells u_free.free_count*}
  {fire entry}       -through {optional pins fire_entry/A}
  {free list}        -to   {cells u_free.free_vec* u_free.flight*}
  {map loop}         -to   {cells g_map*}
  {bank write}       -to   {cells *u_ram}
  {bank read}        -from {cells *u_ram}
  {decode inputs}    -from {ports dec_valid* dec_op*}
  {rob inputs}       -from {ports rob_*}
  {credit inputs}    -from {ports dsp_credit*}
  {dispatch outputs} -to   {ports dsp_valid* dsp_uop*}
  {decode outputs}   -to   {ports dec_ready}
  {clk}              -to   {clocks clk}
}

set out [open $::env(PATHS_OUT) w]
foreach {name option selection} $classes {
  set optional [expr {[lindex $selection 0] eq "optional"}]
  if {$optional} {
    set selection [lrange $selection 1 end]
  }
  set patterns [lrange $selection 1 end]
  switch [lindex $selection 0] {
    cells {
      set pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical $patterns] -filter "direction == input"]
      set clocked [expr {$option eq "-from"}]
      set objects [lmap pin $pins {
        if {[regexp -nocase {/[rw]?clk$} [get_full_name $pin]] != $clocked} continue
        set pin
      }]
    }
    pins { set objects [get_pins -quiet $patterns] }
    ports { set objects [get_ports -quiet $patterns] }
    clocks { set objects [get_clocks $patterns] }
  }
  if {![llength $objects] && $optional} {
    puts $out [format "%-16s none in this layout" $name]
    continue
  }
  if {![llength $objects]} {
    error "class $name: nothing matches $patterns"
  }
  foreach delay {max min} {
    set paths [find_timing_paths $option $objects -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      error "class $name: no $delay path"
    }
    set path [lindex $paths 0]
    puts $out [format "%-16s %-5s %7.1f ps  %s -> %s" $name [expr {$delay eq "max" ? "setup" : "hold"}] \
      [expr {[$path slack] * 1e12}] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
close $out
puts "paths: [file normalize $::env(PATHS_OUT)]"
