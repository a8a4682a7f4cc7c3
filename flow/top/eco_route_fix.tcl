# Signal nets named in a detailed router's violation report, and the violations' boxes in
# database units.
proc eco_violation_nets {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set nets [dict create]
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name in {VDD VSS}} continue
    dict set nets $name 1
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  foreach {- x0 y0 x1 y1} [regexp -all -inline \
      {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [lmap v [list $x0 $y0 $x1 $y1] {expr {round($v * $dbu)}}]
  }
  set count [regexp -all {violation type:} $text]
  if {[llength $boxes] != $count} {
    utl::error FLW 807 "ECO: $count violations but [llength $boxes] boxes read from $report."
  }
  return [list $count [dict keys $nets] $boxes]
}

# Signal nets (no clock net) of the standard cells within reach of a box, in database units.
proc eco_nets_near {box reach} {
  lassign $box x0 y0 x1 y1
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set b [$inst getBBox]
    if {[$b xMax] < $x0 - $reach || [$b xMin] > $x1 + $reach
        || [$b yMax] < $y0 - $reach || [$b yMin] > $y1 + $reach} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# Routes again the nets named in the violations that the router left. From the second pass on,
# the nets of the standard cells within 1.5 um of each violation are routed again as well, so
# that the router can lay the named net another way: in trial e10 the named nets alone came
# back to the same two violations.
proc eco_route_fix {report passes} {
  set block [ord::get_db_block]
  set reach [expr {round(1.5 * [$block getDbUnitsPerMicron])}]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    lassign [eco_violation_nets $report] count names boxes
    if {!$count} return
    set nets {}
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
      if {$net ne "NULL"} { lappend nets $net }
    }
    if {$pass > 1} {
      foreach box $boxes {
        lappend nets {*}[eco_nets_near $box $reach]
      }
    }
    set freed 0
    foreach net [lsort -unique $nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
    utl::info FLW 801 "ECO: $count router violations left; the wires of $freed signal nets destroyed, route again ($pass of $passes)."
    if {!$freed} return
    detailed_route -output_drc $report -output_maze $::env(RESULTS_DIR)/$::env(ECO_ROUTE_OUTPUT)_maze.log \
      -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  }
  lassign [eco_violation_nets $report] count names boxes
  utl::info FLW 802 "ECO: $count router violations left after the last route."
}
