# REPAIR ECO ON THE ROUTED TOP, WITH AN INCREMENTAL ROUTE
# Repairs slew, load, hold and setup on the routed database, where the timer reads the wires
# the detailed router laid, places only the new and resized cells, and routes only the nets
# those cells touch. Every other net keeps its detailed route. Input: $ECO_ROUTE_INPUT.odb,
# .sdc and .spef, in the first pass the base variant's routed database and its final SPEF,
# copied to 5_0_routed.odb, .sdc and .spef by the make target, in a later pass the previous
# pass's routed database and the SPEF that eco_extract.tcl wrote for it. Output:
# ${ECO_ROUTE_OUTPUT}_grt.odb and .sdc, routed globally, which eco_route_drt.tcl routes in
# detail into $ECO_ROUTE_OUTPUT.odb and .sdc (5_1_eco_route in the first pass, 5_2_eco_route
# in the second) for the next pass or the threshold-voltage ECO. make top-eco runs this stage
# only with TOP_ECO_ROUTE=1 (see mk/flow_top.mk for why), TOP_ECO_PASSES times.
#
# Why a routed ECO: the estimate at global route reads long wires of few sinks too well (the
# seventeenth routed run's result buffer registers drive 55 um to their res_data port buffers
# through an INVx1, 567 ps of slew once routed), so what the real wires add is seen only here.
#
# The earlier repair ECO (eco.tcl) routed the whole design again and lost setup; its first
# attempt at an incremental route started from a guide file. Here the global route starts
# incrementally from the guides that the routed database holds for every net, only the wires
# of touched nets are destroyed, and the detailed router keeps the wires of every other net.
#
# No extraction runs in this session: OpenRCX re-encodes the nets' wires in the database it
# extracts (see eco_vt.tcl). The next stage extracts the written database in a session of its
# own (eco_extract.tcl).
utl::set_metrics_stage "eco_route__{}"
set ::eco_start [clock seconds]
source $::env(SCRIPTS_DIR)/load.tcl
set eco_input $::env(ECO_ROUTE_INPUT)
set eco_output $::env(ECO_ROUTE_OUTPUT)
load_design $eco_input.odb $eco_input.sdc
source $::env(TOP_FLOW)/final_rc.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The platform's dont-use list plus the flop without a scan twin, as in the flow; the delay
# cells are freed for hold as in the tree stage.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Nets that the repair makes or changes are estimated from placement. The extraction of the
# seventeenth routed run's wires read 1.02 to 1.18 times the platform's layer values for the
# same routed length (record "neva_mac ECO on the routed top"), so the estimate is scaled by
# ECO_WIRE_CAP_SCALE before the SPEF of the routed wires is read for every other net.
set scale $::env(ECO_WIRE_CAP_SCALE)
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set scaled 0
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
    set_layer_rc -layer $layer -resistance $r -capacitance [expr {$c * $scale}]
    incr scaled
  } elseif {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line -> r c]} {
    set_wire_rc -signal -resistance $r -capacitance [expr {$c * $scale}]
    incr scaled
  }
}
close $rc_file
if {$scaled != 7} {
  utl::error FLW 918 "ECO: found $scaled of the platform's 7 signal wire values to scale."
}
utl::info FLW 923 "ECO: wire capacitance of new and changed nets estimated at $scale times the platform's."
estimate_parasitics -placement

