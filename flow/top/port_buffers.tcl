# PORT BUFFERS
# After global placement the output buffers of the west ports move into the port strip
# beside their pins, so that the long wire lies on the logic side of the buffer, where
# repair can add repeaters, rather than between buffer and pin over a tile, where no row can
# take one. Input buffers stay by their logic and the outside driver takes the wire. The
# pass-through buffers go beside their flop, which already lies under its pins.
set block [ord::get_db_block]
set ::strip_middle [expr {round($::env(TOP_PORT_STRIP) * [$block getDbUnitsPerMicron] / 2)}]
set ::strip_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] xMin] == [[$block getDieArea] xMin]} {
    lappend ::strip_rows $row
  }
}

set moved 0
foreach bterm [$block getBTerms] {
  set buffer [port_buffer $bterm]
  if {$buffer eq ""} continue
  lassign [pin_centre $bterm] pin_x pin_y
  if {[string match pt_* [$bterm getName]]} {
    place_in_rows $buffer $pin_x $::channel_rows
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    set nearest [lsort -integer -index 0 [lmap row $::strip_rows {
      list [expr {abs([[$row getBBox] yMin] - $pin_y)}] $row
    }]]
    place_in_rows $buffer $::strip_middle [lmap entry [lrange $nearest 0 11] {lindex $entry 1}]
  } else {
    continue
  }
  incr moved
}
utl::info FLW 955 "Moved $moved port buffers next to their pins."
