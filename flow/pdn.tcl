add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# keep-out, from its obstruction on M1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keepout ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M1"} {
    set keepout $box
  }
}
if {$keepout eq ""} {
  error "no keep-out obstruction on M1"
}

# The rows that touch the keep-out lose the rail on its edge over its span, since
# no M1 wire may enter it. A tap cell there would hang off its supply (run
# compact-cts-3, where the tap column at 59.29 um fell in the compact keep-out's
# span), so such a tap moves to the nearer side of the span. In A0's outline no
# tap stands there.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tap_master} {
    continue
  }
  set box [$inst getBBox]
  if {([$box yMax] != [$keepout yMin] && [$box yMin] != [$keepout yMax])
      || [$box xMax] <= [$keepout xMin] || [$box xMin] >= [$keepout xMax]} {
    continue
  }
  set west_x [expr {[$keepout xMin] - [$box dx]}]
  set east_x [$keepout xMax]
  set x [expr {[$box xMin] - $west_x <= $east_x - [$box xMin] ? $west_x : $east_x}]
  set old_x [$box xMin]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus $status
  puts "tap [$inst getName] moved from [expr {double($old_x) / $dbu}] to [expr {double($x) / $dbu}] um, off the keep-out's span"
}

# M6 and M7 straps run clear of the keep-out, so that no via below M8 lands in
# it: the keep-out sits in the middle of the gap between two strap pairs
proc clear_offset {low high edge pitch pair} {
  set gap [expr {$pitch - $pair}]
  if {$gap < $high - $low + 0.2} {
    error "a gap of $gap um between straps does not clear the keep-out"
  }
  return [expr {fmod($low - $edge - ($gap - ($high - $low)) / 2.0 - $pair, $pitch)}]
}
set m6_pitch 14.04
set m6_offset [clear_offset [expr {double([$keepout yMin]) / $dbu}] [expr {double([$keepout yMax]) / $dbu}] \
  [expr {double([$core yMin]) / $dbu}] $m6_pitch [expr {2 * 0.288 + 0.096}]]
set m7_pitch 21.6
set m7_offset [clear_offset [expr {double([$keepout xMin]) / $dbu}] [expr {double([$keepout xMax]) / $dbu}] \
  [expr {double([$core xMin]) / $dbu}] $m7_pitch [expr {2 * 0.544 + 0.5}]]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch $m7_pitch -offset $m7_offset
# The banks stand outside the outer M7 straps, so their current ran 15 um
# along a single M6 strap, and sign-off found 31% of drop at the east column
# (run flow-run11). A pair of M7 straps over each bank column takes it up to
# M8 above the banks.
set bank_width [expr {double([[[ord::get_db] findMaster fakeregfile_32x46] getWidth]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set m7_pair [expr {2 * 0.544 + 0.5}]
# PDN_BANK_M7_PAIRS pairs stand evenly over each column (one unless set)
set bank_pairs [expr {[info exists ::env(PDN_BANK_M7_PAIRS)] ? $::env(PDN_BANK_M7_PAIRS) : 1}]
for {set pair 0} {$pair < $bank_pairs} {incr pair} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch [expr {$core_width - $bank_width}] \
    -offset [expr {($pair + 0.5) * $bank_width / $bank_pairs - $m7_pair / 2}]
}
# Each bank draws about 6 mW, four times what the plan assumed. With M8 pairs
# every 21.6 um its current ran up to 15 um along M8 from the nearest M9 strap
# and up to 10 um along the M7 pair over the column, and sign-off found 7.7% of
# drop at the east banks (run flow-run14). M8 pairs every 5.4 um shorten both
# runs; M8 carries no signals, so this costs no routing.
# PDN_M8 gives width, spacing and pitch of the pairs in place of 1.6, 1.0 and 5.4 um
lassign [expr {[info exists ::env(PDN_M8)] ? $::env(PDN_M8) : {1.6 1.0 5.4}}] m8_width m8_spacing m8_pitch
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset [expr {$m8_pitch / 2}]
# M9 pairs are the block's supply pins. They stand every 21.6 um from the core's
# edge unless PDN_M9_OVER_COLUMNS is 1, which places them by query against the
# placed bank columns: one pair centred over each column and the rest evenly
# between, no further apart than 21.6 um (architecture, section Compact
# derivative, where the east banks' pins lay 13 to 19 um from the last pair).
set m9_pitch 21.6
set m9_offset 10.8
if {[info exists ::env(PDN_M9_OVER_COLUMNS)] && $::env(PDN_M9_OVER_COLUMNS)} {
  set column_centres {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
      set box [$inst getBBox]
      lappend column_centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  if {[llength [lsort -unique $column_centres]] != 2} {
    error "expected two bank columns, found centres [lsort -unique $column_centres]"
  }
  lassign [lsort -real -unique $column_centres] west_centre east_centre
  set m9_pair [expr {2 * 1.6 + 1.0}]
  set m9_gaps [expr {int(ceil(($east_centre - $west_centre) / 21.6))}]
  set m9_pitch [expr {($east_centre - $west_centre) / $m9_gaps}]
  set m9_offset [expr {$west_centre - double([$core xMin]) / $dbu - $m9_pair / 2}]
  puts [format "M9 pairs over the bank columns at %.3f and %.3f um, pitch %.4f um" $west_centre $east_centre $m9_pitch]
}
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the stock via arrays break the cut spacing of V6 and V7 and the wires of M8 and M9
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
# The kit's deck flags every V7 cut under an M8 wire wider than the cut
# (V7.M8.AUX.2), so each cut under the 1.6 um straps is a marker. A cut pitch
# of 0.312 um leaves 12 of the 147 cuts in each array, for 0.22% more drop
# (run flow-gr-drc).
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.312
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# banks: M5 straps over their M4 supply pins and M6 straps across them
define_pdn_grid -name banks -macro -cells {fakeregfile_32x46} -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 1.2 -offset 0.6
# With one M6 strap across each bank, the thin M5 straps carried the bank's
# current for up to 16 um and sign-off still found 9.8% of drop (run
# flow-run13), so M6 pairs cross the banks every 2.4 um and meet the M7 pair
# over the column.
add_pdn_stripe -grid banks -layer M6 -width 0.288 -spacing 0.096 -pitch 2.4 -offset 0.6
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.34 0.08}
