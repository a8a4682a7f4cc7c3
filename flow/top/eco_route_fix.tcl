# Signal nets named in a detailed router's violation report.
proc eco_violation_nets {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set nets [dict create]
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name in {VDD VSS}} continue
    dict set nets $name 1
  }
  return [list [regexp -all {violation type:} $text] [dict keys $nets]]
}

proc eco_route_fix {report passes} {
  set block [ord::get_db_block]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    lassign [eco_violation_nets $report] count names
    if {!$count} return
    set freed 0
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
    utl::info FLW 801 "ECO: $count router violations left; the wires of $freed signal nets named in them destroyed, route again ($pass of $passes)."
    if {!$freed} return
    detailed_route -output_drc $report -output_maze $::env(RESULTS_DIR)/5_1_eco_route_maze.log \
      -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  }
  lassign [eco_violation_nets $report] count names
  utl::info FLW 802 "ECO: $count router violations left after the last route."
}
