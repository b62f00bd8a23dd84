# worst setup and hold slack of each path class on a routed layout, at one corner
# PATHS_DB, PATHS_SPEF, PATHS_SDC, PATHS_LIBS (a file listing the Liberty files), PATHS_OUT
suppress_message STA 1212
foreach library [split [string trim [read [open $::env(PATHS_LIBS)]]] \n] {
  read_liberty $library
}
read_db $::env(PATHS_DB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(PATHS_SPEF)] 1]
read_spef $::env(PATHS_SPEF)
sta::set_path_divider /
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)

# name, then the option and the objects that select the class
set classes {
  {pick loop}        -to   {cells u_free.pick*}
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
    ports { set objects [get_ports -quiet $patterns] }
    clocks { set objects [get_clocks $patterns] }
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