set spef $::env(RESULTS_DIR)/$eco_input.spef
if {![file exists $spef]} {
  utl::error FLW 924 "ECO: $spef is missing; the base variant's final stage or eco_extract.tcl writes it."
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

proc eco_route_report {tag} {
  utl::info FLW 925 [format "ECO %s: setup %.1f ps (TNS %.1f ps) at slow; hold %.1f ps slow,\
    %.1f ps fast; %d slew and %d load violations." $tag \
    [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
    [worst_slack -corner slow -min] [worst_slack -corner fast -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
eco_route_report "before"

# CLOCK FLAVOURS FOR THE PORT-REGISTER WINDOW
# The tree cells change flavour first (clock_flavours.tcl), so that the repairs below see the
# clock arrivals that the design will have; the threshold-voltage ECO after this one then finds
# little or nothing to change. Port delays count from the registers' mean clock arrival, so the
# SDC is read again (the tree is built), then the estimate and the routed wires' SPEF. The
# swapped tree cells keep footprint, pins and place, so they count as unchanged below and their
# wires stay.
source $::env(TOP_FLOW)/clock_flavours.tcl
proc eco_route_constraints {} {
  set ::clock_tree_built 1
  uplevel #0 {source $::env(TOP_SDC_FILE)}
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::spef
  }
}
# The loaded SDC names the reference register picked when it was written; it is picked again
# now, on the routed wires; sign-off picks its own at each corner.
eco_route_constraints
clock_flavour_window $::env(ECO_CLOCK_LATE_PS) $::env(ECO_CLOCK_EARLY_PS) \
  $::env(ECO_HOLD_MARGIN_PS) $::env(ECO_CLOCK_RESERVE_PS) 6 eco_route_constraints
eco_route_report "after clock flavours"

# Every cell keeps its place and master unless the repair changes it.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers

# The routed database holds the global route's guides of every net, so the incremental route
# starts from them. The tree's non-default rules come off first, as in grt_repair.tcl: the
# incremental route otherwise takes them off congested clock nets one net at a time. No clock
# wire is destroyed here, so the detailed router keeps the clock routes as they are.
source $::env(TOP_FLOW)/pre_global_route.tcl
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}
# The guides of every signal net as the full route left them, for the check after the
# incremental route (GUIDES OF THE REROUTED NETS, below).
set ::eco_old_guides [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    lappend guides [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  dict set ::eco_old_guides [$net getName] $guides
}
::flow_global_route -start_incremental -allow_congestion
# The first detailed_placement moves nothing: it sets up the legalizer (see grt_repair.tcl).
detailed_placement

# SLEW AND LOAD: DRIVERS SIZED UP
# A first trial repaired slew with repair_design on the seventeenth run's database: 130
# repeaters went where the route crosses a tile, which has no rows, the legalizer put them up to
# 57 um off (wire12274 at 113.5 um for a net from 59.6 to 0.4 um), and once routed the
# res_data[98] path missed setup by 192.8 ps (record "neva_mac ECO on the routed top"). The
# long nets of this floorplan run over tiles from a channel to the west pins, so the wire is
# driven from inside by its driver: each driver whose net misses the slew target at a load
# becomes the smallest larger size of its cell (same function, flavour and pins) that meets
# it, or the largest there is. No cell is added.
proc eco_dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
proc eco_larger_sizes {master} {
  set name [$master getName]
  if {![regexp {^([A-Z][A-Za-z0-9]*?)x([0-9]+)(f?)_ASAP7_75t_(SL|L|R)$} $name -> stem size f vt]} {
    return {}
  }
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set other_name [$other getName]
      if {![regexp "^${stem}x(\[0-9\]+)f?_ASAP7_75t_${vt}\$" $other_name]} continue
      if {[$other getWidth] <= [$master getWidth] || [eco_dont_use $other_name]} continue
      lappend sizes [list $other_name [$other getWidth]]
    }
  }
  return [lmap entry [lsort -integer -index 1 $sizes] {lindex $entry 0}]
}
proc eco_net_worst_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  return $worst
}
# The farthest sink of a net from its driver, in um (Manhattan, cell origins).
proc eco_net_reach {net driver} {
  lassign [$driver getLocation] x0 y0
  set reach 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set reach [expr {max($reach, abs($x - $x0) + abs($y - $y0))}]
  }
  return [expr {$reach / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
# The nets over the slew target at a load, worst first, whose driver the sizing below may size.
proc eco_slew_nets {target} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![eco_sizable_driver $net $inst]} continue
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} continue
    set worst [eco_net_worst_slew $sta_net]
    if {$worst > $target} { lappend nets [list [$net getName] $worst] }
  }
  return [lsort -real -decreasing -index 1 $nets]
}
# Whether the sizing below may size the driver inst of net.
# Registers are all sized only with ECO_SIZE_REGISTERS=1. An upsized result buffer
# register once found no room within reach in the west column channel, and legalization
# stopped (DPL-0036); legalization below sends every sized register back when that
# happens. With all registers sized (trial e7), the detailed router left 1,812 violations,
# 1,482 of them in the west column channel between x = 50 and 60 um. Otherwise only a
# register whose net reaches a sink over ECO_REGISTER_REACH_UM away is sized (the psum
# buffer's read registers in the spine drive 66 um to the west column channel; SDFHx2 has
# one site more than SDFHx1, for which the guard below makes room in the row; one that finds
# none gets a buffer for its far sinks instead, see FAR SINKS OF A REGISTER WITHOUT ROOM).
# Clock gates keep their size.
proc eco_sizable_driver {net inst} {
  if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]
      || [$inst isDoNotTouch]} { return 0 }
  if {[[$inst getMaster] isSequential] && !$::env(ECO_SIZE_REGISTERS)
      && [eco_net_reach $net $inst] <= $::env(ECO_REGISTER_REACH_UM)} { return 0 }
  return 1
}
set slew_limit $::env(ECO_SLEW_LIMIT_PS)
set slew_target [expr {$slew_limit * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
# New buffers are sized against a tighter target, because their nets are read from the placement
# estimate, which reads long nets in the west half too fast: in trial e25 a split buffer sized
# to BUFx3 within 288 ps read 482 ps once routed, and a register buffer 350 ps.
set new_slew_target [expr {$slew_limit * (1.0 - $::env(ECO_NEW_SLEW_MARGIN) / 100.0)}]
# Sizes the driver of the timer's net up until the net meets the target; returns
# {sized met}.
proc eco_size_for_slew {net target} {
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} { return {0 0} }
  set cell [get_cells -of_objects $driver]
  set inst [sta::sta_to_db_inst $cell]
  set sizes [eco_larger_sizes [$inst getMaster]]
  foreach size $sizes {
    replace_cell $cell $size
    if {[eco_net_worst_slew $net] <= $target} { return {1 1} }
  }
  return [list [expr {[llength $sizes] > 0}] 0]
}
# The sizing goes round the parasitics estimator, which then stops the next repair
# (EST-0104, inconsistent parasitics state). The nets and their wires are unchanged, so the
# estimate is made again and the routed wires' SPEF read over it once more.
proc eco_parasitics_again {} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::spef
  }
}
set sized 0
set short 0
foreach pass {1 2} {
  set nets [eco_slew_nets $slew_target]
  utl::info FLW 984 [format "ECO slew pass %d: %d nets over %.0f ps at a load." $pass [llength $nets] $slew_target]
  set short 0
  set short_nets {}
  foreach entry $nets {
    lassign [eco_size_for_slew [get_nets [lindex $entry 0]] $slew_target] grown met
    incr sized $grown
    if {!$met} {
      incr short
      lappend short_nets [lindex $entry 0]
    }
  }
}
utl::info FLW 997 "ECO: $sized driver sizings for slew; $short nets still over the target after the second pass."
eco_parasitics_again
eco_route_report "after slew sizing"

# SLEW: NETS OF MANY SINKS SPLIT
# A net of many sinks along a channel still misses the target at its largest driver when most
# of its load is the sinks' pins at the far end of a long wire: the result buffer's load-enable
# net net6486 (58 sinks along 55 um of the west column channel, on a BUFx6f) read 456 ps on
# trial e9's final database and 442 ps with a BUFx12f in its place. Such a net, of more than
# ECO_SPLIT_FANOUT sinks and still over the target, is cut along the longer side of its sinks'
# box into groups of at most ECO_SPLIT_FANOUT sinks, each driven by a buffer at the group's
# centre; the driver then drives the buffers. Nets that reach a clock pin, a tile or a macro
# are left alone, and so are nets driven by a register: in trial e17 the fill decoder's weight_half register net (15 sinks from x = 22 to
# 146 um, on an SDFHx4) went behind one buffer, and setup on the weight gates' enables and the
# east write registers fell to -118.3 ps. The buffers are new cells and are legalized as the
# hold cells are.
set split_buffers 0
set split_index 0
set split_loads {}
set split_nets 0
# The database net of a name that the timer gave, escaped or not.
proc eco_find_net {net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $net_name]] }
  return $net
}
# The cell that drives the net of pin, as the timer names it.
proc eco_load_driver_cell {pin} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  return [get_cells -of_objects $driver]
}
# The sinks of a net as {pin x y} (pin as the timer names it, the cell's centre in DBU), or
# "skip" when one of them is a tile's or macro's pin or a clock pin.
proc eco_net_sink_list {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return skip
    }
    set box [$inst getBBox]
    lappend sinks [list "[string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]" \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $sinks
}
foreach entry [eco_slew_nets $slew_target] {
  set net_name [lindex $entry 0]
  set net [eco_find_net $net_name]
  if {$net eq "NULL"} continue
  set sinks [eco_net_sink_list $net]
  set skip [expr {$sinks eq "skip"}]
  if {$skip || [llength $sinks] <= $::env(ECO_SPLIT_FANOUT)
      || [[[[$net getFirstOutput] getInst] getMaster] isSequential]} continue
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set count [expr {([llength $sinks] + $::env(ECO_SPLIT_FANOUT) - 1) / $::env(ECO_SPLIT_FANOUT)}]
  for {set group 0} {$group < $count} {incr group} {
    set first [expr {$group * [llength $sinks] / $count}]
    set last [expr {($group + 1) * [llength $sinks] / $count - 1}]
    set part [lrange $sinks $first $last]
    set pins [get_pins -quiet [lmap sink $part {lindex $sink 0}]]
    if {[llength $pins] != [llength $part]} {
      utl::error FLW 804 "ECO split: [llength $pins] of [llength $part] sinks of $net_name found by the timer."
    }
    set sx 0.0
    set sy 0.0
    foreach sink $part {
      set sx [expr {$sx + [lindex $sink 1]}]
      set sy [expr {$sy + [lindex $sink 2]}]
    }
    # A later pass numbers its buffers on from the earlier passes' ones.
    while {[$block findInst ecosplit_$split_index] ne "NULL"
           || [$block findNet ecosplitnet_$split_index] ne "NULL"} {
      incr split_index
    }
    insert_buffer -buffer_cell $::env(ECO_SPLIT_CELL) -load_pins $pins \
      -location [list [expr {$sx / [llength $part] / $dbu}] [expr {$sy / [llength $part] / $dbu}]] \
      -buffer_name ecosplit_$split_index -net_name ecosplitnet_$split_index
    lappend split_loads [lindex $pins 0]
    incr split_buffers
  }
  incr split_nets
  utl::info FLW 805 "ECO split: $net_name, [llength $sinks] sinks in $count groups."
}
utl::info FLW 806 "ECO split: $split_nets nets, $split_buffers buffers."

