# THRESHOLD-VOLTAGE ECO ON THE ROUTED TOP
# Mends hold and setup on the routed database by swapping cells between the kit's flavours of
# the same cell (SLVT, LVT, RVT). The flavours share footprint and pins, so no cell moves and
# no wire changes: the routing stays as the detailed router left it, and only the GDS is
# written again. Input: $ECO_VT_INPUT.odb, .sdc and .spef of this variant: the repair ECO's
# database (5_1_eco_route) with the SPEF that eco_extract.tcl wrote, or the base variant's
# routed database and final SPEF (5_0_routed), which the make target copies. Output:
# 5_route.odb and .sdc of this variant, from which the flow's own final stage writes the fill,
# reports and GDS.
#
# Hold: on each path that misses the hold margin, the data-path cell with the most setup slack
# is made one flavour slower (SLVT to LVT, LVT to RVT), if its setup slack stays above the
# guard. Setup: on each path that misses the setup margin, the data-path cell with the most
# hold slack is made one flavour faster, if its hold slack stays above the guard. Each round
# changes at most one cell a path, and timing is updated between rounds. Clock-tree cells and
# clock gates change flavour only for the port-register window, before these rounds (see
# below); macros and the tiles are never swapped, and registers only for hold.
utl::set_metrics_stage "eco_vt__{}"
set ::eco_start [clock seconds]
source $::env(SCRIPTS_DIR)/load.tcl
# The input (ECO_VT_INPUT) is the base variant's routed database (5_0_routed), or the repair
# ECO's (5_1_eco_route) with TOP_ECO_ROUTE=1.
set eco_vt_input $::env(ECO_VT_INPUT)
load_design $eco_vt_input.odb $eco_vt_input.sdc
source $::env(TOP_FLOW)/final_rc.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set hold_margin $::env(ECO_HOLD_MARGIN_PS)
set setup_margin $::env(ECO_SETUP_MARGIN_PS)
set hold_guard $::env(ECO_HOLD_GUARD_PS)
set setup_guard $::env(ECO_SETUP_GUARD_PS)
set rounds $::env(ECO_VT_ROUNDS)

# The SPEF is that of the input's wires (see above). No extraction runs in this session:
# OpenRCX re-encodes the nets' wires in the database it extracts, and a database written after
# it streamed to a GDS that lacked short M2 path segments (seven paths joined by the GDS
# writer, LVS gds/wires failed).
set spef $::env(RESULTS_DIR)/$eco_vt_input.spef
if {![file exists $spef]} {
  utl::error FLW 936 "ECO: $spef is missing; eco_extract.tcl or the base variant's final stage writes it."
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

proc eco_vt_report {tag} {
  puts "ECO $tag:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  utl::info FLW 944 [format "ECO %s: setup %.1f ps, hold %.1f ps, %d slew violations." $tag \
    [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count]]
}
eco_vt_report before

# vt_step (the flavour one step slower or faster) is in clock_flavours.tcl.
source $::env(TOP_FLOW)/clock_flavours.tcl

# A cell of a data path that may be swapped: a standard cell on no clock net, or a register.
# A register may be made slower for hold when its data input keeps the guard too, since the
# slower flavour also needs more setup time; a scan path from one register's output straight to
# the next one's scan input has no other cell.
proc vt_swappable {cell kind guard} {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match *_ASAP7_75t_* [$master getName]]
      || [string match ICG* [$master getName]]} {
    return 0
  }
  if {[$master isSequential]} {
    if {$kind ne "hold"} {
      return 0
    }
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
      if {[get_property $pin is_clock]} continue
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && $slack < $guard} {
        return 0
      }
    }
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# One round over the paths that miss their margin; returns the number of swaps.
proc vt_round {kind margin guard} {
  if {$kind eq "hold"} {
    set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
    set direction slower
    set other slack_max
  } else {
    set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
    set direction faster
    set other slack_min
  }
  # The paths' output pins are read before any slack: a slack query may free the paths.
  set path_pins {}
  foreach path $paths {
    set pins {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend pins $pin
      }
    }
    lappend path_pins $pins
  }
  set missing [llength $paths]
  set chosen [dict create]
  foreach pins $path_pins {
    set best ""
    set best_slack $guard
    foreach pin $pins {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $chosen $name] || [dict exists $::vt_kept $name]
          || ![vt_swappable $cell $kind $guard]} continue
      if {[vt_step [get_property $cell ref_name] $direction] eq ""} continue
      set slack [get_property $pin $other]
      if {$slack > $best_slack} {
        set best $name
        set best_cell $cell
        set best_slack $slack
      }
    }
    if {$best ne ""} {
      dict set chosen $best $best_cell
    }
  }
  set swapped {}
  foreach cell [dict values $chosen] {
    set from [get_property $cell ref_name]
    set to [vt_step $from $direction]
    if {![replace_cell $cell $to]} {
      utl::error FLW 948 "ECO: [get_full_name $cell] was not swapped from $from to $to."
    }
    lappend swapped [list $cell $from]
  }

  # Several cells of one path may change in one round, so the other check is read again after
  # the swaps, and a cell whose output fell under half the guard gets its flavour back.
  set floor [expr {$guard / 2.0}]
  set reverted 0
  foreach entry $swapped {
    lassign $entry cell from
    set slack [get_property [get_pins -of_objects $cell -filter "direction==output"] $other]
    if {$slack ne "INF" && $slack < $floor} {
      if {![replace_cell $cell $from]} {
        utl::error FLW 949 "ECO: [get_full_name $cell] could not be swapped back to $from."
      }
      dict set ::vt_kept [get_full_name $cell] 1
      incr reverted
    }
  }
  return [list $missing [expr {[llength $swapped] - $reverted}] $reverted]
}

