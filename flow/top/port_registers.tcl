# PORT REGISTERS
# A port register is reached from an input port, or reaches an output port, through logic only.
# The clock, reset and scan ports are left out.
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

# Port registers by name, from every port but the clock, reset and scan ports.
proc port_registers {} {
  set port_registers [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name in {clk rst_n scan_en} || [string match scan_* $name] || [$bterm getNet] eq "NULL"} continue
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
    foreach register [registers_from [$bterm getNet] $direction] {
      dict set port_registers $register 1
    }
  }
  return [dict keys $port_registers]
}

# Each port register's name, with the database's escapes taken out, and its clock pin.
proc port_clock_pins {} {
  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]] $pin
  }
  set port [dict create]
  foreach register [port_registers] {
    set key [string map {\\ ""} $register]
    if {![dict exists $clock_pins $key]} {
      utl::error FLW 937 "No clock pin found for port register $register."
    }
    dict set port $key [dict get $clock_pins $key]
  }
  return $port
}

# Each port register's name and its clock arrival at the corner loaded (rising, late).
proc port_register_arrivals {} {
  set arrivals {}
  dict for {key pin} [port_clock_pins] {
    lappend arrivals [list $key [get_property $pin arrival_max_rise]]
  }
  return $arrivals
}
