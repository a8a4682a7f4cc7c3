set odb_file [expr {[info exists ::env(TOP_CHECK_ODB)] ? $::env(TOP_CHECK_ODB) : ""}]
set config_file [expr {[info exists ::env(TOP_CHECK_CONFIG)] ? $::env(TOP_CHECK_CONFIG) : ""}]
if {![file isfile $odb_file] || ![file isfile $config_file]} {
  puts "FAIL inputs: missing database '$odb_file' or flow configuration '$config_file'"
  puts "0 passed, 1 failed"
  exit 1
}
read_db $odb_file

set settings {}
set config [open $config_file]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

set passed 0
set failed 0
proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# INSTANCES
set tiles {}
set srams {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "mac_tile"} {
    if {[regexp {^u_tile([0-7])$} [$inst getName] -> index]} {
      dict set tiles $index $inst
    }
  } elseif {[$master isBlock]} {
    lappend srams $inst
  } else {
    lappend cells $inst
  }
}
result tiles [expr {[dict size $tiles] == 8}] "[dict size $tiles] of u_tile0 to u_tile7 found"
result srams [expr {[llength $srams] == 14}] "[llength $srams] SRAM macros found"
if {[dict size $tiles] != 8 || [llength $srams] != 14} {
  puts "$passed passed, $failed failed"
  exit 1
}
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]

