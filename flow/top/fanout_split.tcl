# FAN-OUT SPLIT BY LOCATION
# Sourced before the repair that follows global placement. A signal net with more than
# TOP_SPLIT_FANOUT sinks spread over more than TOP_SPLIT_SPAN_UM gets one buffer per group of
# sinks, at the group's centre, and the net's driver then drives the buffers only. Groups come
# from halving the sinks along the longer side of their bounding box until each group holds
# TOP_SPLIT_FANOUT sinks or fewer. Nets that reach a clock pin, a macro or a tile are left to the
# tree stage or as they are. In the tenth routed run the result buffer's select nets, 142 sinks
# along 45 um of the west column channel on one BUFx6f, reached 421 ps of slew at the far sinks
# and cost 270 ps there (res_ready setup -43.4 ps at SS); 400 of the run's 459 slew misses were
# on nets of this kind (record "neva_mac routing"). A fan-out limit given to the repair itself
# built chains of BUFx2 down the column instead, and that path missed setup by 119 ps at global
# route (same record).
set split_block [ord::get_db_block]
set split_dbu [$split_block getDbUnitsPerMicron]
set split_limit $::env(TOP_SPLIT_FANOUT)
set split_span [expr {$::env(TOP_SPLIT_SPAN_UM) * $split_dbu}]
set split_cell $::env(TOP_SPLIT_CELL)

proc split_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# Halves a list of {iterm x y} along the longer side of its box until each part fits the limit.
proc split_groups {sinks limit} {
  if {[llength $sinks] <= $limit} { return [list $sinks] }
  set xs [lmap s $sinks {lindex $s 1}]
  set ys [lmap s $sinks {lindex $s 2}]
  set w [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set h [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$w >= $h ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}

set split_nets {}
foreach net [$split_block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  if {[$net getFirstOutput] eq "NULL"} continue
  set sinks {}
  set skip 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[[$iterm getInst] getMaster] isBlock]} {
      set skip 1
      break
    }
    lappend sinks [concat [list $iterm] [split_centre $iterm]]
  }
  if {$skip || [llength $sinks] <= $split_limit} continue
  set xs [lmap s $sinks {lindex $s 1}]
  set ys [lmap s $sinks {lindex $s 2}]
  if {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) <= $split_span} continue
  lappend split_nets [list $net $sinks]
}

set split_index 0
foreach entry $split_nets {
  lassign $entry net sinks
  set groups [split_groups $sinks $split_limit]
  foreach group $groups {
    set names {}
    set sx 0
    set sy 0
    foreach s $group {
      lassign $s iterm x y
      lappend names "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
      incr sx $x
      incr sy $y
    }
    set pins [get_pins -quiet $names]
    if {[llength $pins] != [llength $names]} {
      utl::error FLW 998 "Fan-out split: [llength $pins] of [llength $names] sinks of [$net getName] found by the timer."
    }
    set n [llength $group]
    insert_buffer -buffer_cell $split_cell -load_pins $pins \
      -location [list [expr {double($sx) / $n / $split_dbu}] [expr {double($sy) / $n / $split_dbu}]] \
      -buffer_name split_$split_index -net_name splitnet_$split_index
    incr split_index
  }
  utl::info FLW 997 "Split [$net getName]: [llength $sinks] sinks in [llength $groups] groups."
}
utl::info FLW 999 "Split [llength $split_nets] nets with $split_index buffers."
