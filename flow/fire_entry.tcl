set db [ord::get_db]
set block [ord::get_db_block]

# entry for a later term of the fire decision
# The hold bit's complement reaches the fire decision through an AND gate
# whose second input is held high by a tie cell. A metal-only change can then
# move that input from the tie to a new term without adding a gate in series
# or resizing one on the pick loop.
set hold_flops [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $::env(FIRE_ENTRY_REGISTER)]
if {[llength $hold_flops] != 1} {
  error "fire entry: $::env(FIRE_ENTRY_REGISTER) names [llength $hold_flops] registers"
}
set hold_flop [$block findInst [lindex $hold_flops 0]]
set hold_net [[$hold_flop findITerm QN] getNet]

proc is_sequential {inst} {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL|fakeregfile)} [[$inst getMaster] getName]]
}

# registers reached from a pin within a few levels of logic
proc reached_registers {iterm depth} {
  set inst [$iterm getInst]
  if {[is_sequential $inst]} {
    return [list [$inst getName]]
  }
  if {$depth == 0} {
    return {}
  }
  set found {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend found {*}[reached_registers $load [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

# loads in the fire decision reach registers outside the CSR block, while the
# read path and the bit's own next state stay inside it
set fire_loads {}
foreach load [$hold_net getITerms] {
  if {![$load isInputSignal]} {
    continue
  }
  set outside 0
  foreach register [reached_registers $load 12] {
    if {![string match $::env(FIRE_ENTRY_LOCAL) $register]} {
      set outside 1
    }
  }
  if {$outside} {
    lappend fire_loads $load
  }
}
if {[llength $fire_loads] == 0} {
  error "fire entry: no load of [$hold_net getName] reaches the fire decision"
}

set tie [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_SL] fire_entry_tie]
set tie_net [odb::dbNet_create $block fire_entry_tie_hi]
[$tie findITerm H] connect $tie_net
set entry [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_SL] fire_entry]
set entry_net [odb::dbNet_create $block fire_entry_hold_n]
[$entry findITerm A] connect $hold_net
[$entry findITerm B] connect $tie_net
[$entry findITerm Y] connect $entry_net
foreach load $fire_loads {
  puts "fire entry: [[$load getInst] getName]/[[$load getMTerm] getName] moves behind fire_entry"
  $load disconnect
  $load connect $entry_net
}

# the tie and its input must outlast every repair step
$tie setDoNotTouch 1
$tie_net setDoNotTouch 1
$entry setDoNotTouch 1
puts "fire entry: [llength $fire_loads] loads of [$hold_net getName] behind fire_entry"
