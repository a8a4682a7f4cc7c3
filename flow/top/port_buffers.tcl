# PORT BUFFERS
# After global placement every port buffer is moved next to its pin: the west ports' buffers
# into the port strip, the pass-through buffers beside their flop in the row channel. The
# long wire then lies on the logic side of the buffer, where repair can add repeaters,
# rather than between buffer and pin over a tile, where no row can take one.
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
  } else {
    set nearest [lsort -integer -index 0 [lmap row $::strip_rows {
      list [expr {abs([[$row getBBox] yMin] - $pin_y)}] $row
    }]]
    place_in_rows $buffer $::strip_middle [lmap entry [lrange $nearest 0 11] {lindex $entry 1}]
  }
  incr moved
}
utl::info FLW 955 "Moved $moved port buffers next to their pins."
