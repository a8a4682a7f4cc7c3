# PORT REGISTERS
# A port register is reached from an input port, or reaches an output port, through logic only.
# The clock, reset and scan ports are left out. Used by port_skew.tcl (report after the tree)
# and clock_flavours.tcl (threshold-voltage ECO on the routed top).
proc registers_from {net direction} {
  set registers [dict create]
  set seen [dict create]
  set front [list $net]
  for {set depth 0} {$depth < 14 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {$direction eq "forward" && ![$iterm isInputSignal]} continue
        if {$direction eq "backward" && ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
          if {![string match ICG* [$master getName]]} {
            dict set registers [$inst getName] 1
          }
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] eq "NULL" || [[$other getMTerm] getSigType] ne "SIGNAL"} continue
          if {$direction eq "forward" && [$other isOutputSignal]} { lappend next [$other getNet] }
          if {$direction eq "backward" && [$other isInputSignal]} { lappend next [$other getNet] }
        }
      }
    }
    set front $next
  }
  return [dict keys $registers]
}
proc port_registers {} {
  set block [ord::get_db_block]
  set port_registers [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {clk rst_n scan_en} || [string match scan_* $name] || [$bterm getNet] eq "NULL"} continue
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
    foreach register [registers_from [$bterm getNet] $direction] {
      dict set port_registers $register 1
    }
  }
  return $port_registers
}
