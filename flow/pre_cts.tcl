# clock wires on M5
set_wire_rc -clock -layer M5

# bank clock pins
# The tree builder would put the banks on a macro tree of their own and
# balance it against the registers. They are taken off the clock before the
# tree is built and hung on an early tap of the register tree after it
# (post_cts.tcl), which leaves their hold time of 50 ps to the clock lead.
set block [ord::get_db_block]
set ::bank_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BANK_MASTER)} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $::env(BANK_CLOCK)} {
      error "[$inst getName]/$pin is not on $::env(BANK_CLOCK)"
    }
    $iterm disconnect
    lappend ::bank_clock_pins $iterm
  }
}
puts "bank clock pins taken off $::env(BANK_CLOCK): [llength $::bank_clock_pins]"
if {[llength $::bank_clock_pins] != 16} {
  error "expected 16 bank clock pins"
}
