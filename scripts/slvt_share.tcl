# Usage: SLVT_SHARE_DB=placed.odb openroad -no_init -no_splash -exit scripts/slvt_share.tcl
set slvt_limit 28.0                 ;# percent of standard cells

proc stop {message} {
  puts "SLVT SHARE FAIL: $message"
  exit 1
}

# DATABASE
if {![info exists ::env(SLVT_SHARE_DB)] || $::env(SLVT_SHARE_DB) eq ""} {
  stop "SLVT_SHARE_DB is not set"
}
set db_file $::env(SLVT_SHARE_DB)
if {![file readable $db_file]} {
  stop "cannot read $db_file"
}
if {[catch {read_db $db_file} message]} {
  stop "cannot read $db_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$db_file holds no block"
}

# COUNT BY MASTER
# Fill, decap and taps are physical only, and tiles and SRAMs are blocks, so all are left out.
set counted {CORE CORE_TIEHIGH CORE_TIELOW}
set cells 0
set left_out {}
set by_vt {SL 0 L 0 R 0 other 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type ni $counted} {
    dict incr left_out $type
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    dict incr by_vt $vt
  } else {
    dict incr by_vt other
  }
}

puts "database      $db_file ([$block getName])"
puts "cells         $cells"
foreach {vt label} {SL SLVT L LVT R RVT other other} {
  puts [format "  %-11s %d" $label [dict get $by_vt $vt]]
}
dict for {type count} $left_out {
  puts [format "left out      %d %s" $count $type]
}

# VERDICT
if {$cells == 0} {
  stop "no standard cells in $db_file"
}
set slvt [dict get $by_vt SL]
set share [expr {100.0 * $slvt / $cells}]
if {$slvt * 100 > $slvt_limit * $cells} {
  stop [format "%.2f%% SLVT (%d of %d cells), over %.0f%%" $share $slvt $cells $slvt_limit]
}
puts [format "SLVT SHARE PASS: %.2f%% SLVT (%d of %d cells), at most %.0f%%" $share $slvt $cells $slvt_limit]
