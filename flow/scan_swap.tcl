set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet $::env(SCAN_ENABLE)]
if {$scan_enable eq "NULL"} {
  error "no net $::env(SCAN_ENABLE) to enable the scan flops"
}

proc flop_master {inst} {
  return [regexp {^DFF[HL]QNx[0-9]+_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName]]
}

# driver of a net, looking through buffers and inverters
proc source_inst {net} {
  for {set level 0} {$level < 4} {incr level} {
    if {$net eq "NULL"} {
      return NULL
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return NULL
}

# a synchronizer's first stage stays a plain flop, so that no chain ends on
# it; the first stage is the one that no flop of its own synchronizer feeds,
# since one synchronizer may take its input from another
set first_stages {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![flop_master $inst] || ![string match $::env(SCAN_SYNC_PATTERN) $name]} {
    continue
  }
  set driver [source_inst [[$inst findITerm D] getNet]]
  set prefix [string range $name 0 [string last . $name]]
  if {$driver eq "NULL" || ![flop_master $driver] || ![string equal -length [string length $prefix] $prefix [$driver getName]]} {
    lappend first_stages $inst
  }
}
puts "scan: [llength $first_stages] synchronizer first stages left out"
foreach inst $first_stages {
  puts "  [$inst getName]"
}

# swap every other flop for its scan twin, keeping the name
set swapped 0
foreach inst [$block getInsts] {
  if {![flop_master $inst] || [lsearch -exact $first_stages $inst] >= 0} {
    continue
  }
  set old_master [[$inst getMaster] getName]
  regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $old_master -> edge drive flavour
  set new_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${flavour}"]
  if {$new_master eq "NULL"} {
    error "no scan twin for $old_master"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_unscanned"
  set scan_flop [odb::dbInst_create $block $new_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"
if {$swapped == 0} {
  error "no flop was swapped for a scan flop"
}

# entry for a metal-only change of the fire decision, where the settings ask for one
if {[info exists ::env(FIRE_ENTRY_REGISTER)]} {
  source $::env(FLOW_DIR)/fire_entry.tcl
}
