set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# banks by lane: even lanes west (pins east), odd lanes east (pins west)
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> lane]} {
    error "macro [$inst getName] is not a history bank"
  }
  dict set banks $lane $inst
}
if {[dict size $banks] != 8} {
  error "expected 8 history banks, found [dict size $banks]"
}

set gap [expr {round(2.0 * $dbu)}]
set master [[dict get $banks 0] getMaster]
set bank_width [$master getWidth]
set bank_height [$master getHeight]

# the router reaches the banks' M4 pins only on M4 tracks, so each bank stands
# a whole number of tracks above the first, and the gaps come out 16 nm over
# 2 um
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set track_origin [lindex $tracks 0]
set track_step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set pin_box [[$master findMTerm {rdata_out[0]}] getBBox]
set pin_offset [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set slot_pitch [expr {int(ceil(double($bank_height + $gap) / $track_step)) * $track_step}]
set column_height [expr {3 * $slot_pitch + $bank_height}]
set column_ly [expr {[$core yMin] + (([$core dy] - $column_height) / 2 / $row_height) * $row_height}]
set column_ly [expr {$column_ly + (($track_origin - $column_ly - $pin_offset) % $track_step)}]

# lane order runs south to north in each column
dict for {lane inst} $banks {
  set slot [expr {$lane / 2}]
  set y [expr {$column_ly + $slot * $slot_pitch}]
  if {$lane % 2 == 0} {
    set x [$core xMin]
    set orient MY
  } else {
    set x [expr {[$core xMax] - $bank_width}]
    set orient R0
  }
  set frozen_x [expr {round([lindex $::env(BANK_COLUMN_X) [expr {$lane % 2}]] * $dbu)}]
  set frozen_y [expr {round([lindex $::env(BANK_COLUMN_Y) $slot] * $dbu)}]
  if {$frozen_x != $x || $frozen_y != $y} {
    error "bank $lane would stand at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}], off its frozen column"
  }
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orient -exact
  puts "bank $lane: [$inst getName] at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient"
}

# room for routing and hold buffers in front of the pins: soft blockages keep
# placement out but let repairs put buffers there; they start behind the
# endcaps, which a blockage over them would take out of their rows
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set endcap [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth]
set channel [expr {round(3.0 * $dbu)}]
set column_uy [expr {$column_ly + $column_height}]
set west_lx [expr {[$core xMin] + $bank_width + $halo + $endcap}]
set east_ux [expr {[$core xMax] - $bank_width - $halo - $endcap}]
foreach {lx ux} [list $west_lx [expr {$west_lx + $channel}] [expr {$east_ux - $channel}] $east_ux] {
  create_blockage -soft -region [list [expr {double($lx) / $dbu}] [expr {double($column_ly) / $dbu}] \
    [expr {double($ux) / $dbu}] [expr {double($column_uy) / $dbu}]]
}
