# PIN ORDER
# All pins sit on the east edge, north to south in the order the data moves.
set pin_groups {
  {act_in}
  {weight_in}
  {clk rst step_valid step_first step_last fault_en fault_row fault_col fault_bit drain_valid preload_sel}
  {preload_in}
  {psum_valid psum_flag psum_out}
  {scan_en scan_in scan_out}
}
set group_gap 8                     ;# empty pin slots between groups

set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]

set ordered {}
set placed_names {}
foreach group $pin_groups {
  set names {}
  foreach base $group {
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^${base}(\\\[\[0-9\]+\\\])?\$" [$bterm getName]]} {
        lappend bits [$bterm getName]
      }
    }
    if {![llength $bits]} {
      utl::error FLW 901 "No port matches $base."
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  lappend ordered $names
  lappend placed_names {*}$names
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {$name ni $placed_names} {
    utl::error FLW 902 "Port $name is in no pin group."
  }
}

# TRACKS
# Pins use M4 tracks alongside the core rows, spread evenly over the edge.
set core [$block getCoreArea]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set tracks {}
foreach y [[$block findTrackGrid $m4] getGridY] {
  if {$y >= [$core yMin] && $y <= [$core yMax]} {
    lappend tracks $y
  }
}
set tracks [lsort -integer -decreasing $tracks]

set slots [expr {[llength $placed_names] + $group_gap * ([llength $ordered] - 1)}]
set step [expr {[llength $tracks] / $slots}]
if {$step < 2} {
  utl::error FLW 903 "The east edge holds too few M4 tracks for [llength $placed_names] pins."
}

# PLACEMENT
set x [expr {double([$die xMax]) / $dbu}]
set slot 0
foreach names $ordered {
  foreach name $names {
    set y [expr {double([lindex $tracks [expr {$slot * $step + $step / 2}]]) / $dbu}]
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.192 0.024} -force_to_die_boundary
    incr slot
  }
  incr slot $group_gap
}
utl::info FLW 904 "Placed [llength $placed_names] pins on the east edge, one every $step M4 tracks."
