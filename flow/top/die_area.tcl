# DIE SIZE
# The height is two tile rows and the row channel. The width follows from the top's
# utilization, its own cells and SRAMs over the die less the tile outlines:
#   width = (own_area / utilization + 8 * tile_area) / height
# Synthesized cell area is scaled by TOP_AREA_GROWTH for the scan swap, port buffers and repair.
set row_channel $::env(TOP_ROW_CHANNEL)
set column_channel $::env(TOP_COLUMN_CHANNEL)
set area_growth $::env(TOP_AREA_GROWTH)
set utilization [expr {$::env(TOP_UTILIZATION) / 100.0}]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set tile_master [[ord::get_db] findMaster mac_tile]
set tile_width [expr {double([$tile_master getWidth]) / $units}]
set tile_height [expr {double([$tile_master getHeight]) / $units}]

set cell_area 0.0
set sram_area 0.0
set tile_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master getName] eq "mac_tile"} {
    incr tile_count
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$tile_count != 8} {
  utl::error FLW 901 "Found $tile_count mac_tile instances, expected 8."
}

set own_area [expr {$cell_area * $area_growth + $sram_area}]
# Height on a 2.16 um step, the common multiple of the row height and the M4 and M6 pitches.
set height [expr {ceil((2 * $tile_height + $row_channel) / 2.16 - 1e-6) * 2.16}]
if {$height - 2 * $tile_height > 12.0} {
  utl::error FLW 902 [format "Row channel of %.2f um is wider than 12 um." [expr {$height - 2 * $tile_height}]]
}
set width [expr {($own_area / $utilization + 8 * $tile_width * $tile_height) / $height}]

# Width on a 0.432 um step, so that both die edges fall on the site and M5 grids.
set step 0.432
set width [expr {ceil($width / $step) * $step}]
set spine [expr {$width - 4 * $tile_width - 2 * $column_channel - $::env(TOP_PORT_STRIP)}]

puts [format "Top die: tile %.3f x %.3f um, cells %.1f um2 (x %.2f), SRAMs %.1f um2" \
  $tile_width $tile_height $cell_area $area_growth $sram_area]
puts [format "Top die: %.3f x %.3f um, ratio %.3f, spine %.3f um, planned utilization %.1f%%" \
  $width $height [expr {$width / $height}] $spine \
  [expr {100.0 * $own_area / ($width * $height - 8 * $tile_width * $tile_height)}]]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) $::env(DIE_AREA)
