# Usage: FLAT_MODE=func FLAT_CORNER=SS FLAT_TILE_RUN=DIR FLAT_TOP_RUN=DIR FLAT_WORK=DIR sta -no_init -exit scripts/flat_timing.tcl
set unannotated_limit 2.0           ;# percent of driver pins
set tile_instances {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}

set run ""                          ;# mode and corner, once known

proc stop {message} {
  global run
  puts "FLAT TIMING FAIL: $run$message"
  exit 1
}

# Runs one reading step with the tool's messages caught. An error stops the check. Warnings are
# written to the step's log and returned, because a netlist or SPEF that does not match the
# design reads through with warnings alone.
proc quietly {label script} {
  global work
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  set log [open $work/$label.log a]
  puts -nonewline $log $text
  close $log
  if {$failed} {
    stop "$label: $message"
  }
  return [regexp -all -inline -line {^Warning.*$} $text]
}

proc spef_field {file field} {
  set channel [open $file]
  set head [read $channel 4000]
  close $channel
  if {![regexp -line "^\\*$field\\s+\"?(\[^\"\\s\]+)" $head -> value]} {
    stop "$file has no *$field line"
  }
  return $value
}

proc slack_text {value} {
  if {$value eq ""} {
    return "none"
  }
  return [format %.1f $value]
}

# SETTINGS
foreach name {FLAT_MODE FLAT_CORNER FLAT_TILE_RUN FLAT_TOP_RUN FLAT_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
if {$mode ni {func shift}} {
  stop "unknown mode $mode"
}
if {$corner ni {SS FF}} {
  stop "unknown corner $corner"
}
set run "$mode $corner: "
set work $::env(FLAT_WORK)/${mode}_$corner
file delete -force $work
file mkdir $work

# INPUT FILES
set tile_run $::env(FLAT_TILE_RUN)
set top_run $::env(FLAT_TOP_RUN)
set tile_netlist $tile_run/layout/final.v
set top_netlist $top_run/layout/final.v
set tile_spef $tile_run/parasitics/$corner.spef
set top_spef $top_run/parasitics/$corner.spef
set sdc constraints/neva_mac_$mode.sdc
foreach file [list $tile_netlist $tile_spef $top_netlist $top_spef $sdc] {
  if {![file readable $file]} {
    stop "missing $file"
  }
}
foreach {file design} [list $tile_spef mac_tile $top_spef neva_mac] {
  set found [spef_field $file DESIGN]
  if {$found ne $design} {
    stop "$file is the SPEF of $found, not of $design"
  }
}

# LIBERTY
# OpenSTA passes no clock edge through an ICG whose ENA or SE is held at 1, so in shift mode the
# registers behind every clock gate would go untimed. The sequential libraries are read from a
# run-time copy without the condition on the gated clock arc.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set mended $work/liberty
file mkdir $mended
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    lappend libraries $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  lappend libraries $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  set sequential asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  if {![file readable $nldm/$sequential]} {
    stop "missing $nldm/$sequential"
  }
  set channel [open $nldm/$sequential]
  set text [read $channel]
  close $channel
  set arcs [regsub -all {(timing_type : combinational_fall;\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text "\\1\n" text]
  if {$arcs == 0} {
    stop "no gated clock arc to mend in $nldm/$sequential"
  }
  set channel [open $mended/$sequential w]
  puts -nonewline $channel $text
  close $channel
  lappend libraries $mended/$sequential
}
foreach macro {fakeram7_256x32 fakeram_256x128 fakeregfile_128x64} {
  lappend libraries $nldm/$macro.lib
}
foreach library $libraries {
  if {![file readable $library]} {
    stop "missing $library"
  }
  quietly liberty {read_liberty $library}
}

# NETLISTS
# The tile netlist is read once and serves all eight instances.
set warnings [quietly netlist {
  read_verilog $tile_netlist
  read_verilog $top_netlist
  link_design -no_black_boxes neva_mac
}]
if {[llength $warnings]} {
  stop "[llength $warnings] warnings while linking, first: [lindex $warnings 0]"
}
foreach instance $tile_instances {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [get_property $cell ref_name] ne "mac_tile" || ![get_property $cell is_hierarchical]} {
    stop "$instance is not linked to the mac_tile netlist"
  }
}

# CONSTRAINTS
# The SDC is read ahead of the parasitics, because its port budgets ask for arrivals, and the
# timer would keep the reduced net models of that moment past any later change of load. Note
# that the port budgets count from the mean arrival over the tiles' registers as well as the
# top's, so port paths can differ from the top's own sign-off.
set ::clock_tree_built 1
set warnings [quietly constraints {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
}]
if {[llength $warnings]} {
  stop "[llength $warnings] warnings while reading $sdc, first: [lindex $warnings 0]"
}

# PARASITICS
# Each tile instance takes the same SPEF under its own path. The session keeps its slash divider
# even where a SPEF declares another, because the netlist reader has already escaped every slash
# inside a name.
set warnings [quietly parasitics_top {read_spef $top_spef}]
foreach instance $tile_instances {
  lappend warnings {*}[quietly parasitics_$instance {read_spef -path $instance $tile_spef}]
}
if {[llength $warnings]} {
  stop "[llength $warnings] warnings while reading the SPEF files, first: [lindex $warnings 0]"
}

# ANNOTATION
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set log [open $work/annotation.log w]
puts -nonewline $log $annotation
close $log
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> listed names partial]} {
  stop "cannot read the annotation report $work/annotation.log"
}