# A group of sinks can spread across the die where the net is not a channel: in the
# clean-checkout run of commit 8ccfae9 one BUFx2 drove 12 scan-enable pins from x = 11.5 to
# 146 um and read 368 ps, so each split buffer is sized like the drivers above.
set split_sized 0
foreach pin $split_loads {
  lassign [eco_size_for_slew [get_nets -of_objects $pin] $new_slew_target] grown met
  incr split_sized $grown
}
utl::info FLW 822 "ECO split: $split_sized split buffers sized up for slew."
eco_parasitics_again
eco_route_report "after splits"

# SLEW: A REPEATER HALFWAY ALONG LONG NETS OF ONE SINK
# A net of one sink that still misses the target at its driver's largest size gets an
# ECO_SLEW_REPEATER_CELL halfway along an L from the driver to the sink, the first of the two
# L's whose halfway point lies in a row, off every macro and tile, when the sink is over
# ECO_ENABLE_REACH_UM away; the repeater is then sized like the drivers above. In the
# clean-checkout run of commit 8ccfae9 the input buffer input836 (BUFx16f at the west edge)
# drove 167 um to place8038 in the spine and read 329, 324 and 323 ps at SS, TT and FF.
proc eco_point_in_rows {x y} {
  set block [ord::get_db_block]
  set in_row 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      set in_row 1
      break
    }
  }
  if {!$in_row} { return 0 }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 0 }
  }
  return 1
}
# The point halfway along the L from (xd, yd) to (xl, yl) that goes along x first (first = x)
# or along y first.
proc eco_halfway {xd yd xl yl first} {
  set dx [expr {$xl - $xd}]
  set dy [expr {$yl - $yd}]
  set half [expr {(abs($dx) + abs($dy)) / 2}]
  set sx [expr {$dx < 0 ? -1 : 1}]
  set sy [expr {$dy < 0 ? -1 : 1}]
  if {$first eq "x"} {
    if {$half <= abs($dx)} { return [list [expr {$xd + $sx * $half}] $yd] }
    return [list $xl [expr {$yd + $sy * ($half - abs($dx))}]]
  }
  if {$half <= abs($dy)} { return [list $xd [expr {$yd + $sy * $half}]] }
  return [list [expr {$xd + $sx * ($half - abs($dy))}] $yl]
}
# The halfway point of the first L from (xd, yd) to (xl, yl) that lies in a row off the
# macros, or "".
proc eco_repeater_spot {xd yd xl yl} {
  foreach first {x y} {
    lassign [eco_halfway $xd $yd $xl $yl $first] x y
    if {[eco_point_in_rows $x $y]} { return [list $x $y] }
  }
  return ""
}
proc eco_inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set slew_repeaters {}
set repeater_index 0
foreach net_name $short_nets {
  set net [eco_find_net $net_name]
  if {$net eq "NULL"} continue
  set sinks [eco_net_sink_list $net]
  set driver [$net getFirstOutput]
  if {$sinks eq "skip" || [llength $sinks] != 1 || $driver eq "NULL"
      || [[[$driver getInst] getMaster] isSequential]} continue
  lassign [eco_inst_centre [$driver getInst]] xd yd
  lassign [lindex $sinks 0] sink_pin xl yl
  if {(abs($xl - $xd) + abs($yl - $yd)) / double($dbu) <= $::env(ECO_ENABLE_REACH_UM)} continue
  set spot [eco_repeater_spot $xd $yd $xl $yl]
  if {$spot eq ""} continue
  while {[$block findInst ecorep_$repeater_index] ne "NULL"
         || [$block findNet ecorepnet_$repeater_index] ne "NULL"} {
    incr repeater_index
  }
  lassign $spot x y
  set pin [get_pins $sink_pin]
  insert_buffer -buffer_cell $::env(ECO_SLEW_REPEATER_CELL) -load_pins $pin \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name ecorep_$repeater_index -net_name ecorepnet_$repeater_index
  set repeater [eco_load_driver_cell $pin]
  eco_size_for_slew [get_nets -of_objects $pin] $new_slew_target
  lappend slew_repeaters [format "%s %s (%.1f, %.1f) um %.0f ps" [get_full_name $repeater] \
    [get_property $repeater ref_name] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [eco_net_worst_slew [get_nets -of_objects $pin]]]
}
utl::info FLW 821 "ECO: [llength $slew_repeaters] slew repeaters: [join $slew_repeaters {, }]"
eco_parasitics_again
eco_route_report "after slew repeaters"

