# Run through ORFS's run target, which sets the corners and libraries: CI_DB=... CI_SDC=... RUN_SCRIPT=flow/tile/ci_checks.tcl
set failures 0
proc fail {item message} {
  global failures
  puts "CI FAIL $item: $message"
  incr failures
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[catch {read_db $::env(CI_DB)} message]} {
  puts "CI FAIL database: $message"
  exit 1
}
set block [ord::get_db_block]

# CONSTRAINTS
# An SDC object that matches nothing is an error here, where OpenSTA only warns.
rename ::sta::sta_warn ::sta::sta_warn_only
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    utl::error STA $id "$message"
  }
  ::sta::sta_warn_only $id $message
}
if {[catch {read_sdc $::env(CI_SDC)} message]} {
  fail sdc "[file tail $::env(CI_SDC)]: $message"
}

# ENDPOINTS
# With scan_en held at 1, OpenSTA passes no clock edge through the ICG cells and reports every
# gated register as unconstrained. CI_ENDPOINTS=0 skips this part for the shift SDC, whose
# endpoints signoff --early checks in the same CI run, and for the views SDC, which has no port delays.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
if {![info exists ::env(CI_ENDPOINTS)] || $::env(CI_ENDPOINTS)} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
  set setup_report [string trim [sta::redirect_string_end]]
  if {$setup_report ne ""} {
    fail constrained "[file tail $::env(CI_SDC)]:\n$setup_report"
  }
} else {
  puts "CI SKIP constrained: [file tail $::env(CI_SDC)], endpoints not checked with this SDC"
}

# MACROS
set macros 0
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail macros "[$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macros "[$inst getName] leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail macros "[$inst getName] is off the manufacturing grid"
  }
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 5} {
        fail supply "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$unconnected > 5} {
  fail supply "[expr {$unconnected - 5}] more supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail grid "$net: $message"
  }
}

if {$failures} {
  puts "CI FAIL: $failures failures with [file tail $::env(CI_SDC)]"
  exit 1
}
puts "CI PASS: [file tail $::env(CI_SDC)], $macros macros, supplies connected"
