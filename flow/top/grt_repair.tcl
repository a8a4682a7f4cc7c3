# REPAIR ON GLOBAL-ROUTE PARASITICS
# Sourced as POST_GLOBAL_ROUTE_TCL, after the full global route, whose routes are still in
# memory. The repair after the tree stage sees placement parasitics only: the result buffer's
# select nets in the west column channel (142 sinks along 45 um on one BUFx6f) were estimated
# there at 16 fF of wire and met their slew, and the router gave them about 30 fF on M2 and
# M3, 421 ps of slew at the far sinks and 43.4 ps of setup missed on res_ready (tenth and
# fourteenth routed runs). The flow's own repair after global route is skipped
# (SKIP_INCREMENTAL_REPAIR), since its incremental route took the tree's non-default rules off
# the clock nets one at a time for over 20 minutes. This stage repairs slew, load and timing
# on the global routes instead, legalizes, routes the changed nets again and writes the guides
# again.
#
# Estimates read from a guide file in a later session lose the wire of some nets (net6480
# above read 0 fF of wire that way), so the figures of this stage are printed here, from
# the routes in memory (FLW-0905 to FLW-0907).

source $::env(TOP_FLOW)/hold_cells.tcl

proc grt_repair_report {tag} {
  set setup [worst_slack -corner slow -max]
  set setup_tns [total_negative_slack -corner slow -max]
  set hold_slow [worst_slack -corner slow -min]
  set hold_fast [worst_slack -corner fast -min]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  utl::info FLW 905 [format "Global-route estimate, %s: setup %.1f ps (TNS %.2f ns) at slow;\
    hold %.1f ps slow, %.1f ps fast; %d slew and %d load violations." \
    $tag $setup [expr {$setup_tns / 1000.0}] $hold_slow $hold_fast $slew $cap]
}

# The changed nets are routed incrementally, so that every other net keeps its global route:
# a full second route of this design came out 5% longer, with overflow, on a placement that
# repair had changed by 0.1% of its wire (trial on the fourteenth run's tree stage). The
# edits run between the start and the end of the incremental route, so that every new net is
# routed. The
# incremental route took the tree's non-default rules off congested clock nets one net at a
# time (GRT-0273) for over 20 minutes, so the rules come off every net before it starts.
# Both the start and the end allow congestion: the repair's own updates of the routes run
# under the start's setting, and with overflow left there they stopped the stage (GRT-0232).
proc grt_repair_incremental {body} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
  }
  ::flow_global_route -start_incremental -allow_congestion
  uplevel 1 $body
  ::flow_global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
  log_cmd estimate_parasitics -global_routing
}

grt_repair_report "before repair"

# Long nets of many sinks split by location (fanout_split.tcl), then slew, load and fan-out
# on the routed wires.
# The first detailed_placement moves nothing: it sets up the legalizer, without which
# insert_buffer -location stopped on a division by zero (Opendp::pointOffMacro).
grt_repair_incremental {
  detailed_placement
  source $::env(TOP_FLOW)/fanout_split.tcl
  repair_design_helper
  detailed_placement
}
grt_repair_report "after the split and slew and load repair"

# Setup and hold with the flow's margins. New hold cells go to the loads they serve
# (hold_cells.tcl), as at the tree stage.
set ::hold_before {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} { dict set ::hold_before [$inst getName] 1 }
}
# Buffer removal is skipped, since the estimate still reads the split nets too well.
grt_repair_incremental {
  repair_timing_helper -max_buffer_percent 10 -skip_buffer_removal
  move_hold_chains_to_loads 10
  detailed_placement
}
grt_repair_report "after timing repair"

set hold_new 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[hold_cell_p $inst]} { incr hold_new }
}
utl::info FLW 906 "Repair on global routes added $hold_new hold cells."
report_checks -corner slow -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -corner slow -path_delay max -through [get_ports res_ready] -fields {slew cap fanout}
report_checks -corner slow -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -corner fast -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end

write_guides $::env(RESULTS_DIR)/route.guide
utl::info FLW 907 "Guides written again after the repair on global routes."
