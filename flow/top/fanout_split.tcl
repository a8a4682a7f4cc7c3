# FAN-OUT SPLIT BY LOCATION
# Sourced by grt_repair.tcl on the global routes, before their repair. A signal net with more
# than TOP_SPLIT_FANOUT sinks, whose sink count times the longer side of the sinks' box exceeds
# TOP_SPLIT_LOAD_SPAN (sinks x um), gets one buffer per group of sinks at the group's centre,
# and the net's driver then drives the buffers only. Groups come from halving the sinks along
# the longer side of their box until each group holds TOP_SPLIT_FANOUT sinks or fewer. Nets
# that reach a clock pin, a macro or a tile are left to the tree stage or as they are.
#
# The result buffer's select nets in the west column channel (net6480: 142 sinks along 44 um
# on one BUFx6f) were estimated at their sinks at about half the wire that the router gave
# them, at global route too, and missed res_ready setup by 108 ps once routed (fifteenth
# routed run's trial, where the repair on global routes left them whole). The split of the
# twelfth routed run, of every net over 24 sinks and 30 um (60 nets, 164 buffers before the
# repair after placement, with a 20% slew margin), crowded the west column channel; on the
# fourteenth run's tree stage this rule takes 11 nets and 30 buffers, 22 of them for the
# seven control nets of the result buffer and 4 for the scan enable.
set split_block [ord::get_db_block]
set split_dbu [$split_block getDbUnitsPerMicron]
set split_limit $::env(TOP_SPLIT_FANOUT)
set split_load_span $::env(TOP_SPLIT_LOAD_SPAN)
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
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($split_dbu)}]
  if {[llength $sinks] * $span <= $split_load_span} continue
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
      utl::error FLW 908 "Fan-out split: [llength $pins] of [llength $names] sinks of [$net getName] found by the timer."
    }
    set n [llength $group]
    insert_buffer -buffer_cell $split_cell -load_pins $pins \
      -location [list [expr {double($sx) / $n / $split_dbu}] [expr {double($sy) / $n / $split_dbu}]] \
      -buffer_name split_$split_index -net_name splitnet_$split_index
    incr split_index
  }
  utl::info FLW 909 "Split [$net getName]: [llength $sinks] sinks in [llength $groups] groups."
}
utl::info FLW 910 "Split [llength $split_nets] nets with $split_index buffers."
