# KEEP-OUTS
# Rows are cut around every tile and SRAM, wider on the pin edge so that the router can reach
# every pin. A fakeram's pins are on its left edge, so the pin edge is west for R0 and east for
# MY. Tiles have their pins on the east edge of the R0 view.
set pin_keepout(tile) 1.08
set pin_keepout(sram) 1.62
set side_keepout 0.54

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

set keepouts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set kind [expr {[$master getName] eq "mac_tile" ? "tile" : "sram"}]
  set pins_west [expr {($kind eq "sram") == ([$inst getOrient] eq "R0")}]
  set west [expr {$pins_west ? $pin_keepout($kind) : $side_keepout}]
  set east [expr {$pins_west ? $side_keepout : $pin_keepout($kind)}]
  set box [$inst getBBox]
  lappend keepouts [list \
    [expr {[$box xMin] - [to_dbu $west]}] [expr {[$box yMin] - [to_dbu $side_keepout]}] \
    [expr {[$box xMax] + [to_dbu $east]}] [expr {[$box yMax] + [to_dbu $side_keepout]}]]
}

# EDGE ROWS
# The rows along the south and north die edges go: their outer rail would lie on the edge,
# where the grid drops its vias (PDN-0195) and leaves the rail floating.
set die [$block getDieArea]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
    odb::dbRow_destroy $row
  }
}

# ROW CUTTING
# Each row is replaced by the pieces left between the keep-outs, on the site grid.
set minimum_sites 4
set pieces 0
foreach row [$block getRows] {
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_box [$row getBBox]
  set covered {}
  foreach keepout $keepouts {
    lassign $keepout x1 y1 x2 y2
    if {$y2 <= [$row_box yMin] || $y1 >= [$row_box yMax]} continue
    if {$x2 <= [$row_box xMin] || $x1 >= [$row_box xMax]} continue
    lappend covered [list $x1 $x2]
  }
  if {![llength $covered]} continue

  set name [$row getName]
  set origin [$row getOrigin]
  set row_x [lindex $origin 0]
  set row_y [lindex $origin 1]
  set orient [$row getOrient]
  set end [$row_box xMax]
  odb::dbRow_destroy $row

  set start $row_x
  foreach span [concat [lsort -integer -index 0 $covered] [list [list $end $end]]] {
    lassign $span x1 x2
    set first [expr {$row_x + int(ceil(double($start - $row_x) / $site_width)) * $site_width}]
    set sites [expr {int(floor(double($x1 - $first) / $site_width))}]
    if {$sites >= $minimum_sites} {
      odb::dbRow_create $block ${name}_$pieces $site $first $row_y $orient HORIZONTAL $sites $site_width
      incr pieces
    }
    set start [expr {max($start, $x2)}]
  }
}
utl::info FLW 940 "Cut rows around [llength $keepouts] macros into $pieces pieces."

# TAPS AND END CAPS
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 0 \
  -halo_width_y 0
