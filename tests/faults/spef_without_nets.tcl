# Deliberate test bug: a copy of a SPEF keeps its header, name map, ports and first net but loses
# every other net, so the instances that read it are left without parasitics and flat-timing must
# fail. One net stays because the SPEF grammar wants at least one.
# Usage: FAULT_IN=block.spef FAULT_OUT=bare.spef tclsh tests/faults/spef_without_nets.tcl
set source [open $::env(FAULT_IN)]
set target [open $::env(FAULT_OUT) w]
set nets 0
set keep 1
while {[gets $source line] >= 0} {
  if {[string match {\*D_NET *} $line]} {
    incr nets
    set keep [expr {$nets == 1}]
  }
  if {$keep} {
    puts $target $line
  }
}
close $source
close $target
if {$nets < 2} {
  puts "fewer than two nets in $::env(FAULT_IN)"
  exit 1
}
puts "[expr {$nets - 1}] of $nets nets left out of $::env(FAULT_OUT)"
