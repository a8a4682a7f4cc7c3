# ECO ON THE ROUTED TOP
# Repairs slew, load, hold and setup on the routed database with parasitics extracted from its
# wires, places only the new and resized cells and routes the design
# again. The flow repairs with placement parasitics after the tree and skips repair after global
# routing (config.mk), so what the real wires add is mended here. Input: the base variant's
# routed database, copied to 5_0_routed.odb and .sdc by the make target. Output: 5_route.odb
# and .sdc of this variant, from which the flow's own final stage writes the fill, reports and
# GDS.
utl::set_metrics_stage "eco__{}"
set ::eco_start [clock seconds]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_routed.odb 5_0_routed.sdc
source $::env(TOP_FLOW)/final_rc.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
# The platform's times are in ps.
set eco_margin_hold $::env(ECO_HOLD_MARGIN_PS)
set eco_margin_setup $::env(ECO_SETUP_MARGIN_PS)

# The platform's dont-use list plus the flop without a scan twin, as in the flow; the delay
# cells are freed for hold as in the tree stage.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

proc eco_extract {tag} {
  set spef $::env(RESULTS_DIR)/5_4_eco_$tag.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc eco_report {tag} {
  puts "ECO $tag:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  utl::info FLW 990 "ECO $tag: [sta::max_slew_violation_count] slew and\
    [sta::max_capacitance_violation_count] load violations."
}

define_process_corner -ext_model_index 0 X
eco_extract before
eco_report before

# Cells that exist now and keep their master stay where they are; only new and resized cells
# are placed.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers

# CLOCK SLEW
# Slew repair leaves clock nets alone. Where the tree left a sink at the far end of a long
# upper-level net, or a tile's clock pin at the end of a long wire, the routed edge there is
# slower than sign-off's clock slew limit (60 ps at TT, about 75 ps at SS). Those sinks of
# each net get a buffer of their own at their centre, then the data paths are repaired.
proc eco_clock_slew {limit cell} {
  set by_net [dict create]
  set clock_pins [get_pins -of_objects [all_registers] -filter "is_clock==1"]
  foreach macro [get_cells -filter "is_macro==1"] {
    lappend clock_pins {*}[get_pins -of_objects $macro -filter "is_clock==1"]
  }
  foreach pin $clock_pins {
    if {[get_property $pin slew_max_rise] <= $limit} continue
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set index 0
  dict for {net_name pins} $by_net {
    # Where every sink of the net is slow, the driver is too weak for its wire: it is sized up
    # rather than given a stage more.
    set net [get_nets $net_name]
    set sinks [get_pins -of_objects $net -filter "direction==input"]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $sinks] == [llength $pins] && [llength $driver] == 1} {
      set driver_cell [get_cells -of_objects $driver]
      if {[string match BUF* [get_property $driver_cell ref_name]]} {
        replace_cell $driver_cell $::eco_strong_clock_buffer
        utl::info FLW 996 "ECO: [get_full_name $driver_cell] sized up for the [llength $pins] sinks of $net_name."
        continue
      }
    }
    # The buffer is made in the database: insert_buffer crashed here on a net with one sink.
    set block [ord::get_db_block]
    set iterms [lmap pin $pins {sta::sta_to_db_pin $pin}]
    set x 0
    set y 0
    foreach iterm $iterms {
      set box [$iterm getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]
    set source [[lindex $iterms 0] getNet]
    set master [[ord::get_db] findMaster $cell]
    set buffer [odb::dbInst_create $block $master clkbuf_eco_$index]
    set net [odb::dbNet_create $block clknet_eco_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 995 "ECO: [llength $pins] clock sinks of $net_name behind [$buffer getName]."
    incr index
  }
  return $index
}
set ::eco_strong_clock_buffer BUFx16f_ASAP7_75t_L
set clock_buffers [eco_clock_slew $::env(ECO_CLOCK_SLEW_PS) BUFx8_ASAP7_75t_L]
if {$clock_buffers} {
  eco_extract clock
  eco_report clock
}

# REPAIR
# Slew and load first, since a slow edge also costs setup; then hold, whose cells go at the
# loads; then setup, which may not break hold again.
# The first ECO run left new hold cells at the west pins driving the wire to their loads: the
# repair saw no parasitics on the nets it made, and setup fell to -701.5 ps once routed. The new
# chains now go to their loads, where their nets are short, and the original driver keeps the
# extracted wire.
source $::env(TOP_FLOW)/hold_cells.tcl
set ::hold_before {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} { dict set ::hold_before [$inst getName] 1 }
}
repair_design
repair_timing -hold -hold_margin $eco_margin_hold -max_buffer_percent $::env(ECO_MAX_BUFFER_PERCENT)
move_hold_chains_to_loads 10
repair_timing -setup -setup_margin $eco_margin_setup -skip_pin_swap

# PLACEMENT OF THE CHANGED CELLS
# Only cells that were merely placed are held, and only they are released afterwards: the
# macros keep the fixed status they have.
set changed {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  } else {
    lappend changed $inst
  }
}
utl::info FLW 991 "ECO: [llength $changed] new or resized cells."
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# ROUTING
# The repaired placement is routed again whole, with the flow's own global-route settings.
# Routing only the touched nets from the base run's guides left guides that missed pins
# (DRT "pin not visited" on nets the repair had not touched) and the detailed router stopped
# on a net whose wires no longer reached its pins. The router and seed are the base run's,
# so untouched nets mostly take the same tracks again.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] 1
  }
}
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 992 "ECO: [dict size $touched] nets touched by the repair; $destroyed nets' wires removed."
# GRID
# The base run's grid stays. Built again from the grid script on the routed database, it left
# two M8 pieces at the die's edges unconnected, and the final report's connectivity check
# stopped on them (PSM-0069).

source $::env(TOP_FLOW)/pre_global_route.tcl
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
  -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
utl::info FLW 993 "ECO: global route done after [expr {[clock seconds] - $::eco_start}] s."
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/5_4_eco_maze.log \
  -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
utl::info FLW 994 "ECO: detailed route done after [expr {[clock seconds] - $::eco_start}] s."

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

eco_extract after
eco_report after

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
