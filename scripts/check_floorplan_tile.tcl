# Run as: TILE_DB=placed.odb TILE_CONFIG=flow/tile/config.mk openroad -exit -no_splash -no_init scripts/check_floorplan_tile.tcl
set target_utilization 58.0
set utilization_band 2.0            ;# placement buffering and small RTL changes, in points
set aspect_range {1.8 2.2}          ;# height over width of the die
set top_layer M5
set supply_layer M5
set pin_layers {M4 M5}
set tap_limit 30.0
set chain_limit 1100
set slvt_limit 28.0

set misses 0
proc miss {item message} {
  global misses
  puts "MISS $item: $message"
  incr misses
}
proc pass {item message} {
  puts "ok   $item: $message"
}
proc stop {message} {
  puts "CHECK FAIL: $message"
  exit 1
}

# INPUTS
foreach name {TILE_DB TILE_CONFIG} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    stop "$name is not set or not readable"
  }
}
set settings {}
set config [open $::env(TILE_CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config
foreach key {DIE_AREA CORE_AREA MAX_ROUTING_LAYER} {
  if {![dict exists $settings $key]} {
    stop "$::env(TILE_CONFIG) does not set $key"
  }
}
if {[catch {read_db $::env(TILE_DB)} message]} {
  stop "cannot read $::env(TILE_DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$::env(TILE_DB) holds no block"
}
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_um [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set core_um [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
foreach {item box key} [list die $die_um DIE_AREA core $core_um CORE_AREA] {
  set wanted [dict get $settings $key]
  set same [expr {[llength $wanted] == 4}]
  foreach have $box want $wanted {
    if {$same && abs($have - $want) > 0.001} {
      set same 0
    }
  }
  if {$same} {
    pass $item "$box as set"
  } else {
    miss $item "$box, the flow sets $wanted"
  }
}
set aspect [expr {double([$die dy]) / [$die dx]}]
if {$aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1]} {
  miss outline [format "height over width %.2f, outside %s" $aspect $aspect_range]
} else {
  pass outline [format "%.2f x %.2f um, height over width %.2f" [um [$die dx]] [um [$die dy]] $aspect]
}

# UTILIZATION
# The tile's utilization is its standard cell area over its core. Taps and end caps are left out.
set cell_area 0.0
set cells 0
set slvt 0
set flops {}
set plain_flops {}
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    lappend taps $inst
    continue
  }
  if {[$master isBlock]} continue
  incr cells
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[string match SDFH* [$master getName]]} {
    lappend flops $inst
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    lappend plain_flops $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
set line [format "%.1f%% (%.1f of %.1f um2, %d cells)" $utilization $cell_area $core_area $cells]
if {abs($utilization - $target_utilization) > $utilization_band} {
  miss utilization "$line, target $target_utilization% within $utilization_band points"
} else {
  pass utilization $line
}
set slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
if {$slvt_share > $slvt_limit} {
  miss slvt [format "%.1f%% of cells, over %.0f%%" $slvt_share $slvt_limit]
} else {
  pass slvt [format "%d cells, %.1f%%" $slvt $slvt_share]
}

# PINS
set east [$die xMax]
set signal_pins 0
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    miss pins "[$bterm getName] has no pin shape"
    continue
  }
  foreach bpin $bpins {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
      miss pins "[$bterm getName] is not placed"
    }
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne $supply_layer} {
          miss supply_pins "[$bterm getName] has a pin on $layer"
        }
      } elseif {$layer ni $pin_layers} {
        miss pins "[$bterm getName] is on $layer"
      } elseif {[$box xMax] != $east} {
        miss pins "[$bterm getName] is not on the east edge ([um [$box xMax]] um)"
      }
    }
  }
  if {!$supply} {
    incr signal_pins
  }
}
pass pins "$signal_pins signal pins checked against the east edge on $pin_layers"

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![llength [$net getBTerms]]} {
    miss supply_pins "$net_name has no pin"
  } else {
    pass supply_pins "$net_name pins on $supply_layer"
  }
}

