# CLOCK WIRES
# Clock nets route on M4 and M5 (MIN_CLK_ROUTING_LAYER), about 20 ohm/um, where the platform
# estimates 51. The tree and the repair after it are sized with the M5 figure.
set_wire_rc -clock -layer M5

# CLOCK GATES TO THEIR SINKS
# The placer leaves each clock gate near its enable logic, up to 46 um from its registers. Each gate
# is moved to the centre of the registers it clocks, so that the gated subtrees come out alike.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set x_sum 0
  set y_sum 0
  set count 0
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    incr x_sum $x
    incr y_sum $y
    incr count
  }
  if {!$count} continue
  $inst setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
  incr moved
}
utl::info FLW 961 "Moved $moved clock gates to the centres of their registers."
detailed_placement
