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
