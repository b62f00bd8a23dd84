# worst setup and hold slack at the ports, by clock and direction
# A path counts as input when it starts at a port and ends inside, as output
# when it starts inside and ends at a port. Inside is a register of the flat
# block, or a pin of the block's model at the top.
proc port_slack {} {
  set worst {}
  foreach check {setup hold} delay {max min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
                 -unique_paths_to_endpoint]
    foreach path $paths {
      set clock [get_property $path endpoint_clock]
      if {$clock eq ""} {
        continue
      }
      set from_port [[get_property $path startpoint] is_top_level_port]
      set to_port [[get_property $path endpoint] is_top_level_port]
      if {$from_port && !$to_port} {
        set direction input
      } elseif {!$from_port && $to_port} {
        set direction output
      } else {
        continue
      }
      set key "$check [get_name $clock] $direction"
      set slack [get_property $path slack]
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
      }
    }
  }
  return $worst
}

proc write_port_slack {file} {
  set stream [open $file w]
  dict for {key slack} [port_slack] {
    puts $stream "$key [format %.1f $slack]"
  }
  close $stream
}
