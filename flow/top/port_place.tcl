# PASS-THROUGH FLOPS
# Each of the 513 pass-through flops is placed in the row channel straight under its pins,
# pt_in above and pt_out below, with the inverter that makes its Q, and held FIRM through
# global placement. Flops are wider than
# the bit pitch, so they fill the channel rows nearest its middle in turn. The procedures
# here also serve scan_stitch.tcl after global placement.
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
# Without room it stops the flow, or, when strict is 0, returns 0 and leaves inst unplaced.
proc place_in_rows {inst target_x rows {strict 1}} {
  set width [[$inst getMaster] getWidth]
  set site_width [[[lindex $rows 0] getSite] getWidth]
  foreach shift {0 -1 1 -2 2 -3 3 -4 4 -6 6 -8 8 -10 10 -12 12 -14 14} {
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
  if {!$strict} {
    return 0
  }
  utl::error FLW 951 "No room near [expr {$target_x / 1000.0}] um for [$inst getName]."
}

# Places inst on the free span nearest to (target_x, target_y) among rows, nearest by Manhattan
# distance counted in sites (a row is five sites high), within max_sites. Returns 0 and leaves
# inst unplaced without room. place_in_rows tries every row before a site aside, which put the
# result buffer's muxes up to 16 um above or below their registers in the eighth routed run
# (their select nets then spanned the column channel).
proc place_near {inst target_x target_y rows max_sites} {
  set width [[$inst getMaster] getWidth]
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set sorted {}
  foreach row $rows {
    set box [$row getBBox]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $target_y)}]
    lappend sorted [list [expr {int(round(double($dy) / $site_width))}] $row]
  }
  set sorted [lsort -integer -index 0 $sorted]
  for {set r 0} {$r <= $max_sites} {incr r} {
    foreach entry $sorted {
      lassign $entry dy_sites row
      set d [expr {$r - $dy_sites}]
      if {$d < 0} break
      set row_x [lindex [$row getOrigin] 0]
      set base [expr {round(double($target_x - $width / 2 - $row_x) / $site_width)}]
      foreach shift [expr {$d == 0 ? 0 : [list [expr {-$d}] $d]}] {
        set x [expr {$row_x + ($base + $shift) * $site_width}]
        if {![free_at $row $x $width]} continue
        $inst setOrient [$row getOrient]
        $inst setLocation $x [lindex [$row getOrigin] 1]
        $inst setPlacementStatus FIRM
        lappend ::occupied([[$row getBBox] yMin]) [list $x [expr {$x + $width}]]
        return 1
      }
    }
  }
  return 0
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The buffer that buffer_ports or the scan stitching put on a port.
proc port_buffer {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match input* [$inst getName]] || [string match output* [$inst getName]] \
        || [string match scan_out_buffer_* [$inst getName]]} {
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
set ::north_rows [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $::channel_rows]
set ::south_rows [lreverse $::north_rows]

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
set full_rows {}
foreach row $::channel_rows {
  if {[[$row getBBox] xMin] == [[$block getDieArea] xMin]} {
    lappend full_rows $row
  }
}
set fill_rows [lmap entry [lsort -integer -index 0 [lmap row $full_rows {
  list [expr {abs(([[$row getBBox] yMin] + [[$row getBBox] yMax]) / 2 - [lindex $fill_pin 1])}] $row
}]] {lindex $entry 1}]
# The gates go in the full-width channel rows, east of the port strip, which is full of port
# buffers at this height.
set gate_start [expr {round(1.5 * $::env(TOP_PORT_STRIP) * [$block getDbUnitsPerMicron])}]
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
      set x [expr {[[$row getBBox] xMin] + $gate_start + $step * $site_width}]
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

# RESULT OUTPUT BUFFER
# The result beat's head and skid registers of each bit are placed in the west column channel,
# level with the bit's pin, and held through global placement. res_ready then reaches all 560
# load enables within the channel, and each res_data pin is driven over one tile. In the fifth
# routed run the placer spread them from the channel to the spine, and res_ready took 228 ps
# of wire on its way back west (setup -120.6 ps at SS).
set tile_width [[[ord::get_db] findMaster mac_tile] getWidth]
set column_left [expr {round($::env(TOP_PORT_STRIP) * [$block getDbUnitsPerMicron]) + $tile_width}]
set column_width [expr {round($::env(TOP_COLUMN_CHANNEL) * [$block getDbUnitsPerMicron])}]
set column_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $column_left && [$box xMax] <= $column_left + $column_width && [$box yMax] <= $channel_low} {
    lappend column_rows $row
  }
}
if {[llength $column_rows] < 100} {
  utl::error FLW 973 "Found [llength $column_rows] rows in the lower west column channel."
}
set head_x [expr {$column_left + $column_width / 2 - 1000}]
set skid_x [expr {$column_left + $column_width / 2 + 1000}]
# Each register's data logic (the load-or-hold mux and the gates that feed only it) goes beside
# the register. Left to the placer, the 560 muxes, whose inputs come from the spine along the row
# channel, piled up where the column channel meets it: in the seventh routed run 88 of the 89
# router violations left after ten passes lay in the 20 x 10 um there.
proc place_data_cone {flop rows} {
  set placed 0
  set flop_box [$flop getBBox]
  set x [expr {([$flop_box xMin] + [$flop_box xMax]) / 2}]
  set y [expr {([$flop_box yMin] + [$flop_box yMax]) / 2}]
  set net [[$flop findITerm D] getNet]
  set front [list $net]
  for {set depth 0} {$depth < 2 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [$inst getPlacementStatus] ne "PLACED"
          && [$inst getPlacementStatus] ne "UNPLACED" && [$inst getPlacementStatus] ne "NONE"} continue
      # A gate that drives other loads too stays with the placer.
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$loads != 1} continue
      # Where the channel is full near the register, the cell stays with the placer.
      if {![place_near $inst $x $y $rows 200]} {
        incr ::result_left
        continue
      }
      incr placed
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set front $next
  }
  return $placed
}