# HOLD AND SETUP
# Hold cells go to their loads (hold_cells.tcl); setup is repaired by sizing and flavour only,
# for the reason above, and may not break hold.
source $::env(TOP_FLOW)/hold_cells.tcl
set ::hold_before {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} { dict set ::hold_before [$inst getName] 1 }
}
# The endpoints under the hold margin, with their slack read from the routed wires before the
# hold repair changes any net (see HOLD CELLS AT THE PIN, below).
set ::eco_hold_start {}
set hold_margin $::env(ECO_ROUTE_HOLD_MARGIN_PS)
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $hold_margin] {
  lappend ::eco_hold_start [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
repair_timing -hold -hold_margin $hold_margin \
  -max_buffer_percent $::env(ECO_MAX_BUFFER_PERCENT)
move_hold_chains_to_loads 10
eco_route_report "after hold repair"

# HOLD CELLS AT THE PIN
# The resizer times a net from the placement estimate once it changes a cell on it, and drops
# the net's routed parasitics. In trial e19 the hold repair started from fill_data[386] into
# g_weight_stage[0].stage[386] (-13.1 ps from the routed wires), tried a cell on the port
# buffer's net, and then read that 4-pin net from the west edge at 33.8 ps of wire at the fast
# corner against 14.6 ps routed, so it counted the endpoint met with no cell added; sign-off
# read -7.0 ps there (design review R10). So each endpoint that was under the margin before
# the repair is counted again from its slack then plus the delay of the new hold cells on its
# worst path now, which the estimate reads well, since they sit at the loads on short nets.
# Where that sum is still under the margin, ECO_HOLD_PIN_CELL cells go in at the endpoint's
# pin, one at a time, each one's delay read off the path, at most ECO_HOLD_PIN_CELLS of them,
# and none once the pin's setup slack is under ECO_SETUP_GUARD_PS.
proc eco_path_new_hold_delay {pin} {
  set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { return "" }
  set points {}
  foreach point [get_property [lindex $paths 0] points] {
    lappend points [list [get_property $point pin] [get_property $point arrival]]
  }
  set delay 0.0
  set previous ""
  foreach point $points {
    lassign $point point_pin arrival
    if {$previous ne "" && [get_property $point_pin direction] eq "output"
        && ![catch {get_cells -of_objects $point_pin} cell] && $cell ne ""} {
      lassign $previous previous_pin previous_arrival
      if {[hold_cell_p [sta::sta_to_db_inst $cell]]
          && ![catch {get_cells -of_objects $previous_pin} previous_cell]
          && [get_full_name $previous_cell] eq [get_full_name $cell]} {
        set delay [expr {$delay + $arrival - $previous_arrival}]
      }
    }
    set previous $point
  }
  return $delay
}
set hold_pin_cells 0
set hold_pin_endpoints 0
set hold_pin_short {}
set hold_pin_index 0
foreach entry $::eco_hold_start {
  lassign $entry endpoint slack0
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    lappend hold_pin_short "$endpoint (a port)"
    continue
  }
  set delay [eco_path_new_hold_delay $pin]
  if {$delay eq ""} continue
  set expected [expr {$slack0 + $delay}]
  if {$expected >= $hold_margin} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box [$inst getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set added 0
  while {$expected < $hold_margin && $added < $::env(ECO_HOLD_PIN_CELLS)} {
    set setup [get_property $pin slack_max]
    if {$setup ne "INF" && $setup < $::env(ECO_SETUP_GUARD_PS)} break
    while {[$block findInst holdpin_$hold_pin_index] ne "NULL"
           || [$block findNet holdpinnet_$hold_pin_index] ne "NULL"} {
      incr hold_pin_index
    }
    insert_buffer -buffer_cell $::env(ECO_HOLD_PIN_CELL) -load_pins $pin -location $location \
      -buffer_name holdpin_$hold_pin_index -net_name holdpinnet_$hold_pin_index
    incr added
    set new_delay [eco_path_new_hold_delay $pin]
    set expected [expr {$slack0 + $new_delay}]
  }
  incr hold_pin_cells $added
  if {$added} { incr hold_pin_endpoints }
  utl::info FLW 816 [format "ECO hold at the pin: %s, %.1f ps before the repair, %.1f ps of new hold cells on its path before and %d cells added here; %.1f ps expected." \
    $endpoint $slack0 $delay $added $expected]
  if {$expected < $hold_margin} { lappend hold_pin_short $endpoint }
}
utl::info FLW 817 "ECO hold at the pin: [llength $::eco_hold_start] endpoints under the margin before the repair;\
  $hold_pin_cells cells at $hold_pin_endpoints pins; still short: $hold_pin_short"
eco_route_report "after hold cells at the pin"

# CLOCK-GATE ENABLES: A REPEATER HALFWAY
# The clock gates sit in the west column channel at the root of their gated trees, their clock
# pins about 220 ps ahead of the port registers' mean, and the fill decoder's enables reach
# them from the spine: in trial e19 _16659_ drove 104 um from (115.9, 109.4) to the weight
# gate of g_weight_stage[0] at (58.9, 156.6), 54.4 ps of wire and 166 ps of slew at ENA, where
# the gate's setup time was 62.9 ps at SS; setup missed by 6.2 ps there and by 3.3 ps at the
# activation gate, on a net of the same shape, after the sizing and flavour repair. A clock
# gate whose enable misses ECO_ENABLE_SLACK_PS of setup and whose driver is over
# ECO_ENABLE_REACH_UM away gets an ECO_ENABLE_CELL halfway along an L from the driver to the
# gate, the first of the two L's whose halfway point lies in a row, off every macro and tile;
# the driver keeps its other sinks. The setup repair below then sizes it with the rest. In
# trial e23, with 20 ps, the weight gate of g_weight_stage[0] and the activation gate (-4.6
# and +4.0 ps in the session) went to +8.1 and +7.3 ps at sign-off's SS, but the weight gate
# of g_weight_stage[1] (+14.1 ps, its enable on a BUFx4f with a second sink, the repeater
# sized to BUFx6f) fell to -17.9 ps. With 10 ps, in the clean-checkout run of commit 8ccfae9,
# the activation gate went from +6.5 ps before the repeater to -0.5 ps at sign-off, so only
# enables under 5 ps get one.
set enable_buffers 0
set enable_short {}
set enable_index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![string match ICG* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm ENA]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set gate_name [string map {\\ ""} [$inst getName]]
  set pin [get_pins -quiet $gate_name/ENA]
  if {$pin eq ""} continue
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack >= $::env(ECO_ENABLE_SLACK_PS)} continue
  set dbox [[$driver getInst] getBBox]
  set gbox [$inst getBBox]
  set xd [expr {([$dbox xMin] + [$dbox xMax]) / 2}]
  set yd [expr {([$dbox yMin] + [$dbox yMax]) / 2}]
  set xl [expr {([$gbox xMin] + [$gbox xMax]) / 2}]
  set yl [expr {([$gbox yMin] + [$gbox yMax]) / 2}]
  set reach [expr {(abs($xl - $xd) + abs($yl - $yd)) / double($dbu)}]
  if {$reach <= $::env(ECO_ENABLE_REACH_UM)} {
    lappend enable_short [format "%s (%.1f ps, driver %.1f um away)" $gate_name $slack $reach]
    continue
  }
  set spot [eco_repeater_spot $xd $yd $xl $yl]
  if {$spot eq ""} {
    lappend enable_short [format "%s (%.1f ps, no row halfway)" $gate_name $slack]
    continue
  }
  while {[$block findInst ecoena_$enable_index] ne "NULL"
         || [$block findNet ecoenanet_$enable_index] ne "NULL"} {
    incr enable_index
  }
  lassign $spot x y
  insert_buffer -buffer_cell $::env(ECO_ENABLE_CELL) -load_pins $pin \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name ecoena_$enable_index -net_name ecoenanet_$enable_index
  incr enable_buffers
  utl::info FLW 818 [format "ECO enable repeater: %s, %.1f ps of setup, driver %s %.1f um away; %s at (%.1f, %.1f) um, %.1f ps now." \
    $gate_name $slack [[$driver getInst] getName] $reach [get_full_name [eco_load_driver_cell $pin]] [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [get_property $pin slack_max]]
}
utl::info FLW 819 "ECO: $enable_buffers clock-gate enables given a repeater; short of it: $enable_short"
eco_route_report "after enable repeaters"
# Buffer removal is skipped as well: with the incremental route started from the stored guides,
# a net merged by the removal of a buffer stopped the route (GRT-0703, no segment at the pin).
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal
eco_route_report "after setup repair"

# PLACEMENT OF THE CHANGED CELLS
# Cells that kept their master and place are held; only new and resized cells are legalized.
# A cell that the repair gave another flavour of the same cell (SLVT, LVT, RVT: same footprint
# and pins) at its place counts as unchanged too, so that it is held and its nets keep their
# wires. In trial e18 such cells were legalized and rerouted with the resized ones: the AO21x1
# _15560_ (RVT to SLVT) was moved two rows, and its net, 68 um on M6 before, came back from
# the router 210 um long over M2 to M7 (40.9 fF instead of 18.1 fF); the fill_ready output's
# BUFx3 and BUFx2 (LVT to SLVT, in place) had their 137 um net routed again at 457 um. The
# setup misses of e18 (-130.6 ps and -65.0 ps) are on these nets (design review R8).
proc eco_flavour_stem {name} {
  regsub {_ASAP7_75t_(SL|L|R)$} $name {} stem
  return $stem
}
set changed {}
set held {}
set flavoured 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set same 0
  if {[dict exists $before $name]
      && [lindex [dict get $before $name] 1] eq [$inst getLocation]} {
    set master0 [lindex [dict get $before $name] 0]
    set master1 [[$inst getMaster] getName]
    if {$master0 eq $master1} {
      set same 1
    } elseif {[string match *_ASAP7_75t_* $master1]
        && [eco_flavour_stem $master0] eq [eco_flavour_stem $master1]
        && [[[ord::get_db] findMaster $master0] getWidth] == [[$inst getMaster] getWidth]} {
      set same 1
      incr flavoured
      # The guard and the send-back below take the flavour as the cell's own.
      dict set before $name [lreplace [dict get $before $name] 0 0 $master1]
    }
  }
  if {$same} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  } else {
    lappend changed $inst
  }
}
utl::info FLW 926 "ECO: [llength $changed] new or changed cells."
utl::info FLW 811 "ECO: $flavoured cells given another flavour at their place, held with their wires."
# Where the repair put its new cells (hold cells at their loads, split buffers at their groups'
# centres), before legalization.
set ::eco_new_places [dict create]
foreach inst $changed {
  if {![dict exists $before [$inst getName]]} {
    dict set ::eco_new_places [$inst getName] [$inst getLocation]
  }
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# ROOM IN THE ROW
# Before a cell that legalization took far steps down (guard below), and before a resized
# register is legalized, room is made for it at its place in its row: the cells on either side
# of it shift along the row into the free sites nearest to it, each by at most the width that
# the cell grew (ECO_ROOM_MAX_PUSH cells a side at most, none fixed, all within the row). In the west
# column channel, about 95% full, free sites come one or two at a time, so a larger size never
# found a gap within ECO_MAX_MOVE_UM there and went back to its former master (trial e9:
# 36 result buffer INVx1 drivers left 73 pins over the slew limit). The cell and the cells it
# shifts are held from then on; the shifted cells' nets are routed again with the others.
proc eco_row_index {} {
  set index [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    dict lappend index [[$inst getBBox] yMin] $inst
  }
  return $index
}
# The cells to push right so that [a, p) is free in a row (cells: {xMin xMax inst single} by
# xMin); returns {inst new_xMin} pairs, or "fail".
proc eco_push_right {cells a p limit max_push} {
  set moves {}
  foreach entry $cells {
    lassign $entry xa xb other single
    if {$xb <= $a} continue
    if {$xa < $a} { return fail }
    if {$xa >= $p} break
    if {!$single || [$other getPlacementStatus] in {FIRM LOCKED COVER}
        || $p + ($xb - $xa) > $limit || [llength $moves] >= $max_push} {
      return fail
    }
    lappend moves [list $other $p]
    set p [expr {$p + $xb - $xa}]
  }
  return $moves
}
# The same to the left: [q, b) free, cells pushed left, none past limit.
proc eco_push_left {cells q b limit max_push} {
  set moves {}
  foreach entry [lreverse $cells] {
    lassign $entry xa xb other single
    if {$xa >= $b} continue
    if {$xb > $b} { return fail }
    if {$xb <= $q} break
    set width [expr {$xb - $xa}]
    if {!$single || [$other getPlacementStatus] in {FIRM LOCKED COVER}
        || $q - $width < $limit || [llength $moves] >= $max_push} {
      return fail
    }
    set q [expr {$q - $width}]
    lappend moves [list $other $q]
  }
  return $moves
}
# Places inst, whose master is already the new one, at its former place x0 y0 (former width
# w_old) by shifting its neighbours in the row: the cell grows to the right, to the left, or
# both, by whole sites, whichever shifts the fewest cells. Changed cells that legalization
# placed and nothing holds yet (::eco_evictable) count as absent: legalization moved them into
# the gaps that the cell left (trial e12: 13 cells went back to their former master so, among
# them _12560_, whose row had a free site beside it), and the next legalization moves them out
# again. Returns the shifted cells, or "fail" (and changes nothing) when no split has room.
proc eco_make_room {inst x0 y0 w_old index} {
  set w_new [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set row_box ""
  foreach row [[ord::get_db_block] getRows] {
    set rbox [$row getBBox]
    if {[$rbox yMin] == $y0 && [$rbox xMin] <= $x0 && [$rbox xMax] >= $x0 + $w_old} {
      set row_box $rbox
      set site [[$row getSite] getWidth]
      break
    }
  }
  if {$row_box eq "" || ![dict exists $index $y0]} { return fail }
  set cells {}
  foreach other [dict get $index $y0] {
    if {$other eq $inst || [dict exists $::eco_evictable [$other getName]]} continue
    set box [$other getBBox]
    if {[$box yMin] != $y0} continue
    lappend cells [list [$box xMin] [$box xMax] $other [expr {[$box yMax] - [$box yMin] == $height}]]
  }
  # The former places of the other resized cells stay free for them, since they may go back.
  if {[dict exists $::eco_former_spots $y0]} {
    foreach spot [dict get $::eco_former_spots $y0] {
      lassign $spot xa xb name
      if {$name ne [$inst getName] && [dict exists $::eco_evictable $name]} {
        lappend cells [list $xa $xb "" 0]
      }
    }
  }
  set cells [lsort -integer -index 0 $cells]
  set max_push $::env(ECO_ROOM_MAX_PUSH)
  set best ""
  for {set left 0} {$left <= $w_new - $w_old} {incr left $site} {
    set x [expr {$x0 - $left}]
    if {$x < [$row_box xMin] || $x + $w_new > [$row_box xMax]} continue
    # The former place [x0, x0 + w_old) is free but for cells that legalization moved into it,
    # which are pushed like the others.
    set right_moves [eco_push_right $cells $x0 [expr {$x + $w_new}] [$row_box xMax] $max_push]
    if {$right_moves eq "fail"} continue
    set left_moves [eco_push_left $cells $x $x0 [$row_box xMin] $max_push]
    if {$left_moves eq "fail"} continue
    set moves [concat $left_moves $right_moves]
    if {$best eq "" || [llength $moves] < [llength [lindex $best 1]]} {
      set best [list $x $moves]
    }
  }
  if {$best eq ""} { return fail }
  lassign $best x moves
  foreach move $moves {
    lassign $move other xn
    $other setLocation $xn [[$other getBBox] yMin]
  }
  $inst setLocation $x $y0
  return [lmap move $moves {lindex $move 0}]
}
# Places a new cell at the site nearest to x in the row nearest to y that has room, among the
# rows within ECO_NEW_REACH_UM, by shifting its neighbours there; returns the shifted cells or
# "fail" (and changes nothing). The reach is wider than the guard's: in the west column
# channel a row seldom has the seven free sites of an HB4 hold cell within a few rows, and
# legalization took two such cells 60 um away, to the port strip (trial e15).
proc eco_place_new {inst x y index} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set reach [expr {$::env(ECO_NEW_REACH_UM) * [$block getDbUnitsPerMicron]}]
  set step [expr {$::env(ECO_NEW_STEP_UM) * [$block getDbUnitsPerMicron]}]
  set above {}
  set aside {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set dy [expr {abs([$rbox yMin] - $y)}]
    if {$dy > $reach} continue
    if {$x >= [$rbox xMin] && $x + $width <= [$rbox xMax]} {
      lappend above [list $dy $row $x]
    }
    for {set dx $step} {$dy + $dx <= $reach} {set dx [expr {$dx + $step}]} {
      foreach xc [list [expr {$x - $dx}] [expr {$x + $dx}]] {
        if {$xc < [$rbox xMin] || $xc + $width > [$rbox xMax]} continue
        lappend aside [list [expr {$dy + $dx}] $row $xc]
      }
    }
  }

  # Straight above or below first, then off to the side, nearest first
  # In the clean-checkout run of commit 8776900 the hold cell hold12668 found no room above or
  # below its load in the west column channel, and legalization took it 57.8 um away (605 ps
  # of slew), so places along the rows within the same reach are tried as well.
  lassign [$inst getLocation] x1 y1
  set orient1 [$inst getOrient]
  foreach spot [concat [lsort -integer -index 0 $above] [lsort -integer -index 0 $aside]] {
    lassign $spot distance row xc
    set rbox [$row getBBox]
    set site [[$row getSite] getWidth]
    set xs [expr {[$rbox xMin] + (($xc - [$rbox xMin]) / $site) * $site}]
    $inst setOrient [$row getOrient]
    set shifted [eco_make_room $inst $xs [$rbox yMin] 0 $index]
    if {$shifted ne "fail"} { return $shifted }
  }
  $inst setOrient $orient1
  $inst setLocation $x1 $y1
  return fail
}
# Cells sent back to their former master and place, and cells placed with room made for them
# (see below), are held from then on.
set ::eco_sent_back [dict create]
set ::eco_roomed [dict create]
# The former places of the resized cells, kept free for them (see eco_make_room).
set ::eco_former_spots [dict create]
foreach inst $changed {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] master0 loc0
  lassign $loc0 x0 y0
  dict lappend ::eco_former_spots $y0 \
    [list $x0 [expr {$x0 + [[[ord::get_db] findMaster $master0] getWidth]}] $name]
}