# SLVT share of the standard cells, which sign-off's own check caps at 28%.
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_* $name] || [string match TAPCELL* $name] || [string match FILLER* $name]} continue
    incr cells
    if {[string match *_SL $name]} { incr slvt }
  }
  return [expr {100.0 * $slvt / $cells}]
}

# CLOCK FLAVOURS FOR THE PORT-REGISTER WINDOW
# Tree cells above port registers that sit outside the window change flavour first
# (clock_flavours.tcl). Port delays count from the registers' mean clock arrival, which moves
# with them, so the SDC is read again (the tree is built) and the SPEF after it, since a load
# that the SDC sets is timed wrongly until the SPEF is read again.
proc eco_vt_constraints {} {
  set ::clock_tree_built 1
  uplevel #0 {source $::env(TOP_SDC_FILE)}
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $::spef
  }
}
# The loaded SDC names the reference register picked when it was written; it is picked again
# now, on the routed wires; sign-off picks its own at each corner.
eco_vt_constraints
set clock_swaps [clock_flavour_window $::env(ECO_CLOCK_LATE_PS) $::env(ECO_CLOCK_EARLY_PS) \
  $::env(ECO_HOLD_MARGIN_PS) $::env(ECO_CLOCK_RESERVE_PS) 6 eco_vt_constraints]
eco_vt_report "after clock flavours"

# SLEW: DRIVERS MADE FASTER
# A driver whose net misses the slew limit at a load after the repair ECO (a result buffer
# INVx1 driving 55 um to its res_data port buffer could not be upsized where it sits; see
# eco_route.tcl) is made the fastest flavour of its cell, which drives the same wire harder
# with no cell moved: a probe on trial e9's final database met the 320 ps limit so on 21 of its
# 39 such nets (INVx1 R to SL: 577 to 423 ps at the worst). A swap stays only where the net
# then meets the limit and the cell's output keeps the hold margin; the cells kept are held
# from the hold and setup rounds below, so that a hold round does not slow them again. Clock-tree cells, clock
# gates, tiles and macros are never swapped here.
proc slew_net_worst {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  return $worst
}
proc slew_round {limit hold_margin} {
  set candidates {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set master [[$driver getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]
        || ![string match *_ASAP7_75t_* [$master getName]]} continue
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} continue
    if {[slew_net_worst $sta_net] > $limit} {
      lappend candidates [list $sta_net [get_cells -of_objects [get_pins -of_objects $sta_net -filter "direction==output"]]]
    }
  }
  set kept 0
  set short 0
  foreach entry $candidates {
    lassign $entry net cell
    set from [get_property $cell ref_name]
    set to $from
    while {[set faster [vt_step $to faster]] ne ""} { set to $faster }
    if {$to eq $from} { incr short; continue }
    if {![replace_cell $cell $to]} {
      utl::error FLW 948 "ECO: [get_full_name $cell] was not swapped from $from to $to."
    }
    set hold [get_property [get_pins -of_objects $cell -filter "direction==output"] slack_min]
    if {[slew_net_worst $net] > $limit || ($hold ne "INF" && $hold < $hold_margin)} {
      if {![replace_cell $cell $from]} {
        utl::error FLW 949 "ECO: [get_full_name $cell] could not be swapped back to $from."
      }
      incr short
      continue
    }
    dict set ::vt_kept [get_full_name $cell] 1
    incr kept
  }
  return [list [llength $candidates] $kept $short]
}
set ::vt_kept [dict create]
lassign [slew_round $::env(ECO_SLEW_LIMIT_PS) $hold_margin] missing kept short
utl::info FLW 803 "ECO slew: $missing nets over $::env(ECO_SLEW_LIMIT_PS) ps at a load; $kept drivers made faster and kept, $short left as they were."
# Read again, as after each kind of round below: on trial e9's database the stage's own figure
# after these swaps was setup -1254.7 ps, and -26.7 ps once read again.
eco_vt_constraints
eco_vt_report "after slew flavours"

set swaps $kept
foreach kind {hold setup hold} margin [list $hold_margin $setup_margin $hold_margin] \
    guard [list $setup_guard $hold_guard $setup_guard] {
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [vt_round $kind $margin $guard] missing changed reverted
    utl::info FLW 945 "ECO $kind round $round: $missing paths under the margin, $changed cells swapped, $reverted swapped back."
    incr swaps $changed
    if {!$changed} break
  }
  # The swaps move the registers' mean clock arrival a little, and the timer's own figures
  # drifted from a reload's after them (the seventeenth routed run's ECO read setup -669.1 ps
  # in its session and -22.7 ps reloaded), so the SDC and SPEF are read again after each kind.
  eco_vt_constraints
  eco_vt_report "after $kind rounds"
}
set share [slvt_share]
if {$share > $::env(ECO_SLVT_MAX_PERCENT)} {
  utl::error FLW 939 [format "ECO: SLVT share %.1f%% over %s%%." $share $::env(ECO_SLVT_MAX_PERCENT)]
}
utl::info FLW 938 [format "ECO: SLVT share %.2f%%." $share]
utl::info FLW 946 "ECO: $swaps data-path cells and $clock_swaps tree cells swapped in all, no cell moved and no wire changed."
eco_vt_report after
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
utl::info FLW 947 "ECO: done after [expr {[clock seconds] - $::eco_start}] s."
