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
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 10.8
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