# Resized registers get room at their place before legalization: SDFHx2 is one site wider than
# SDFHx1, and legalization found no place within its reach for one of the five registers sized
# in trial e16 (DPL-0036), so all five went back to their former size.
set row_index [eco_row_index]
set ::eco_evictable [dict create]
foreach inst $changed { dict set ::eco_evictable [$inst getName] 1 }
set registers_roomed 0
set registers_short {}
foreach inst $changed {
  set name [$inst getName]
  if {![dict exists $before $name] || ![[$inst getMaster] isSequential]} continue
  lassign [dict get $before $name] master0 loc0 orient0
  if {[[$inst getMaster] getName] eq $master0} continue
  lassign $loc0 x0 y0
  dict unset ::eco_evictable $name
  set shifted [eco_make_room $inst $x0 $y0 [[[ord::get_db] findMaster $master0] getWidth] $row_index]
  if {$shifted eq "fail"} {
    dict set ::eco_evictable $name 1
    lappend registers_short $name
    continue
  }
  dict set ::eco_roomed $name $inst
  foreach other $shifted { dict set ::eco_roomed [$other getName] $other }
  incr registers_roomed
}
foreach inst [dict values $::eco_roomed] {
  if {[lsearch -exact $changed $inst] < 0} { lappend changed $inst }
}
utl::info FLW 810 "ECO: $registers_roomed resized registers given room at their place;\
  [llength $registers_short] without: $registers_short"

