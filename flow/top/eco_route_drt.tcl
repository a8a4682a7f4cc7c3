# DETAILED ROUTE OF THE REPAIR ECO
# Routes ${ECO_ROUTE_OUTPUT}_grt.odb (eco_route.tcl) into $ECO_ROUTE_OUTPUT.odb; the nets
# that the repair did not touch keep their wires. A pin
# whose access the changed cells took stops the detailed router (DRT-1231) on a net the repair
# did not touch. Resumed in the same session, the route started from what the stopped one had
# left and ended at 1,812 and about 1,700 violations (trials e7 and e8, against 1,697 after the
# stopped route's second pass), so the stop writes the pin to ${ECO_ROUTE_OUTPUT}_free.txt and ends
# the session, and make runs this script again: each pin listed there has its net's wires
# destroyed before the route starts from the global-route database again.
utl::set_metrics_stage "eco_route_drt__{}"
set ::eco_start [clock seconds]
source $::env(SCRIPTS_DIR)/load.tcl
set eco_output $::env(ECO_ROUTE_OUTPUT)
load_design ${eco_output}_grt.odb ${eco_output}_grt.sdc
set block [ord::get_db_block]

# NETS FREED AFTER AN EARLIER STOP
set free_file $::env(RESULTS_DIR)/${eco_output}_free.txt
set freed 0
if {[file exists $free_file]} {
  set handle [open $free_file]
  set pins [split [string trim [read $handle]] "\n"]
  close $handle
  foreach pin_name $pins {
    set split [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$split - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $inst_name]] }
    if {$inst eq "NULL"} {
      utl::error FLW 999 "ECO: instance of $pin_name not found."
    }
    set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  utl::info FLW 919 "ECO: the wires of $freed nets destroyed on [llength $pins] pins without access in earlier routes."
}

# DETAILED ROUTE
set drt_log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/${eco_output}_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/${eco_output}_maze.log -or_seed $::env(OR_SEED) \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1} drt_error]} {
  if {![string match *DRT-1231* $drt_error] || ![file exists $drt_log]} {
    error $drt_error
  }
  set handle [open $drt_log]
  set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
  close $handle
  set handle [open $free_file a]
  foreach {- pin_name} $found {
    puts $handle $pin_name
  }
  close $handle
  utl::error FLW 900 "ECO: detailed route stopped on a pin without access (DRT-1231); listed in $free_file for the next route."
}
utl::info FLW 929 "ECO: detailed route done after [expr {[clock seconds] - $::eco_start}] s."

# VIOLATIONS LEFT
# The router can end with a few violations (trial e9: two spacing violations, on M3 against
# VSS in the west column channel and on M2 against a tile). The signal nets named in the
# report, and from the second pass on the nets of the cells around each violation, have their
# wires destroyed and the route runs again over the finished routes, at most three times
# (eco_route_fix.tcl).
source $::env(TOP_FLOW)/eco_route_fix.tcl
eco_route_fix $::env(REPORTS_DIR)/${eco_output}_drc.rpt 3
if {![design_is_routed]} {
  utl::error FLW 935 "ECO: the design has unrouted nets after the incremental route."
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/$eco_output.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$eco_output.sdc
