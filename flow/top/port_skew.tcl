source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PORT_SKEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
set_wire_rc -clock -layer M3
read_sdc $::env(TOP_CONSTRAINTS)/neva_mac_func.sdc
estimate_parasitics -placement

# PORT REGISTERS
# A port register is reached from an input port, or reaches an output port, through logic only.
# The clock, reset and scan ports are left out.
set block [ord::get_db_block]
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
set port_registers [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in {clk rst_n scan_en} || [string match scan_* $name] || [$bterm getNet] eq "NULL"} continue
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
  foreach register [registers_from [$bterm getNet] $direction] {
    dict set port_registers $register 1
  }
}

# ARRIVALS AT SS
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]] $pin
}
set arrivals {}
foreach register [dict keys $port_registers] {
  set key [string map {\\ ""} $register]
  if {![dict exists $clock_pins $key]} {
    utl::error FLW 937 "No clock pin found for port register $register."
  }
  lappend arrivals [list $key [get_property [dict get $clock_pins $key] arrival_max_rise]]
}
set sum 0.0
foreach entry $arrivals { set sum [expr {$sum + [lindex $entry 1]}] }
set mean [expr {$sum / [llength $arrivals]}]
set window [expr {0.05 * 943}]
set over 0
set groups [dict create]
set earliest 0.0
set latest 0.0
foreach entry $arrivals {
  set offset [expr {[lindex $entry 1] - $mean}]
  set earliest [expr {min($earliest, $offset)}]
  set latest [expr {max($latest, $offset)}]
  if {abs($offset) <= $window} continue
  incr over
  regsub -all {\[[0-9]+\]} [lindex $entry 0] {[*]} group
  dict incr groups "[expr {$offset > 0 ? "late" : "early"}] $group"
}
puts [format "port registers: %d, mean %.1f ps at SS, from %+.1f to %+.1f ps, %d over %.2f ps" \
  [llength $arrivals] $mean $earliest $latest $over $window]
foreach {group count} [lsort -integer -decreasing -stride 2 -index 1 $groups] {
  puts "  $count $group"
}