# Legalization of the changed cells, with every unchanged cell and every cell sent back held. Where it stops
# (DPL-0036: a cell found no room within reach), every resized register goes back to its
# former master, place and orientation, is held from then on, and legalization runs again.
proc eco_send_back {inst} {
  lassign [dict get $::before [$inst getName]] master0 loc0 orient0
  if {[[$inst getMaster] getName] ne $master0} {
    set master [[ord::get_db] findMaster $master0]
    if {$master eq "NULL" || ![$inst swapMaster $master]} {
      utl::error FLW 917 "ECO: [$inst getName] cannot go back to $master0."
    }
  }
  $inst setOrient $orient0
  $inst setLocation {*}$loc0
  dict set ::eco_sent_back [$inst getName] $inst
}
proc eco_legalize {} {
  set locked [concat $::held [dict values $::eco_sent_back] [dict values $::eco_roomed]]
  foreach inst $locked { $inst setPlacementStatus LOCKED }
  set failed [catch {detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)} message]
  foreach inst $locked { $inst setPlacementStatus PLACED }
  if {!$failed} return
  set registers 0
  foreach inst $::changed {
    set name [$inst getName]
    if {[dict exists $::before $name] && [[$inst getMaster] isSequential]
        && ![dict exists $::eco_sent_back $name]} {
      eco_send_back $inst
      incr registers
    }
  }
  if {!$registers} { error $message }
  utl::warn FLW 983 "ECO: legalization stopped ($message); $registers resized registers sent back."
  set locked [concat $::held [dict values $::eco_sent_back] [dict values $::eco_roomed]]
  foreach inst $locked { $inst setPlacementStatus LOCKED }
  detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
