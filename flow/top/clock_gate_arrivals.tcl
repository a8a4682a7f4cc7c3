# CLOCK GATE ARRIVALS
# For each clock gate: its clock pin's arrival, and the mean, least and greatest arrival at the
# registers behind it, against the mean over the ungated registers. Arrivals are at SS, rising.
proc gated_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock]} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pins {*}[gated_clock_pins [$out getNet]]
        }
      }
    }
  }
  return $pins
}

proc mean {values} {
  if {![llength $values]} { return 0 }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc clock_gate_arrivals {} {
  set block [ord::get_db_block]
  set gated {}
  set rows {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pins [gated_clock_pins [[$inst findITerm GCLK] getNet]]
    set arrivals [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
    lappend gated {*}$pins
    lappend rows [list [$inst getName] [get_property [get_pins [$inst getName]/CLK] arrival_max_rise] $arrivals]
  }
  set reference {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    set name [get_full_name $pin]
    if {[lsearch -exact $gated $name] >= 0} continue
    if {[string match {*fake*} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "mac_tile"} continue
    lappend reference [get_property $pin arrival_max_rise]
  }
  set reference_mean [mean $reference]
  set result {}
  foreach row $rows {
    lassign $row name clock_arrival arrivals
    lappend result [list $name $clock_arrival [llength $arrivals] [mean $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [expr {[mean $arrivals] - $reference_mean}]]
  }
  return [list $reference_mean [llength $reference] $result]
}

proc report_clock_gate_arrivals {} {
  lassign [clock_gate_arrivals] reference_mean count rows
  puts [format "ungated registers: %d, mean arrival %.1f ps" $count $reference_mean]
  set macro_arrivals {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~fake*"] -filter "is_clock==1"] {
    lappend macro_arrivals [get_property $pin arrival_max_rise]
  }
  if {[llength $macro_arrivals]} {
    puts [format "SRAM clock pins: %d, mean %.1f ps, from %.1f to %.1f ps" [llength $macro_arrivals] \
      [mean $macro_arrivals] [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
  }
  puts [format "%-40s %8s %6s %8s %8s %8s %8s" gate clock regs mean min max late]
  foreach row $rows {
    puts [format "%-40s %8.1f %6d %8.1f %8.1f %8.1f %8.1f" {*}$row]
  }
}

# Delays each clock gate whose registers are clocked more than tolerance ps ahead of the ungated
# registers' mean, by buffers at its clock pin, one a round, at most rounds in all.
proc delay_early_clock_gates {cell tolerance rounds} {
  set inserted 0
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [clock_gate_arrivals] reference_mean count rows
    set early 0
    foreach row $rows {
      lassign $row gate_name clock_arrival registers gated_mean
      if {$gated_mean - $reference_mean >= -$tolerance} continue
      set gate [[ord::get_db_block] findInst $gate_name]
      set location [list [expr {double([[$gate getBBox] xMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}] \
        [expr {double([[$gate getBBox] yMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
      insert_buffer -buffer_cell $cell -load_pins [get_pins $gate_name/CLK] -location $location \
        -buffer_name clkbuf_gate_delay_$inserted -net_name clknet_gate_delay_$inserted
      incr inserted
      incr early
    }
    if {!$early} break
    estimate_parasitics -placement
  }
  utl::info FLW 963 "Put $inserted delay buffers ahead of early clock gates."
}

# Gives each register clock pin whose slew is over limit ps (the worst corner loaded) a buffer
# of its own beside the register, driven from the same tree net.
proc repair_clock_pin_slew {cell limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slow {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    if {[get_property $pin slew_max] > $limit} { lappend slow $pin }
  }
  set inserted 0
  foreach pin $slow {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkbuf_pin_$inserted -net_name clknet_pin_$inserted
    incr inserted
  }
  utl::info FLW 977 "Put $inserted buffers at register clock pins over $limit ps of slew."
}

# Delays each leaf buffer of the ungated tree whose registers are clocked more than tolerance
# ps ahead of the ungated registers' mean, by buffers at its input, one a round, at most rounds
# in all. A leaf drives register clock pins only. The mean is taken once, before the first
# buffer, so that the target does not move with the buffers.
proc delay_early_leaves {cell tolerance rounds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gated [dict create]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    foreach pin [gated_clock_pins [[$inst findITerm GCLK] getNet]] { dict set gated $pin 1 }
  }
  lassign [clock_gate_arrivals] target
  set inserted 0
  for {set round 0} {$round < $rounds} {incr round} {
    set early 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net eq "NULL"} continue
      set arrivals {}
      set leaf 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set name "[$load getName]/[[$iterm getMTerm] getName]"
        if {![[$load getMaster] isSequential] || [[$load getMaster] isBlock] || [dict exists $gated $name]
            || [string match ICG* [[$load getMaster] getName]]
            || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
          set leaf 0
          break
        }
        lappend arrivals [get_property [get_pins $name] arrival_max_rise]
      }
      if {!$leaf || ![llength $arrivals] || [mean $arrivals] - $target >= -$tolerance} continue
      set location [list [expr {double([[$inst getBBox] xMin]) / $dbu}] [expr {double([[$inst getBBox] yMin]) / $dbu}]]
      insert_buffer -buffer_cell $cell -load_pins [get_pins [$inst getName]/A] -location $location \
        -buffer_name clkbuf_leaf_delay_$inserted -net_name clknet_leaf_delay_$inserted
      incr inserted
      incr early
    }
    if {!$early} break
    estimate_parasitics -placement
  }
  utl::info FLW 978 [format "Put %d delay buffers ahead of early leaf buffers, target %.1f ps." $inserted $target]
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The nets of the ungated tree, found from the clock port through buffers only (a net behind a
# clock gate is gated), each with its driver's place (database units) and output arrival. With
# through_gates, the nets behind the clock gates as well.
proc ungated_taps {{through_gates 0}} {
  set block [ord::get_db_block]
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
      if {![string match BUF* [$master getName]]
          && !($through_gates && [string match ICG* [$master getName]] && [[$sink getMTerm] getName] eq "CLK")} continue
      foreach out [[$sink getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend ungated [$out getNet]
        }
      }
    }
  }
  return $taps
}

# The clock arrivals, less target, of the port registers (port: name to clock pin, from
# port_clock_pins) on the leaf nets behind the given buffer sink terminals; a leaf net drives
# only register clock pins and the tree's dummy loads (clkload*). Returns {} when a sink is not
# a leaf buffer or no port register hangs below.
proc leaf_port_offsets {sinks port target} {
  set offsets {}
  foreach sink $sinks {
    set net [[[$sink getInst] findITerm Y] getNet]
    if {$net eq "NULL"} { return {} }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match clkload* [$inst getName]]} continue
      set master [$inst getMaster]
      if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]
          || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        return {}
      }
      set key [string map {\\ ""} [$inst getName]]
      if {[dict exists $port $key]} {
        lappend offsets [expr {[get_property [dict get $port $key] arrival_max_rise] - $target}]
      }
    }
  }
  return $offsets
}

# Moves the given sink terminals to a copy of the driver of their net, fed from the driver's
# input net and placed at their centre. Returns the copy.
proc split_tree_net {net group name} {
  set block [ord::get_db_block]
  set old [[$net getFirstOutput] getInst]
  set master [$old getMaster]
  set copy [odb::dbInst_create $block $master clkbuf_split_$name]
  set copy_net [odb::dbNet_create $block clknet_split_$name]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$old findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  set xs {}
  set ys {}
  foreach iterm $group {
    lassign [iterm_centre $iterm] x y
    lappend xs $x
    lappend ys $y
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [expr {round([mean $xs]) - [$master getWidth] / 2}] [expr {round([mean $ys]) - [$master getHeight] / 2}]
  $copy setPlacementStatus PLACED
  return $copy
}

# Undoes split_tree_net.
proc unsplit_tree_net {net copy} {
  set copy_net [[$copy findITerm Y] getNet]
  foreach iterm [$copy_net getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbInst_destroy $copy
  odb::dbNet_destroy $copy_net
}

# Splits nets of the clock tree (gated parts too) that feed leaf buffers over more than span_um
# and have a leaf whose port registers are clocked, on average, more than tolerance ps after
# the port registers' mean (placement parasitics, the corner loaded). A copy of the net's
# driver, fed from the same net as the driver and placed at their centre, takes the far sinks:
# first those beyond half the greatest distance from the driver, else those beyond the middle
# of the least and greatest distance. A split stays only if the latest port register below the
# net comes at least 5 ps earlier, and no port register below it leaves the 47 ps window early;
# else it is undone. Nets are listed once, before any split; the SRAMs' nets are left out.
# Needs port_registers.tcl.
proc split_late_tree_nets {tolerance span_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set window [expr {0.05 * 943}]
  set port [port_clock_pins]
  set target [mean [lmap pin [dict values $port] {get_property $pin arrival_max_rise}]]
  set split 0
  set tried 0
  foreach tap [ungated_taps 1] {
    lassign $tap net dx dy
    if {[string match clknet_sram_* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set sinks {}
    set fanin 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match clkload* [$inst getName]]} continue
      if {![string match BUF* [[$inst getMaster] getName]]} {
        set fanin 0
        break
      }
      lassign [iterm_centre $iterm] x y
      lappend sinks [list $iterm [expr {double(abs($x - $dx) + abs($y - $dy)) / $dbu}]]
    }
    if {!$fanin || [llength $sinks] < 4} continue
    set terms [lmap sink $sinks {lindex $sink 0}]
    set offsets [leaf_port_offsets $terms $port $target]
    if {![llength $offsets]} continue
    set late 0
    foreach sink $terms {
      set leaf [leaf_port_offsets [list $sink] $port $target]
      if {[llength $leaf] && [mean $leaf] > $tolerance} { incr late }
    }
    set distances [lmap sink $sinks {lindex $sink 1}]
    set reach [tcl::mathfunc::max {*}$distances]
    set least [tcl::mathfunc::min {*}$distances]
    if {!$late || $reach < $span_um} continue
    set before [tcl::mathfunc::max {*}$offsets]
    set kept ""
    foreach limit [list [expr {$reach / 2}] [expr {($least + $reach) / 2}]] {
      set group {}
      foreach sink $sinks {
        if {[lindex $sink 1] > $limit} { lappend group [lindex $sink 0] }
      }
      if {![llength $group]} continue
      incr tried
      set copy [split_tree_net $net $group $split]
      estimate_parasitics -placement
      set after [leaf_port_offsets $terms $port $target]
      set latest [tcl::mathfunc::max {*}$after]
      set earliest [tcl::mathfunc::min {*}$after]
      if {$latest <= $before - 5.0 && $earliest >= -$window} {
        set kept [list $copy [llength $group] $limit $latest]
        break
      }
      unsplit_tree_net $net $copy
      estimate_parasitics -placement
    }
    if {$kept eq ""} {
      utl::info FLW 905 [format "%s: %d sinks over %.0f um, %d late, latest port register %+.1f ps; no split gained." \
        [$net getName] [llength $sinks] $reach $late $before]
      continue
    }
    lassign $kept copy count limit latest
    utl::info FLW 907 [format "%s: %d sinks over %.0f um, %d late; %d beyond %.0f um to %s, latest port register %+.1f to %+.1f ps." \
      [$net getName] [llength $sinks] $reach $late $count $limit [$copy getName] $before $latest]
    incr split
  }
  global_connect
  set offsets [lmap pin [dict values $port] {expr {[get_property $pin arrival_max_rise] - $target}}]
  set over [llength [lsearch -all -inline -not [lmap o $offsets {expr {abs($o) > $window}}] 0]]
  utl::info FLW 906 [format "Split %d clock tree nets in %d tries; port registers from %+.1f to %+.1f ps of the old mean %.1f ps, %d over %.2f ps." \
    $split $tried [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $target $over $window]
}
