# PASS-THROUGH FLOPS
# Each of the 513 pass-through flops is placed in the row channel straight under its pins,
# pt_in above and pt_out below, with the inverter that makes its Q, and held FIRM through
# global placement. Flops are wider than
# the bit pitch, so they fill the channel rows nearest its middle in turn. The procedures
# here also serve port_buffers.tcl after global placement.
set block [ord::get_db_block]
set tile_height [[[ord::get_db] findMaster mac_tile] getHeight]
set channel_low $tile_height
set channel_high [expr {[[$block getDieArea] yMax] - $tile_height}]
set channel_middle [expr {($channel_low + $channel_high) / 2}]

# OCCUPANCY
# Spans already taken in each row, by row origin: taps, end caps and the cells placed here.
array set ::occupied {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  lappend ::occupied([$box yMin]) [list [$box xMin] [$box xMax]]
}

proc free_at {row x width} {
  set box [$row getBBox]
  if {$x < [$box xMin] || $x + $width > [$box xMax]} {
    return 0
  }
  set key [$box yMin]
  if {![info exists ::occupied($key)]} {
    return 1
  }
  foreach span $::occupied($key) {
    if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# Places inst centred on target_x in the first of rows with room, trying a few sites aside.
proc place_in_rows {inst target_x rows} {
  set width [[$inst getMaster] getWidth]
  set site_width [[[lindex $rows 0] getSite] getWidth]
  foreach shift {0 -1 1 -2 2 -3 3 -4 4 -6 6 -8 8} {
    foreach row $rows {
      set row_x [lindex [$row getOrigin] 0]
      set x [expr {$row_x + round(double($target_x - $width / 2 - $row_x) / $site_width + $shift) * $site_width}]
      if {![free_at $row $x $width]} continue
      $inst setOrient [$row getOrient]
      $inst setLocation $x [lindex [$row getOrigin] 1]
      $inst setPlacementStatus FIRM
      lappend ::occupied([[$row getBBox] yMin]) [list $x [expr {$x + $width}]]
      return 1
    }
  }
  utl::error FLW 951 "No room near [expr {$target_x / 1000.0}] um for [$inst getName]."
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The buffer that buffer_ports put on a port.
proc port_buffer {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match input* [$inst getName]] || [string match output* [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

# The flop behind an output port and the inverters or buffers between them, flop first.
proc output_path {bterm} {
  set net [$bterm getNet]
  set cells {}
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return [concat [list $inst] [lreverse $cells]]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return {}
    }
    lappend cells $inst
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

# CHANNEL ROWS
set ::channel_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $channel_low || [$box yMax] > $channel_high} continue
  lappend ::channel_rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $channel_middle)}] $row]
}
if {[llength $::channel_rows] < 8} {
  utl::error FLW 950 "The row channel has [llength $::channel_rows] rows, fewer than eight."
}
set ::channel_rows [lmap entry [lsort -integer -index 0 $::channel_rows] {lindex $entry 1}]

# PLACEMENT
set placed 0
foreach bterm [$block getBTerms] {
  if {![string match pt_out_* [$bterm getName]]} continue
  set path [output_path $bterm]
  if {![llength $path]} {
    utl::error FLW 952 "No flop found behind [$bterm getName]."
  }
  foreach inst $path {
    place_in_rows $inst [lindex [pin_centre $bterm] 0] $::channel_rows
  }
  incr placed
}
utl::info FLW 953 "Placed $placed pass-through flops in the row channel."

# FILL PORT CLOCK GATES
# The header and staging gates take their enable from fill_valid in the same cycle, and a gate
# clocks ahead of its registers by the depth of its own tree. Placed among its registers, the
# act gate's enable missed the gating check by 45 ps at SS after repair. Each gate is held in
# the channel beside the fill port instead, near the clock port, so that the enable path is
# short and the tree reaches the registers from there.
set fill_pin [pin_centre [$block findBTerm fill_valid]]
set fill_rows [lmap entry [lsort -integer -index 0 [lmap row $::channel_rows {
  list [expr {abs(([[$row getBBox] yMin] + [[$row getBBox] yMax]) / 2 - [lindex $fill_pin 1])}] $row
}]] {lindex $entry 1}]
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {![string match u_fill_decoder.* [$inst getName]]} continue
  set gate_rows [lrange $fill_rows 0 5]
  set site_width [[[lindex $gate_rows 0] getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set done 0
  for {set step 0} {$step < 400 && !$done} {incr step} {
    foreach row $gate_rows {
      set x [expr {[[$row getBBox] xMin] + $step * $site_width}]
      if {![free_at $row $x $width]} continue
      $inst setOrient [$row getOrient]
      $inst setLocation $x [lindex [$row getOrigin] 1]
      $inst setPlacementStatus FIRM
      lappend ::occupied([[$row getBBox] yMin]) [list $x [expr {$x + $width}]]
      set done 1
      break
    }
  }
  if {!$done} {
    utl::error FLW 959 "No room in the channel beside fill_valid for [$inst getName]."
  }
  incr gates
}
if {$gates != 4} {
  utl::error FLW 957 "Found $gates fill decoder clock gates, not 4."
}
utl::info FLW 958 "Placed $gates fill decoder clock gates beside fill_valid."
