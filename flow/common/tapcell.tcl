# TAPCELL_TCL: end caps and well taps of $::env(TAP_CELL_NAME) on every row (macro halo $::env(MACRO_ROWS_HALO_X/Y)), then fails if a row has a point more than 30 um from a tap on either well.
set tap_limit 30.0

# The end caps are the tap cell too, so a row shorter than 60 um is covered by its ends alone.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# COVERAGE
proc farthest_from_taps {low high taps} {
  if {![llength $taps]} {
    return [expr {$high - $low}]
  }
  set taps [lsort -real $taps]
  set worst [expr {max([lindex $taps 0] - $low, $high - [lindex $taps end])}]
  foreach left [lrange $taps 0 end-1] right [lrange $taps 1 end] {
    set worst [expr {max($worst, ($right - $left) / 2.0)}]
  }
  return $worst
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set taps_at {}
set tap_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} continue
  set box [$inst getBBox]
  dict lappend taps_at [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  incr tap_count
}

set worst 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set height [expr {[$box yMax] - $y}]
  set low [expr {double([$box xMin]) / $dbu}]
  set high [expr {double([$box xMax]) / $dbu}]
  set own [expr {[dict exists $taps_at $y] ? [dict get $taps_at $y] : {}}]
  foreach neighbour [list [expr {$y - $height}] [expr {$y + $height}]] {
    set shared $own
    if {[dict exists $taps_at $neighbour]} {
      lappend shared {*}[dict get $taps_at $neighbour]
    }
    set worst [expr {max($worst, [farthest_from_taps $low $high $shared])}]
  }
}

if {$worst > $tap_limit} {
  utl::error FLW 922 "A row point lies [format %.1f $worst] um from the nearest tap, over $tap_limit um."
}
utl::info FLW 921 "$tap_count taps and end caps, no row point over [format %.1f $worst] um from a tap."
