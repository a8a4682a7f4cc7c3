# POST_GLOBAL_PLACE_TCL: stitches every SDFH of this level by location into one chain per bit of $::env(SCAN_IN_PORT) (default scan_in), ending on the same bit of $::env(SCAN_OUT_PORT) (default scan_out), and writes the order to $RESULTS_DIR/scan_chains.tsv.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_rows 8                     ;# rows in one serpentine pass

set in_name scan_in
set out_name scan_out
if {[info exists ::env(SCAN_IN_PORT)]} {
  set in_name $::env(SCAN_IN_PORT)
}
if {[info exists ::env(SCAN_OUT_PORT)]} {
  set out_name $::env(SCAN_OUT_PORT)
}

# PORTS
set chain_count 0
while {[$block findBTerm "$in_name\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {!$chain_count} {
  utl::error FLW 951 "No $in_name ports."
}

# FLOPS BY LOCATION
# Chains take vertical strips from west to east, and each runs its strip north to south in
# bands, so it ends near the scan pins at the south of the edge.
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![$inst isPlaced]} {
    utl::error FLW 952 "[$inst getName] is not placed."
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 1 $flops]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_height [expr {$band_rows * $row_height}]
set per_chain [expr {([llength $flops] + $chain_count - 1) / $chain_count}]

set record [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $record "chain\tposition\tinstance"

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set keyed {}
  foreach flop $strip {
    lassign $flop inst x y
    set band [expr {-($y / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }

  # CHAIN HEAD
  # An input buffer from buffer_ports sits between the port and the chain when there is one.
  set head_net [[$block findBTerm "$in_name\[$chain\]"] getNet]
  foreach load [$head_net getITerms] {
    set master [[$load getInst] getMaster]
    if {[string match BUF* [$master getName]] && [$load isInputSignal]} {
      foreach pin [[$load getInst] getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          set head_net [$pin getNet]
        }
      }
    }
  }

  # LINKS
  set previous $head_net
  set position 0
  foreach inst $order {
    set scan_in_pin [$inst findITerm SI]
    $scan_in_pin disconnect
    $scan_in_pin connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $record "$chain\t$position\t[$inst getName]"
    incr position
  }

  # CHAIN TAIL
  # The RTL ties scan_out low. Its tie, directly or through an output buffer, gives way to the last flop.
  set out_port [$block findBTerm "$out_name\[$chain\]"]
  set out_net [$out_port getNet]
  set driver [$out_net getFirstOutput]
  set tail_pin ""
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal]} {
        set tail_pin $pin
      }
    }
  }
  if {$tail_pin ne ""} {
    set tie_net [$tail_pin getNet]
    $tail_pin disconnect
    $tail_pin connect $previous
  } else {
    set tie_net $out_net
    $out_port disconnect
    $out_port connect $previous
  }
  if {$tie_net ne "NULL" && $tie_net ne $previous} {
    set tie_driver [$tie_net getFirstOutput]
    if {[llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] <= 1} {
      if {$tie_driver ne "NULL" && [string match TIE* [[[$tie_driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$tie_driver getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  utl::info FLW 953 "Chain $chain: [llength $order] flops from $in_name\[$chain\] to $out_name\[$chain\]."
}
close $record