# Clock tree dummy loads and unused SRAM outputs drive no load and have no parasitics, so they
# are left out of both counts. The search runs across the tile boundary, where the loads of a
# driver inside a tile can all lie in the top.
set dangling 0
set unannotated 0
foreach name [split [string trim $names] \n] {
  set pin [sta::find_pin [string trim $name]]
  if {[$pin is_top_level_port]} {
    set net [get_nets -quiet [string trim $name]]
  } else {
    set net [$pin net]
  }
  set loads 0
  if {$net ni {"" NULL}} {
    set connected [$net connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {$other ne $pin && ![$other is_hierarchical]} {
        incr loads
      }
    }
    $connected finish
  }
  if {$loads} {
    incr unannotated
  } else {
    incr dangling
  }
}
if {$unannotated + $dangling != $listed} {
  stop "read $unannotated + $dangling unannotated drivers from a report of $listed"
}
set drivers [llength [get_ports -filter "direction == input"]]
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  if {![get_property $pin is_hierarchical]} {
    incr drivers
  }
}
incr drivers -$dangling
set unannotated_pct [expr {$drivers ? 100.0 * ($unannotated + $partial) / $drivers : 100.0}]
if {$unannotated_pct > $unannotated_limit} {
  stop [format "%d drivers unannotated and %d partly, %.2f%% of %d, over %.0f%% (list in %s)" \
    $unannotated $partial $unannotated_pct $drivers $unannotated_limit $work/annotation.log]
}

# WHOLE DESIGN
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pin fanout net} > $work/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pin fanout net} > $work/hold.rpt

# TILE BOUNDARY
set tile_registers {}
set top_registers {}
foreach register [all_registers -cells] {
  if {[string match {u_tile[0-7]/*} [get_full_name $register]]} {
    lappend tile_registers $register
  } else {
    lappend top_registers $register
  }
}
set crossings [list into_tile $top_registers $tile_registers out_of_tile $tile_registers $top_registers]
foreach {direction from to} $crossings {
  foreach {check side} {setup max hold min} {
    set slack($direction,$check) ""
    foreach end [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1] {
      set value [get_property $end slack]
      if {$slack($direction,$check) eq "" || $value < $slack($direction,$check)} {
        set slack($direction,$check) $value
        set worst "[get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
      }
    }
    if {$slack($direction,$check) ne ""} {
      puts [format "%-11s %-5s %9.1f ps  %s" $direction $check $slack($direction,$check) $worst]
    }
    report_checks -from $from -to $to -path_delay $side -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap input_pin fanout net} > $work/${direction}_$check.rpt
  }
}

# SUMMARY
puts [format "FLAT %-5s %s  setup WNS %s TNS %s  hold WNS %s TNS %s  into tile setup %s hold %s  out of tile setup %s hold %s  unannotated %d and partly %d of %d drivers (%.2f%%)" \
  $mode $corner [slack_text $setup_wns] [slack_text $setup_tns] [slack_text $hold_wns] [slack_text $hold_tns] \
  [slack_text $slack(into_tile,setup)] [slack_text $slack(into_tile,hold)] \
  [slack_text $slack(out_of_tile,setup)] [slack_text $slack(out_of_tile,hold)] \
  $unannotated $partial $drivers $unannotated_pct]

# VERDICT
set misses {}
if {$setup_wns < 0} {
  lappend misses "setup WNS [slack_text $setup_wns] ps"
}
if {$hold_wns < 0} {
  lappend misses "hold WNS [slack_text $hold_wns] ps"
}
foreach {direction from to} $crossings {
  foreach check {setup hold} {
    if {$slack($direction,$check) eq ""} {
      lappend misses "no timed path [string map {_ { }} $direction] for $check"
    }
  }
}
if {[llength $misses]} {
  stop "[join $misses {, }] (reports in $work)"
}
puts "FLAT TIMING PASS: $mode $corner"
