# TILE AND SRAM PLACEMENT
# The weight macros face outward, to their read and feed registers beside the psum macros,
# rather than to the fill decoder in the centre: reads and writes are equally wide, but the
# read data fans out to four tiles on each side.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $units}]
set die_height [expr {double([[$block getDieArea] yMax]) / $units}]
set column_channel $::env(TOP_COLUMN_CHANNEL)

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
}

# Instances of one master, keyed by the groups that the pattern captures from their names.
proc macros_by_index {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set groups [regexp -inline $pattern [$inst getName]]
    if {![llength $groups]} {
      utl::error FLW 930 "[$inst getName] does not match $pattern."
    }
    dict set found {*}[lrange $groups 1 end] $inst
  }
  return $found
}

proc place {inst x y orient} {
  set grid 0.048
  set x [expr {round($x / $grid) * $grid}]
  set y [expr {round($y / $grid) * $grid}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus LOCKED
}

lassign [master_size mac_tile] tile_width tile_height
lassign [master_size fakeregfile_128x64] psum_width psum_height
lassign [master_size fakeram_256x128] weight_width weight_height
lassign [master_size fakeram7_256x32] act_width act_height

set tiles [macros_by_index mac_tile {^u_tile([0-7])$}]
set psums [macros_by_index fakeregfile_128x64 {g_tile\\?\[([0-7])\\?\]}]
set weights [macros_by_index fakeram_256x128 {g_bank\\?\[([01])\\?\]\.u_(west|east)}]
set acts [macros_by_index fakeram7_256x32 {g_bank\\?\[([01])\\?\]}]
if {[dict size $tiles] != 8 || [dict size $psums] != 8 || [dict size $acts] != 2} {
  utl::error FLW 931 "Expected 8 tiles, 8 psum and 2 activation macros."
}
foreach bank {0 1} {
  foreach side {west east} {
    if {![dict exists $weights $bank $side]} {
      utl::error FLW 931 "No weight macro for bank $bank $side."
    }
  }
}

# ROWS
set row_channel [expr {$die_height - 2 * $tile_height}]
set lower_row 0.0
set upper_row [expr {$tile_height + $row_channel}]

# TILES
# A strip of rows along the west edge holds the port buffers of the fill, result and scan
# pins, which would otherwise sit in the nearest channel, up to 100 um from their pins.
set strip $::env(TOP_PORT_STRIP)
set spine_west [expr {$strip + 2 * $tile_width + $column_channel}]
set spine_east [expr {$die_width - 2 * $tile_width - $column_channel}]
foreach {index x y orient} [list \
    0 $strip $upper_row R0 \
    1 [expr {$strip + $tile_width + $column_channel}] $upper_row R0 \
    2 $strip $lower_row R0 \
    3 [expr {$strip + $tile_width + $column_channel}] $lower_row R0 \
    4 $spine_east $upper_row MY \
    5 [expr {$spine_east + $tile_width + $column_channel}] $upper_row MY \
    6 $spine_east $lower_row MY \
    7 [expr {$spine_east + $tile_width + $column_channel}] $lower_row MY] {
  place [dict get $tiles $index] $x $y $orient
}

# SPINE COLUMNS
# Each logic column in front of a pin edge holds both keep-outs that meet there and at least
# 1.08 um of rows: 1.08 (tile pins) + 1.62 (psum pins) + 1.08 beside the psum macros, and
# 1.62 (weight pins) + 0.54 + 1.62 beside the weight stacks. The centre column takes the rest,
# because it holds the fill decoder, sequencer, result unit and coder. The activation macros
# stand against the east weight stack, so that their pins face the wide side of the centre.
set psum_logic 3.78
set weight_logic 3.78
set spine [expr {$spine_east - $spine_west}]
set centre [expr {$spine - 2 * ($psum_logic + $psum_width + $weight_logic + $weight_width)}]
if {$centre < $act_width + 1.08 + 1.62 + 0.54 + 1.08} {
  utl::error FLW 932 [format "Spine of %.2f um leaves a centre column of %.2f um, too narrow." $spine $centre]
}

set psum_west [expr {$spine_west + $psum_logic}]
set weight_west [expr {$psum_west + $psum_width + $weight_logic}]
set psum_east [expr {$spine_east - $psum_logic - $psum_width}]
set weight_east [expr {$psum_east - $weight_logic - $weight_width}]
set act_x [expr {$weight_east - 2 * 0.54 - $act_width}]

# PSUM MACROS
# Two per tile row on each side, centred on the row, the lower tile index above. The gap
# between a pair is just their two keep-outs, so that no row is left there without straps.
set gap 1.08
foreach {first second row_bottom} [list 0 1 $upper_row 2 3 $lower_row] {
  set middle [expr {$row_bottom + $tile_height / 2}]
  set upper [expr {$middle + $gap / 2}]
  set lower [expr {$middle - $gap / 2 - $psum_height}]
  place [dict get $psums $first] $psum_west $upper R0
  place [dict get $psums $second] $psum_west $lower R0
  place [dict get $psums [expr {$first + 4}]] $psum_east $upper MY
  place [dict get $psums [expr {$second + 4}]] $psum_east $lower MY
}

# WEIGHT AND ACTIVATION STACKS
# Bank 0 above bank 1, the gap between them in line with the row channel.
place [dict get $weights 0 west] $weight_west $upper_row R0
place [dict get $weights 1 west] $weight_west [expr {$tile_height - $weight_height}] R0
place [dict get $weights 0 east] $weight_east $upper_row MY
place [dict get $weights 1 east] $weight_east [expr {$tile_height - $weight_height}] MY
place [dict get $acts 0] $act_x $upper_row R0
place [dict get $acts 1] $act_x [expr {$tile_height - $act_height}] R0

puts [format "Spine %.2f um: psum logic %.2f, weight logic %.2f, centre %.2f" $spine $psum_logic $weight_logic $centre]
