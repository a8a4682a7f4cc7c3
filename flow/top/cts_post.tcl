# SRAMS ON THE REGISTER TREE
# Each SRAM gets a buffer of the leaf type next to its clock pins, driven from a net of the
# register tree. The net is chosen by clock arrival: with placement parasitics, the SRAM's
# arrival is taken as that of the net's driver output, plus the buffer and the wire from the
# driver to the SRAM. The target is the ungated registers' mean less sram_lead ps. Only the
# ungated part of the tree serves.
# Hung level with the leaf buffers, the SRAMs were clocked 30 to 65 ps after the registers'
# mean, which took that much from their read paths and added to their write-pin hold. Hung one
# tree level above the nearest leaf, one SRAM came 200 ps early once the tree had buffers every
# 40 um, since a level then may be one wire repeater near the root.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_lead 15.0
# The leaf buffer takes about 50 ps into one SRAM clock pin and 75 ps into two (placement
# parasitics, SS).
set sram_buffer_ps 50.0
set sram_pin_ps 25.0
set wire_ps_per_um 0.3
set tap_reach_um 80.0
# A near tap is worth 0.3 ps of arrival error a micron: shorter wires vary less once routed.
set distance_ps_per_um 0.3

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set ::clock_tree_built 1

# CLOCK WIRES AFTER THE TREE
# The tree is built with its wires estimated on M5 (cts_pre.tcl), which keeps it small. Once
# built, its arrivals are estimated on M3: on the tree stage of commit de018ef, taken against a
# global route of the same database, M5 put the registers' clock arrivals 28 ps early on
# average and the 371 registers that the route clocked over 40 ps late only 22 ps late; M3 put
# them 12 ps early and 39 ps late (M4 25, M2 56), with the least error over all registers (13.6
# ps rms against 18.6 on M5). Gate delays, the SRAMs' taps and hold repair then see most of the
# lateness of the long tree nets.
set_wire_rc -clock -layer M3
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement
source $::env(TOP_FLOW)/clock_gate_arrivals.tcl
if {[info exists ::leaf_buffers]} {
  balance_clock_taps BUFx4_ASAP7_75t_L 8 12 [tile_insertion]
}

# SLOW CLOCK PINS
# The tree builder hangs a few registers straight on upper tree nets, where the net's whole
# wire reaches the clock pin. In the fifth run's tree stage act_stage[323] had 176 ps of slew
# at TT and res_data[274] 142 ps (138 ps routed), against the kit's 60 ps. Each such register
# gets a buffer of its own beside it. The limit is at SS, the corner loaded here, where 60 ps
# at TT reads about 75 ps.
repair_clock_pin_slew BUFx4_ASAP7_75t_L 75

# EARLY CLOCK GATES
# The tree builder clocks the gates with the tiles on its macro tree, which left the staging
# registers 42 to 52 ps ahead of the rest. Buffers at the gates' clock pins bring them level,
# which also gives their port-driven enables that much more time. This comes before the SRAMs
# are hung, since the buffers load the tree and move the registers' mean.
report_clock_gate_arrivals
delay_early_clock_gates BUFx4_ASAP7_75t_L 15 4

# EARLY LEAVES
# Registers placed near the clock port by script, such as the result buffer in the west column
# channel, hang on leaves near the root and were clocked 47 to 66 ps ahead of the port
# registers' mean. That took as much from res_ready's budget, and the window is 47 ps.
# The step (delay_early_leaves) is not run. In the sixth run it took each clock gate for a leaf
# load, gave the gates' feeding buffers up to four delays each after their own, and clocked the
# gated registers 51 to 89 ps after the mean. With gates excluded (as the procedure now does) it
# put 30 buffers on the same placement, left the port registers' spread unchanged (73 ps early
# to 79 ps late at SS) and cost 4.8 ps of setup and 70 hold cells (record "neva_mac clock tree",
# "Seventh run's tree stage").
lassign [clock_gate_arrivals] register_mean register_count gate_rows
set sram_target [expr {$register_mean - $sram_lead}]

# Tap candidates: the nets of the ungated tree, found from the clock port through buffers
# only (a net behind a clock gate would gate the SRAM), with the driver's place and arrival.
set taps {}
set ungated [list [[$block findBTerm clk] getNet]]
set seen {}
while {[llength $ungated]} {
  set net [lindex $ungated 0]
  set ungated [lrange $ungated 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    lassign [iterm_centre $driver] tx ty
    lappend taps [list $net $tx $ty $arrival]
  }
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} continue
    set master [[$sink getInst] getMaster]
    if {![string match BUF* [$master getName]]} continue
    foreach out [[$sink getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend ungated [$out getNet]
      }
    }
  }
}
if {![llength $taps]} {
  utl::error FLW 961 "No net of the ungated clock tree found."
}

set by_macro {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend by_macro $inst_name $pin_name
}

set index 0
dict for {inst_name pin_names} $by_macro {
  set macro [$block findInst $inst_name]
  set iterms {}
  foreach pin_name $pin_names {
    lappend iterms [$macro findITerm $pin_name]
  }
  lassign [iterm_centre [lindex $iterms 0]] x y

  set best ""
  set best_cost 0
  foreach tap $taps {
    lassign $tap net tx ty arrival
    set distance [expr {double(abs($tx - $x) + abs($ty - $y)) / $dbu}]
    if {$distance > $tap_reach_um} continue
    set estimate [expr {$arrival + $sram_buffer_ps + $sram_pin_ps * ([llength $iterms] - 1) + $wire_ps_per_um * $distance}]
    set cost [expr {abs($estimate - $sram_target) + $distance_ps_per_um * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best [list $net $estimate $distance]
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    utl::error FLW 964 "No clock tree net within $tap_reach_um um of $inst_name."
  }
  lassign $best source estimate distance
  set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $source
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation [expr {$x - [$master getWidth]}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 966 [format "%s on %s, %.0f um away, estimated at %.1f ps against %.1f ps" \
    $inst_name [$source getName] $distance $estimate $sram_target]
  incr index
}
global_connect
utl::info FLW 962 "Hung $index SRAMs on the register tree."

# TIMING REPAIR AFTER THE TREE
# Port delays count from the registers' mean clock arrival, so the SDC is read again now
# that the tree and the SRAMs' buffers exist, then setup and hold are repaired.
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement
report_clock_gate_arrivals

# HOLD CELLS
# The platform's dont-use list bars every *xp* cell, the delay cells among them. Hold repair
# needs about half as many cells with them as with buffers alone.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

source $::env(TOP_FLOW)/hold_cells.tcl

# Every fill, result and pass-through input needs hold delay against a zero external minimum,
# as does each shift path, which is more than the default share of buffers allows. Hold cells
# are moved to their loads and the repair runs again over the shorter nets' estimates.
set ::hold_before {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} { dict set ::hold_before [$inst getName] 1 }
}
repair_timing_helper -max_buffer_percent 40
move_hold_chains_to_loads 10
detailed_placement
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 40
move_hold_chains_to_loads 10
detailed_placement
estimate_parasitics -placement

# SLEW AFTER HOLD REPAIR
# Slew and load are repaired again over the moved and new cells.
repair_design
detailed_placement
estimate_parasitics -placement
