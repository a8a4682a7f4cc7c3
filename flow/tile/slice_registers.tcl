# UNIT ARRAY
# Units are placed as the RTL array: unit row 0 at the north, so each column's drain chain runs
# south towards its checker, and unit column 0 at the west.
set unit_rows 4
set unit_cols 4
set row_pitch 2                     ;# placement rows from one bit slot to the next

# Fraction of the unit width at which each register's slice stands, multiplier to the west.
# Synthesis names the D register after the port it drives (drain_out).
set slice_columns {p_reg 0.30 acc_reg 0.60 drain_out 0.82}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set unit_width [expr {([$core xMax] - [$core xMin]) / $unit_cols}]
set unit_height [expr {([$core yMax] - [$core yMin]) / $unit_rows}]
set rows_in_unit [expr {$unit_height / $row_height}]

# REGISTERS
# Flop names are g_row[r].g_col[c].u_unit/<register>[bit]... once the escapes are dropped.
set slices {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^g_row\[([0-9]+)\]\.g_col\[([0-9]+)\]\.u_unit/([a-z_]+)\[([0-9]+)\]} $name -> row col register bit]} continue
  if {![dict exists $slice_columns $register]} continue
  dict set slices $row $col $register $bit $inst
}
if {[dict size $slices] != $unit_rows} {
  utl::error FLW 931 "Found units in [dict size $slices] rows, expected $unit_rows."
}

# ROWS BY HEIGHT
set rows_at {}
foreach row [$block getRows] {
  dict set rows_at [[$row getBBox] yMin] $row
}
set bottom_y [tcl::mathfunc::min {*}[dict keys $rows_at]]
set row_origin [[[dict get $rows_at $bottom_y] getBBox] xMin]

# TAKEN SITES
# Taps and end caps are already fixed, and a slot that lands on one moves east to the next free site.
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
    dict set taken [$box yMin],$x 1
  }
}

# SLOTS
set record_path $::env(RESULTS_DIR)/slice_slots.tsv
set record [open $record_path w]
puts $record "instance\tunit_row\tunit_col\tregister\tbit\tslot_row\tslot_x_um\tslot_y_um"
set placed 0
dict for {unit_row by_col} $slices {
  dict for {unit_col by_register} $by_col {
    set region_x [expr {[$core xMin] + $unit_col * $unit_width}]
    set bit_count 0
    dict for {register bits} $by_register {
      set bit_count [expr {max($bit_count, [dict size $bits])}]
    }
    set first_row [expr {($rows_in_unit - $row_pitch * ($bit_count - 1)) / 2}]
    if {$first_row < 0} {
      utl::error FLW 932 "$bit_count bit slots at a pitch of $row_pitch rows do not fit a unit of $rows_in_unit rows."
    }

    dict for {register bits} $by_register {
      set fraction [dict get $slice_columns $register]
      set column_x [expr {$row_origin + ($region_x - $row_origin + int($fraction * $unit_width)) / $site_width * $site_width}]
      dict for {bit inst} $bits {
        # Bit 0 is the southernmost slot, so carries run north.
        set slot_row [expr {($unit_rows - 1 - $unit_row) * $rows_in_unit + $first_row + $row_pitch * $bit}]
        set y [expr {$bottom_y + $slot_row * $row_height}]
        if {![dict exists $rows_at $y]} {
          utl::error FLW 933 "No placement row at y [expr {double($y) / $dbu}] for [$inst getName]."
        }
        set width [[$inst getMaster] getWidth]
        set x $column_x
        while 1 {
          set free 1
          for {set probe $x} {$probe < $x + $width} {incr probe $site_width} {
            if {[dict exists $taken $y,$probe]} {
              set free 0
              break
            }
          }
          if {$free} break
          incr x $site_width
        }
        for {set probe $x} {$probe < $x + $width} {incr probe $site_width} {
          dict set taken $y,$probe 1
        }

        $inst setOrient [[dict get $rows_at $y] getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        puts $record [join [list [$inst getName] $unit_row $unit_col $register $bit $slot_row \
          [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]] \t]
        incr placed
      }
    }
  }
}
close $record
utl::info FLW 934 "Placed $placed sliced registers, slots written to $record_path."
