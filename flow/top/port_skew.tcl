source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PORT_SKEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
set_wire_rc -clock -layer M3
read_sdc $::env(TOP_CONSTRAINTS)/neva_mac_func.sdc
estimate_parasitics -placement

source $::env(TOP_FLOW)/port_registers.tcl
set port_registers [port_registers]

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