# ROUTING LAYERS
set max_layer [dict get $settings MAX_ROUTING_LAYER]
if {$max_layer ne $top_layer} {
  miss routing "the flow routes up to $max_layer, the tile is held to $top_layer"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$wire getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        dict set high [$layer getName] 1
      }
    }
  }
}
if {[dict size $high]} {
  miss routing "supply wires on [dict keys $high]"
} else {
  pass routing "the flow routes up to $max_layer, supply wires within M1 to $top_layer"
}

# SCAN
if {[llength $plain_flops]} {
  miss scan "[llength $plain_flops] flops without scan, first [[lindex $plain_flops 0] getName]"
} else {
  pass scan "all [llength $flops] flops are SDFH"
}

# A chain is walked back from its scan_out port through buffers and inverters to its scan_in port.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
set chained {}
set chain 0
while {[set out_port [$block findBTerm "scan_out\[$chain\]"]] ne "NULL"} {
  set net [$out_port getNet]
  set length 0
  set reached ""
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
      set reached [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
      if {[dict exists $chained [$inst getName]]} {
        miss scan "[$inst getName] is reached twice"
        break
      }
      dict set chained [$inst getName] $chain
      incr length
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
      set net NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      break
    }
  }
  if {$reached ne "scan_in\[$chain\]"} {
    miss chains "scan_out\[$chain\] does not trace back to scan_in\[$chain\] (stopped after $length flops)"
  } elseif {$length > $chain_limit} {
    miss chains "chain $chain holds $length flops, over $chain_limit"
  } else {
    pass chains "chain $chain: $length flops from scan_in\[$chain\] to scan_out\[$chain\]"
  }
  incr chain
}
if {!$chain} {
  miss chains "no scan_out ports"
}
if {[dict size $chained] != [llength $flops]} {
  miss chains "[expr {[llength $flops] - [dict size $chained]}] scan flops are on no chain"
}

# TAPS
# Each cell needs a tap within reach on both wells, and a tap in its own row serves both.
set taps_at {}
foreach tap $taps {
  set box [$tap getBBox]
  dict lappend taps_at [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_bottom [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
set limit [expr {$tap_limit * $dbu}]
proc nearest {list x} {
  set best inf
  foreach tap $list {
    set best [expr {min($best, abs($tap - $x))}]
  }
  return $best
}
set far 0
set worst 0.0
dict for {y list} $taps_at {
  dict set taps_at $y [lsort -integer $list]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || ![$inst isPlaced]} continue
  # Before legalization a cell sits between rows, so it counts in the nearest one.
  set box [$inst getBBox]
  set y [expr {$row_bottom + round(double([$box yMin] - $row_bottom) / $row_height) * $row_height}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set own [expr {[dict exists $taps_at $y] ? [nearest [dict get $taps_at $y] $x] : inf}]
  set below [expr {[dict exists $taps_at [expr {$y - $row_height}]] ? [nearest [dict get $taps_at [expr {$y - $row_height}]] $x] : inf}]
  set above [expr {[dict exists $taps_at [expr {$y + $row_height}]] ? [nearest [dict get $taps_at [expr {$y + $row_height}]] $x] : inf}]
  set distance [expr {max(min($own, $below), min($own, $above))}]
  set worst [expr {max($worst, $distance)}]
  if {$distance > $limit} {
    incr far
  }
}
if {$far} {
  miss taps [format "%d cells farther than %.0f um from a tap on a well, worst %.1f um" $far $tap_limit [um $worst]]
} else {
  pass taps [format "%d taps, worst cell %.1f um from a tap" [llength $taps] [um $worst]]
}

# VERDICT
if {$misses} {
  puts "CHECK FAIL: $misses misses"
  exit 1
}
puts "CHECK PASS"