set result_flops 0
set result_muxes 0
set result_cones {}
set ::result_left 0
foreach bterm [$block getBTerms] {
  if {![regexp {^res_data\[([0-9]+)\]$} [$bterm getName] -> bit]} continue
  set path [output_path $bterm]
  set skid [$block findInst "u_result_unit.skid_data\\\[$bit\\\]\$_DFFE_PP_"]
  if {![llength $path] || $skid eq "NULL"} {
    utl::error FLW 974 "No head and skid register found behind [$bterm getName]."
  }
  set pin_y [lindex [pin_centre $bterm] 1]
  set nearest [lmap entry [lrange [lsort -integer -index 0 [lmap row $column_rows {
    list [expr {abs(([[$row getBBox] yMin] + [[$row getBBox] yMax]) / 2 - $pin_y)}] $row
  }]] 0 59] {lindex $entry 1}]
  place_in_rows [lindex $path 0] $head_x $nearest
  place_in_rows $skid $skid_x $nearest
  incr result_flops 2
  lappend result_cones [list [lindex $path 0] $head_x $pin_y] [list $skid $skid_x $pin_y]
}
# The buffer's control registers go beside res_valid's pin, since res_ready loads them too.
set valid_y [lindex [pin_centre [$block findBTerm res_valid]] 1]
set valid_rows [lmap entry [lsort -integer -index 0 [lmap row $column_rows {
  list [expr {abs(([[$row getBBox] yMin] + [[$row getBBox] yMax]) / 2 - $valid_y)}] $row
}]] {lindex $entry 1}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  if {![regexp {^u_result_unit\.(out_|skid_last|skid_slot|skid_valid|res_valid)} [$inst getName]]} continue
  place_in_rows $inst $head_x $valid_rows
  incr result_flops
}
# The data logic follows once every register has its place, on the nearest free sites around
# its register, within 200 sites (10.8 um) by Manhattan distance.
foreach cone $result_cones {
  lassign $cone flop x pin_y
  incr result_muxes [place_data_cone $flop $column_rows]
}
utl::info FLW 975 "Placed $result_flops result buffer registers and $result_muxes cells of their data logic in the west column channel; $::result_left data cells found no room there."

# PORT BUFFERS
# Every port's buffer is placed at its pin before global placement: the west ports' in the port
# strip, the pass-through ports' beside their flop. The wire over the tiles is then driven from
# inside, where repair can repeat it in the column channel, and the placer pulls each port's
# logic toward its buffer. Kept by their logic, the fifth routed run's input buffers left the
# outside driver 150 um of wire (677 ps of slew at fill_data[354]).
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
set ::strip_middle [expr {round($::env(TOP_PORT_STRIP) * [$block getDbUnitsPerMicron] / 2)}]
set ::strip_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] xMin] == [[$block getDieArea] xMin]} {
    lappend ::strip_rows $row
  }
}

# A west input buffer drives about 55 um of wire over a tile to the column channel.
set input_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set strip_buffers 0
set channel_buffers 0
foreach bterm [$block getBTerms] {
  set buffer [port_buffer $bterm]
  if {$buffer eq ""} continue
  lassign [pin_centre $bterm] pin_x pin_y
  if {[string match pt_* [$bterm getName]]} {
    # The flops fill the channel's middle rows, so each bit's pin buffer goes to the channel
    # edge on its pin's side: stacked over the flop, the bus's via stacks crowded the middle rows
    # and the router left its last violations there.
    place_in_rows $buffer $pin_x [expr {[string match pt_in_* [$bterm getName]] ? $::north_rows : $::south_rows}]
    incr channel_buffers
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    $buffer swapMaster $input_master
  }
  set nearest [lsort -integer -index 0 [lmap row $::strip_rows {
    list [expr {abs([[$row getBBox] yMin] - $pin_y)}] $row
  }]]
  place_in_rows $buffer $::strip_middle [lmap entry [lrange $nearest 0 39] {lindex $entry 1}]
  incr strip_buffers
}
utl::info FLW 955 "Placed $strip_buffers port buffers in the port strip and $channel_buffers in the row channel."

# PORT STRIP KEEP-OUT
# Only port buffers and taps sit in the strip, and port_release.tcl lifts this keep-out once
# global placement is done. Registers that the placer pulled into it in the
# fifth routed run hung on clock nets that cross u_tile0, and were clocked up to 133 ps late.
set strip_edge [expr {round($::env(TOP_PORT_STRIP) * [$block getDbUnitsPerMicron])}]
set ::strip_keep_out [odb::dbBlockage_create $block 0 0 $strip_edge [[$block getDieArea] yMax]]
utl::info FLW 956 "Port strip kept out of placement up to [expr {$strip_edge / 1000.0}] um."
