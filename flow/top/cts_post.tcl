# SRAMS ON THE REGISTER TREE
# Each SRAM gets a buffer of the leaf type next to its clock pins, driven from the same net
# as the leaf buffer nearest to it, so that it is clocked level with the registers around it.
set block [ord::get_db_block]

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "" || $output eq "NULL"} continue
  set drives_registers 0
  foreach sink [$output getITerms] {
    if {[$sink isInputSignal] && [[$sink getInst] getMaster] ne "NULL" && [[[$sink getInst] getMaster] isSequential]} {
      set drives_registers 1
      break
    }
  }
  if {$drives_registers} {
    lappend leaves $inst
  }
}
if {![llength $leaves]} {
  utl::error FLW 961 "No leaf buffer of the clock tree found."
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

  set nearest ""
  set best 0
  foreach leaf $leaves {
    set lx [[$leaf getBBox] xMin]
    set ly [[$leaf getBBox] yMin]
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }

  set source ""
  foreach iterm [$nearest getITerms] {
    if {[$iterm isInputSignal]} {
      set source [$iterm getNet]
    }
  }

  # Hung level with the leaf buffers, the SRAMs were clocked 30 to 65 ps after the registers'
  # mean, which took that much from their read paths and added to their write-pin hold. They
  # hang one level higher where the tree has one.
  set upper [[$source getFirstOutput] getInst]
  if {[string match clkbuf* [$upper getName]]} {
    foreach iterm [$upper getITerms] {
      if {[$iterm isInputSignal]} {
        set source [$iterm getNet]
      }
    }
  }
  set master [$nearest getMaster]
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
  incr index
}
global_connect
utl::info FLW 962 "Hung $index SRAMs on the register tree."

# TIMING REPAIR AFTER THE TREE
# Port delays count from the registers' mean clock arrival, so the SDC is read again now
# that the tree exists, then setup and hold are repaired.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement
source $::env(TOP_FLOW)/clock_gate_arrivals.tcl
report_clock_gate_arrivals

# EARLY CLOCK GATES
# The tree builder clocks the gates with the tiles on its macro tree, which left the staging
# registers 42 to 52 ps ahead of the rest. Buffers at the gates' clock pins bring them level,
# which also gives their port-driven enables that much more time.
delay_early_clock_gates BUFx4_ASAP7_75t_L 15 4
report_clock_gate_arrivals

# HOLD CELLS
# The platform's dont-use list bars every *xp* cell, the delay cells among them. Hold repair
# needs about half as many cells with them as with buffers alone.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Every fill, result and pass-through input needs hold delay against a zero external minimum,
# as does each shift path, which is more than the default share of buffers allows.
repair_timing_helper -max_buffer_percent 40
detailed_placement
estimate_parasitics -placement