# FAR SINKS OF A REGISTER WITHOUT ROOM BEHIND A BUFFER
# A register sized for slew that finds no room at its place went back to its former master in
# legalization, and its net missed the slew limit as before: in trial e19 the psum buffer's read
# registers read_data[84], [89] and [90] in the spine read 543 ps at _13065_/A, 66 um away in
# the west column channel, and 493 ps at the scan input of west_data[216], 17 um away on the
# same net. Such a register now goes back to its former master here, and its sinks over
# ECO_REGISTER_REACH_UM away go behind one ECO_REGISTER_BUFFER_CELL placed at once beside it,
# with room made in the nearest row within ECO_NEW_REACH_UM (eco_place_new); the near sinks
# stay on the register. Where there is no room for the buffer either, the buffer is taken out
# again and the register keeps its net as it was. Trial e23 gave every register that missed
# the target a buffer instead of a larger size, in the repair session: skid_data[180]'s
# buffer found no room in the west column channel and went 71.6 um away (494 ps once routed),
# and weight_half's BUFx4f, sized from the placement estimate, read 576 ps at SS and setup
# fell to -41.8 ps on the east write registers; the read registers' buffers went beside them
# and met the limit.
set register_buffers 0
set register_unbuffered {}
if {$::env(ECO_REGISTER_BUFFER_CELL) ne ""} {
  set reach_dbu [expr {$::env(ECO_REGISTER_REACH_UM) * $dbu}]
  foreach name $registers_short {
    set inst [$block findInst $name]
    eco_send_back $inst
    dict unset ::eco_evictable $name
    lassign [lindex [dict get $before $name] 1] x0 y0
    set rbox [$inst getBBox]
    set rx [expr {([$rbox xMin] + [$rbox xMax]) / 2}]
    set ry [expr {([$rbox yMin] + [$rbox yMax]) / 2}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set sinks [eco_net_sink_list [$iterm getNet]]
      if {$sinks eq "skip"} continue
      set far {}
      foreach sink $sinks {
        lassign $sink sink_pin sx sy
        if {abs($sx - $rx) + abs($sy - $ry) > $reach_dbu} { lappend far $sink_pin }
      }
      if {![llength $far]} continue
      set pins [get_pins -quiet $far]
      if {[llength $pins] != [llength $far]} {
        utl::error FLW 813 "ECO register buffer: [llength $pins] of [llength $far] far sinks of $name found by the timer."
      }
      insert_buffer -buffer_cell $::env(ECO_REGISTER_BUFFER_CELL) -load_pins $pins \
        -location [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]] \
        -buffer_name ecoreg -net_name ecoregnet
      # insert_buffer adds a number to the names it is given, so the buffer is found from its load.
      set buffer_cell [eco_load_driver_cell [lindex $pins 0]]
      set buffer [sta::sta_to_db_inst $buffer_cell]
      set buffer_name [$buffer getName]
      set shifted [eco_place_new $buffer $x0 $y0 $row_index]
      if {$shifted eq "fail"} {
        remove_buffers $buffer_cell
        if {[$block findInst $buffer_name] ne "NULL"} {
          utl::error FLW 820 "ECO register buffer: $buffer_name, without room, could not be taken out again."
        }
        lappend register_unbuffered $name
        continue
      }
      dict lappend row_index [[$buffer getBBox] yMin] $buffer
      dict set ::eco_roomed $buffer_name $buffer
      foreach other $shifted {
        dict set ::eco_roomed [$other getName] $other
        if {[lsearch -exact $changed $other] < 0} { lappend changed $other }
      }
      lappend changed $buffer
      incr register_buffers
      lassign [$buffer getLocation] bx by
      utl::info FLW 814 [format "ECO register buffer: %s, without room for its larger size, drives %d of its sinks over %s um away through %s (%s) at (%.1f, %.1f) um." \
        $name [llength $far] $::env(ECO_REGISTER_REACH_UM) $buffer_name [[$buffer getMaster] getName] \
        [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}]]
    }
  }
}
utl::info FLW 815 "ECO: $register_buffers buffers for the far sinks of registers without room;\
  registers without room for the buffer either: $register_unbuffered"

eco_legalize
# How far legalization took the changed cells from where the repair put them.
set far 0
set farthest 0.0
foreach inst $changed {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [lindex [dict get $before $name] 1] x0 y0
  lassign [$inst getLocation] x1 y1
  set moved [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set farthest [expr {max($farthest, $moved)}]
  if {$moved > 10} { incr far }
}
utl::info FLW 998 [format "ECO: %d of the changed cells moved over 10 um in legalization, the farthest %.1f um." $far $farthest]

# GUARD ON LEGALIZATION
# A resized cell that legalization takes far from its place drives its nets from where the
# repair did not time it: in trial e2 an upsized buffer went 81.5 um off and setup fell to
# -89.5 ps (design review H4). Such a cell goes back to its place and orientation, one size
# smaller (the next size of its ladder above the former master), or to its former master,
# after which it is held: the former master held its place legally among the unchanged cells.
# The other changed cells are legalized again around it. Repeated until none moves over
# ECO_MAX_MOVE_UM, at most twelve rounds. A new cell (a hold cell or a split buffer) that
# legalization took over ECO_MAX_MOVE_UM from where the repair put it goes back there with room
# made as below (trial e11: the four buffers that split net6486 along 55 um went to the free
# rows at the channel's south end, 3 to 6 um from the die edge); the new cells still over it
# are listed.
proc eco_step_down {inst master0} {
  set ladder [eco_larger_sizes [[ord::get_db] findMaster $master0]]
  set index [lsearch -exact $ladder [[$inst getMaster] getName]]
  if {$index <= 0} { return $master0 }
  return [lindex $ladder [expr {$index - 1}]]
}
set max_move $::env(ECO_MAX_MOVE_UM)
for {set round 1} {$round <= 12} {incr round} {
  set stepped 0
  set sent 0
  set roomed 0
  set shifted_count 0
  set row_index [eco_row_index]
  set ::eco_evictable [dict create]
  foreach inst $changed {
    set name [$inst getName]
    if {![dict exists $::eco_roomed $name] && ![dict exists $::eco_sent_back $name]} {
      dict set ::eco_evictable $name 1
    }
  }
  foreach inst $changed {
    set name [$inst getName]
    if {[dict exists $::eco_new_places $name] && ![dict exists $::eco_roomed $name]} {
      # A new cell that legalization took far from where the repair put it goes back there,
      # with room made in the nearest row; where there is none it stays and is counted below.
      lassign [dict get $::eco_new_places $name] x0 y0
      lassign [$inst getLocation] x1 y1
      if {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu) <= $max_move} continue
      set shifted [eco_place_new $inst $x0 $y0 $row_index]
      if {$shifted ne "fail"} {
        dict lappend row_index [[$inst getBBox] yMin] $inst
        dict unset ::eco_evictable $name
        dict set ::eco_roomed $name $inst
        foreach other $shifted {
          dict set ::eco_roomed [$other getName] $other
          if {[lsearch -exact $changed $other] < 0} { lappend changed $other }
        }
        incr roomed
        incr shifted_count [llength $shifted]
      }
      continue
    }
    if {![dict exists $before $name] || [dict exists $::eco_sent_back $name]} continue
    lassign [dict get $before $name] master0 loc0 orient0
    lassign $loc0 x0 y0
    lassign [$inst getLocation] x1 y1
    if {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu) <= $max_move} continue
    if {[[$inst getMaster] getName] ne $master0} {
      set orient1 [$inst getOrient]
      $inst setOrient $orient0
      set shifted [eco_make_room $inst $x0 $y0 [[[ord::get_db] findMaster $master0] getWidth] $row_index]
      if {$shifted ne "fail"} {
        dict lappend row_index $y0 $inst
        dict unset ::eco_evictable $name
        dict set ::eco_roomed $name $inst
        foreach other $shifted {
          dict set ::eco_roomed [$other getName] $other
          if {[lsearch -exact $changed $other] < 0} { lappend changed $other }
        }
        incr roomed
        incr shifted_count [llength $shifted]
        continue
      }
      $inst setOrient $orient1
    }
    set smaller [eco_step_down $inst $master0]
    if {$smaller eq $master0} {
      eco_send_back $inst
      dict unset ::eco_evictable $name
      incr sent
    } else {
      if {![$inst swapMaster [[ord::get_db] findMaster $smaller]]} {
        utl::error FLW 917 "ECO: $name cannot be sized down to $smaller."
      }
      $inst setOrient $orient0
      $inst setLocation $x0 $y0
      incr stepped
    }
  }
  utl::info FLW 914 "ECO guard round $round: of the changed cells moved over $max_move um,\
    $roomed went back to their place with room made by shifting $shifted_count cells in their\
    rows, $stepped went back one size smaller and $sent to their former master."
  if {!$stepped && !$sent && !$roomed} break
  eco_legalize
}
utl::info FLW 808 "ECO: [dict size $::eco_sent_back] cells back at their former master:\
  [lsort [dict keys $::eco_sent_back]]"
