# HOLD CELLS AT THEIR LOADS
# Hold repair puts its cells at the driver's end of the net. On the west fill ports that left
# an HB4 cell at the pin driving 55 um of wire to the input buffer (30 fF, 713 ps of slew,
# 279 ps of setup missed at SS once routed). Each chain of hold cells that is new in this
# stage is moved to the loads it serves, so that the original driver, sized for the wire or
# driven from outside through the SDC's driving cell, keeps the long wire and the hold cells
# drive a short one. A hold cell counts as new when its name is not in ::hold_before, which
# the caller fills before the repair. Sourced by the tree stage and the ECO.
proc hold_cell_p {inst} {
  return [expr {[string match hold* [$inst getName]] && ![dict exists $::hold_before [$inst getName]]}]
}
proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  return $sinks
}
proc hold_chain_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}
proc move_hold_chains_to_loads {min_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  set chains 0
  foreach inst [$block getInsts] {
    if {![hold_cell_p $inst]} continue
    # A chain starts at a hold cell whose driver is not a new hold cell.
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    }
    if {$input eq "" || $input eq "NULL"} continue
    set driver [$input getFirstOutput]
    if {$driver ne "NULL" && [hold_cell_p [$driver getInst]]} continue
    set chain [list $inst]
    set net [hold_chain_output $inst]
    while {$net ne "NULL"} {
      set sinks [net_sinks $net]
      if {[llength $sinks] == 1 && [hold_cell_p [[lindex $sinks 0] getInst]]} {
        set inst [[lindex $sinks 0] getInst]
        lappend chain $inst
        set net [hold_chain_output $inst]
      } else {
        break
      }
    }
    if {$net eq "NULL"} continue
    set sinks [net_sinks $net]
    if {![llength $sinks]} continue
    set sx 0
    set sy 0
    foreach sink $sinks {
      set box [[$sink getInst] getBBox]
      incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set sx [expr {$sx / [llength $sinks]}]
    set sy [expr {$sy / [llength $sinks]}]
    lassign [[lindex $chain 0] getLocation] hx hy
    if {abs($sx - $hx) + abs($sy - $hy) < $min_um * $dbu} continue
    incr chains
    foreach cell $chain {
      $cell setLocation $sx $sy
      $cell setPlacementStatus PLACED
      incr moved
    }
  }
  utl::info FLW 967 "Moved $moved hold cells in $chains chains to their loads."
  return $moved
}

