# worst setup and hold slack of each port, by capturing clock
# An input counts once for each clock that captures a path from it, an output
# once for its worst path. Clock ports are left out, because their slack is
# that of the paths inside. Each figure also names the launching clock, so a
# crossing or a reset input can be told from a port budget.
proc clock_label {clock} {
  expr {$clock eq "" ? "none" : [get_name $clock]}
}

proc port_slack {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set figures {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} {
      continue
    }
    foreach clock [all_clocks] {
      foreach check {setup hold} delay {max min} {
        set path [lindex [find_timing_paths -from $port -to $clock -path_delay $delay] 0]
        if {$path ne ""} {
          dict set figures [list [get_full_name $port] $check [get_name $clock]] \
            [list [clock_label [get_property $path startpoint_clock]] [get_property $path slack]]
        }
      }
    }
  }
  foreach port [all_outputs] {
    foreach check {setup hold} delay {max min} {
      set path [lindex [find_timing_paths -to $port -path_delay $delay] 0]
      if {$path ne ""} {
        dict set figures [list [get_full_name $port] $check [clock_label [get_property $path endpoint_clock]]] \
          [list [clock_label [get_property $path startpoint_clock]] [get_property $path slack]]
      }
    }
  }
  return $figures
}

proc write_port_slack {file} {
  set stream [open $file w]
  dict for {key value} [port_slack] {
    lassign $value launch slack
    puts $stream "$key $launch [format %.3f $slack]"
  }
  close $stream
}
