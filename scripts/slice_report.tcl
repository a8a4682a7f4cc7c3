# Run as: SLICE_DB=placed.odb SLICE_SLOTS=slice_slots.tsv openroad -exit -no_splash -no_init scripts/slice_report.tcl
set goal 95.0

proc fail {message} {
  puts "SLICE REPORT FAIL: $message"
  exit 1
}

# INPUTS
foreach name {SLICE_DB SLICE_SLOTS} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name is not set or not readable"
  }
}
if {[catch {read_db $::env(SLICE_DB)} message]} {
  fail "cannot read $::env(SLICE_DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(SLICE_DB) holds no block"
}
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

set slots [open $::env(SLICE_SLOTS)]
set header [gets $slots]
if {$header ne "instance\tunit_row\tunit_col\tregister\tbit\tslot_row\tslot_x_um\tslot_y_um"} {
  fail "$::env(SLICE_SLOTS) does not start with the slot header"
}

# DISTANCES
set total 0
set on_slot 0
set worst_rows 0.0
set worst_x 0.0
set off_by_register {}
set line_number 1
while {[gets $slots line] >= 0} {
  incr line_number
  set fields [split $line \t]
  if {[llength $fields] != 8} {
    fail "line $line_number has [llength $fields] fields"
  }
  lassign $fields name unit_row unit_col register bit slot_row slot_x slot_y
  if {![string is double -strict $slot_x] || ![string is double -strict $slot_y]} {
    fail "line $line_number has no slot position"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "$name is not in the database"
  }
  if {![$inst isPlaced]} {
    fail "$name is not placed"
  }
  lassign [$inst getLocation] x y
  set rows_off [expr {abs(double($y) / $dbu - $slot_y) / $row_height}]
  set x_off [expr {abs(double($x) / $dbu - $slot_x)}]
  set worst_rows [expr {max($worst_rows, $rows_off)}]
  set worst_x [expr {max($worst_x, $x_off)}]
  incr total
  if {$rows_off <= 1.001} {
    incr on_slot
  } else {
    dict incr off_by_register $register
  }
}
close $slots
if {!$total} {
  fail "$::env(SLICE_SLOTS) lists no registers"
}

# SUMMARY
set share [expr {100.0 * $on_slot / $total}]
puts [format "Sliced registers:            %d" $total]
puts [format "Within one row of the slot:  %d (%.1f%%, goal %.0f%%)" $on_slot $share $goal]
puts [format "More than one row off:       %d" [expr {$total - $on_slot}]]
dict for {register count} $off_by_register {
  puts [format "  %-26s %d" $register $count]
}
puts [format "Largest move:                %.1f rows, %.2f um across" $worst_rows $worst_x]
if {$share < $goal} {
  fail [format "%.1f%% on slot is under the goal of %.0f%%" $share $goal]
}
puts "SLICE REPORT PASS"