set far_new {}
dict for {name place} $::eco_new_places {
  set inst [$block findInst $name]
  lassign $place x0 y0
  lassign [$inst getLocation] x1 y1
  set moved [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  if {$moved > $max_move} { lappend far_new [format "%s %.1f um" $name $moved] }
}
utl::info FLW 809 "ECO: [llength $far_new] of [dict size $::eco_new_places] new cells over $max_move um\
  from where the repair put them: [join $far_new {, }]"
foreach inst $changed {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [lindex [dict get $before $name] 1] x0 y0
    lassign [$inst getLocation] x1 y1
    if {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu) > $max_move} {
      utl::error FLW 917 "ECO: $name is still over $max_move um from its place after the guard."
    }
  }
}
# No timing report here: the routed SPEF, read over the estimate, holds the nets that the
# repair split with their old pins (STA-1651), so its figures after legalization are not the
# design's (trial e7 read hold -38.2 ps at the fast corner). The extraction after the route
# (eco_extract.tcl) and the threshold-voltage ECO's first report give them.

# INCREMENTAL ROUTE
# The wires of every net on a new or changed cell are destroyed, so that the global route
# gives them new guides and the detailed router routes them; every other net keeps its wires.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
# The resizer's own repairs already hand their nets to the incremental route, which takes
# their wires off; the count here is of the wires that were still there.
utl::info FLW 927 "ECO: [dict size $touched] nets touched; the wires of $destroyed of them destroyed here."
::flow_global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/${eco_output}_congestion.rpt
utl::info FLW 928 "ECO: global route done after [expr {[clock seconds] - $::eco_start}] s."

# GUIDES OF THE REROUTED NETS
# The full route left the global router's grid over capacity in the west half (see
# pre_global_route.tcl), so the incremental route takes a net that it routes again round the
# full edges: in trial e18, 212 of the 741 nets it routed again came out more than 25% plus
# 10 um longer than before and 103 over 100 um longer, and the detailed router followed those
# guides (the fill_ready output's net: 137 um of wire before, 458 um after, out to the die's
# south edge on M7).
# The net's own wire is gone, so the tracks of its former route are free for the detailed
# router: a net whose new guides are longer than ECO_GUIDE_GROWTH percent plus
# ECO_GUIDE_SLACK_UM over its former ones gets its former guides back, when every pin of it
# lies within ECO_GUIDE_PIN_UM of them (a pin that moved a little is joined to them by the
# detailed router's guide patching).
proc eco_guide_length {boxes} {
  set length 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    incr length [expr {max($x1 - $x0, $y1 - $y0)}]
  }
  return $length
}
proc eco_pins_near_guides {net guides reach} {
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found px py
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set px [expr {([$box xMin] + [$box xMax]) / 2}]
      set py [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set near 0
    foreach guide $guides {
      lassign [lrange $guide 2 5] x0 y0 x1 y1
      set dx [expr {max(0, $x0 - $px, $px - $x1)}]
      set dy [expr {max(0, $y0 - $py, $py - $y1)}]
      if {$dx + $dy <= $reach} {
        set near 1
        break
      }
    }
    if {!$near} { return 0 }
  }
  return 1
}
set tech [[ord::get_db] getTech]
set growth [expr {1.0 + $::env(ECO_GUIDE_GROWTH) / 100.0}]
set guide_slack [expr {$::env(ECO_GUIDE_SLACK_UM) * $dbu}]
set pin_reach [expr {$::env(ECO_GUIDE_PIN_UM) * $dbu}]
set longer 0
set restored 0
set restored_growth 0
set kept_far {}
dict for {name net} $touched {
  if {![dict exists $::eco_old_guides $name]} continue
  set old [dict get $::eco_old_guides $name]
  if {![llength $old]} continue
  set old_length [eco_guide_length [lmap guide $old {lrange $guide 2 5}]]
  set new_length [eco_guide_length [lmap guide [$net getGuides] {
    set box [$guide getBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]]
  if {$new_length <= $growth * $old_length + $guide_slack} continue
  incr longer
  if {![eco_pins_near_guides $net $old $pin_reach]} {
    lappend kept_far $name
    continue
  }
  $net clearGuides
  foreach guide $old {
    lassign $guide layer via x0 y0 x1 y1 congested term jumper
    # Every guide of the full route names a via layer (its own layer where it has no via).
    if {$via eq ""} { set via $layer }
    set created [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] \
      [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $created setIsConnectedToTerm $term
    $created setIsJumper $jumper
  }
  incr restored
  set restored_growth [expr {$restored_growth + ($new_length - $old_length) / double($dbu)}]
}
utl::info FLW 812 [format "ECO: %d rerouted nets came out over %s%% plus %s um longer in the\
  incremental route; %d got their former guides back (%.0f um of guides in all), %d kept the\
  new ones, a pin being over %s um from the former: %s" $longer $::env(ECO_GUIDE_GROWTH) \
  $::env(ECO_GUIDE_SLACK_UM) $restored $restored_growth [llength $kept_far] \
  $::env(ECO_GUIDE_PIN_UM) [lrange $kept_far 0 19]]

# The detailed route runs in a session of its own (eco_route_drt.tcl), from this database.
write_db $::env(RESULTS_DIR)/${eco_output}_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/${eco_output}_grt.sdc