# UTILIZATION
# Own cells and SRAMs over the die less the tile outlines; taps, end caps and fill excluded.
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set sram_area 0.0
foreach inst $srams {
  set master [$inst getMaster]
  set sram_area [expr {$sram_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set free_area [expr {$die_width * $die_height - 8 * $tile_width * $tile_height}]
set utilization [expr {100.0 * ($cell_area + $sram_area) / $free_area}]
set target [dict get $settings TOP_UTILIZATION]
result utilization [expr {abs($utilization - $target) <= 2.0}] \
  [format "%.1f%% (cells %.0f um2, SRAMs %.0f um2, area %.0f um2), target %s%% within 2 points" \
    $utilization $cell_area $sram_area $free_area $target]

# OUTLINE
set ratio [expr {$die_width / $die_height}]
result outline [expr {$ratio >= 1.40 && $ratio <= 1.60}] [format "%.2f x %.2f um, ratio %.3f, 1.40 to 1.60" $die_width $die_height $ratio]

# TILE ARRANGEMENT AND ORIENTATION
# Tiles 0 and 1 west in the upper row, 2 and 3 below them, 4 to 7 likewise east.
foreach {index column row orient} {0 0 1 R0 1 1 1 R0 2 0 0 R0 3 1 0 R0 4 2 1 MY 5 3 1 MY 6 2 0 MY 7 3 0 MY} {
  set inst [dict get $tiles $index]
  set box($index) [$inst getBBox]
  result tile_orientation_$index [expr {[$inst getOrient] eq $orient}] "u_tile$index [$inst getOrient], expected $orient"
}
set arranged [expr {[$box(0) xMax] <= [$box(1) xMin] && [$box(1) xMax] <= [$box(4) xMin] && [$box(4) xMax] <= [$box(5) xMin]
  && [$box(2) yMax] <= [$box(0) yMin] && [$box(0) xMin] == [$box(2) xMin] && [$box(1) xMin] == [$box(3) xMin]
  && [$box(4) xMin] == [$box(6) xMin] && [$box(5) xMin] == [$box(7) xMin] && [$box(0) yMin] == [$box(5) yMin]}]
result tile_arrangement $arranged "two rows of four, tiles 0 to 3 west of the spine"

# CHANNELS
set channels [list \
  west_upper [um [expr {[$box(1) xMin] - [$box(0) xMax]}]] \
  west_lower [um [expr {[$box(3) xMin] - [$box(2) xMax]}]] \
  east_upper [um [expr {[$box(5) xMin] - [$box(4) xMax]}]] \
  east_lower [um [expr {[$box(7) xMin] - [$box(6) xMax]}]] \
  row_west [um [expr {[$box(0) yMin] - [$box(2) yMax]}]] \
  row_east [um [expr {[$box(5) yMin] - [$box(7) yMax]}]]]
foreach {name width} $channels {
  result channel_$name [expr {$width > 0 && $width <= 12.0}] [format "%.2f um, at most 12" $width]
}
set row_channel_low [$box(2) yMax]
set row_channel_high [$box(0) yMin]

# SRAM ROLES AND ORIENTATION
# A fakeram's pins are on its left edge: west-facing macros are R0, east-facing ones MY.
set spine_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set weight_stack {}
foreach inst $srams {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set centre [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
  switch -glob $master_name {
    fakeregfile_128x64 {
      regexp {g_tile\\?\[([0-7])} $name -> index
      set expected [expr {$index < 4 ? "R0" : "MY"}]
      set side_ok [expr {$index < 4 ? $centre < $spine_middle : $centre > $spine_middle}]
    }
    fakeram_256x128 {
      set west [string match *u_west* $name]
      set expected [expr {$west ? "R0" : "MY"}]
      set side_ok [expr {$west ? $centre < $spine_middle : $centre > $spine_middle}]
      regexp {g_bank\\?\[([01])} $name -> bank
      dict set weight_stack [expr {$west ? "west" : "east"}] $bank $inst
    }
    default {
      set expected R0
      set side_ok 1
    }
  }
  result sram_orientation_[string map {\\ {}} $name] [expr {[$inst getOrient] eq $expected && $side_ok}] \
    "[$inst getOrient] expected $expected, on its side of the spine: $side_ok"
}
foreach side {west east} {
  set upper [[dict get $weight_stack $side 0] getBBox]
  set lower [[dict get $weight_stack $side 1] getBBox]
  set aligned [expr {[$lower yMax] <= $row_channel_low && [$upper yMin] >= $row_channel_high}]
  result weight_stack_$side $aligned "bank 0 above bank 1, gap in line with the row channel"
}

# MACRO LEGALITY
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
if {$grid <= 0} {
  set grid 1
}
set macros [concat [dict values $tiles] $srams]
set illegal {}
foreach inst $macros {
  set b [$inst getBBox]
  if {[$b xMin] < [$die xMin] || [$b yMin] < [$die yMin] || [$b xMax] > [$die xMax] || [$b yMax] > [$die yMax]} {
    lappend illegal "[$inst getName] outside the die"
  }
  if {[$b xMin] % $grid || [$b yMin] % $grid} {
    lappend illegal "[$inst getName] off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
    lappend illegal "[$inst getName] is [$inst getPlacementStatus]"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set o [$other getBBox]
    if {[$b xMin] < [$o xMax] && [$o xMin] < [$b xMax] && [$b yMin] < [$o yMax] && [$o yMin] < [$b yMax]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
result macro_legality [expr {![llength $illegal]}] [expr {[llength $illegal] ? [lrange $illegal 0 4] : "inside the die, on grid, fixed, no overlap"}]

# KEEP-OUTS
# No row, standard cell or other macro within 0.54 um of a macro, nor within 1.08 um (tile)
# or 1.62 um (SRAM) of its pin edge.
set keepouts {}
foreach inst $macros {
  set b [$inst getBBox]
  set is_tile [expr {[[$inst getMaster] getName] eq "mac_tile"}]
  set pin_keepout [expr {round(($is_tile ? 1.08 : 1.62) * $units)}]
  set side [expr {round(0.54 * $units)}]
  set pins_west [expr {!$is_tile == ([$inst getOrient] eq "R0")}]
  lappend keepouts [list [$inst getName] \
    [expr {[$b xMin] - ($pins_west ? $pin_keepout : $side)}] [expr {[$b yMin] - $side}] \
    [expr {[$b xMax] + ($pins_west ? $side : $pin_keepout)}] [expr {[$b yMax] + $side}]]
}
set intruders {}
foreach row [$block getRows] {
  set r [$row getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x1 y1 x2 y2
    if {[$r xMin] < $x2 && $x1 < [$r xMax] && [$r yMin] < $y2 && $y1 < [$r yMax]} {
      lappend intruders "row [$row getName] in the keep-out of $name"
    }
  }
}
foreach inst $cells {
  set b [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x1 y1 x2 y2
    if {[$b xMin] < $x2 && $x1 < [$b xMax] && [$b yMin] < $y2 && $y1 < [$b yMax]} {
      lappend intruders "[$inst getName] in the keep-out of $name"
    }
  }
}
foreach keepout $keepouts {
  lassign $keepout name x1 y1 x2 y2
  foreach other $macros {
    if {[$other getName] eq $name} continue
    set o [$other getBBox]
    if {[$o xMin] < $x2 && $x1 < [$o xMax] && [$o yMin] < $y2 && $y1 < [$o yMax]} {
      lappend intruders "[$other getName] in the keep-out of $name"
    }
  }
}
result keepouts [expr {![llength $intruders]}] [expr {[llength $intruders] ? "[llength $intruders] intrusions, first [lindex $intruders 0]" : "[llength $keepouts] macros clear"}]

# PIN SIDES
set wrong {}
set layers {}
set pass_x {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend wrong "$name has no pin"
    continue
  }
  set bpin [lindex $bpins 0]
  set pin_box [$bpin getBBox]
  set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
  dict incr layers $layer
  if {[string match pt_in_* $name]} {
    set ok [expr {[$pin_box yMax] == [$die yMax] && $layer eq "M7"}]
    dict set pass_x [string range $name 6 end] in [$pin_box xMin]
  } elseif {[string match pt_out_* $name]} {
    set ok [expr {[$pin_box yMin] == [$die yMin] && $layer eq "M7"}]
    dict set pass_x [string range $name 7 end] out [$pin_box xMin]
  } else {
    set ok [expr {[$pin_box xMin] == [$die xMin]}]
  }
  if {!$ok} {
    lappend wrong "$name on $layer at [um [$pin_box xMin]] [um [$pin_box yMin]]"
  }
}
result pin_sides [expr {![llength $wrong]}] [expr {[llength $wrong] ? "[llength $wrong] misplaced, first [lindex $wrong 0]" : "west edge, pt_in north and pt_out south on M7 ($layers)"}]
set unpaired 0
dict for {bit sides} $pass_x {
  if {![dict exists $sides in] || ![dict exists $sides out] || [dict get $sides in] != [dict get $sides out]} {
    incr unpaired
  }
}
result pass_through_pins [expr {[dict size $pass_x] == 513 && !$unpaired}] "[dict size $pass_x] bits, $unpaired with pt_in not straight above pt_out"

# PASS-THROUGH FLOPS
# Each flop lies in the row channel within 2 um of its pins.
set far 0
set found 0
foreach bterm [$block getBTerms] {
  if {![string match pt_out_* [$bterm getName]]} continue
  set net [$bterm getNet]
  set flop ""
  for {set depth 0} {$depth < 5 && $flop eq ""} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    if {[[$driver getMaster] isSequential]} {
      set flop $driver
      break
    }
    set next ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq ""} break
    set net $next
  }
  if {$flop eq ""} continue
  incr found
  set f [$flop getBBox]
  set pin_x [[lindex [$bterm getBPins] 0] getBBox]
  set offset [expr {abs(([$f xMin] + [$f xMax]) / 2 - ([$pin_x xMin] + [$pin_x xMax]) / 2)}]
  if {[$f yMin] < $row_channel_low || [$f yMax] > $row_channel_high || $offset > 2 * $units} {
    incr far
  }
}
result pass_through_flops [expr {$found == 513 && !$far}] "$found flops found, $far outside the row channel or over 2 um from their pins"

# ROUTING AND POWER LAYERS
set max_layer [dict get $settings MAX_ROUTING_LAYER]
result routing_layers [expr {$max_layer eq "M7" && ![dict exists $layers M8] && ![dict exists $layers M9]}] "MAX_ROUTING_LAYER $max_layer, pin layers [dict keys $layers]"
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set long {}
  set mesh {}
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        set layer [[$wire getTechLayer] getName]
        set length [um [expr {max([$wire xMax] - [$wire xMin], [$wire yMax] - [$wire yMin])}]]
        if {$layer in {M6 M7} && $length > 2.0} {
          lappend long $layer
        }
        if {$layer in {M8 M9} && $length >= 0.9 * ($layer eq "M8" ? $die_width : $die_height)} {
          dict incr mesh $layer
        }
      }
    }
  }
  result power_$net_name [expr {$net ne "NULL" && ![llength $long] && [dict exists $mesh M8] && [dict exists $mesh M9]}] \
    "die-long straps per layer: $mesh, M6/M7 straps: [llength $long]"
}

# SUPPLY PINS
set open {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supply_pins [expr {![llength $open]}] [expr {[llength $open] ? "unconnected: [lrange $open 0 4]" : "every tile and SRAM supply pin on VDD or VSS"}]

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
