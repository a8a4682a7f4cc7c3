# POST_GLOBAL_PLACE_TCL: stitches every SDFH of this level by location into one chain per bit of $::env(SCAN_IN_PORT) (default scan_in), ending on the same bit of $::env(SCAN_OUT_PORT) (default scan_out), with a $::env(SCAN_BUFFER_CELL) at each end, and writes the order to $RESULTS_DIR/scan_chains.tsv.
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

# PORT BUFFERS
# MIN_BUF_CELL_AND_PORTS is gone by this stage, so the level names its cell in SCAN_BUFFER_CELL.
set buffer_master [[ord::get_db] findMaster $::env(SCAN_BUFFER_CELL)]
if {$buffer_master eq "NULL"} {
  utl::error FLW 954 "No cell $::env(SCAN_BUFFER_CELL)."
}
foreach mterm [$buffer_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  if {[$mterm getIoType] eq "INPUT"} {
    set buffer_in [$mterm getName]
  } else {
    set buffer_out [$mterm getName]
  }
}

proc place_port_buffer {block master name port} {
  set inst [odb::dbInst_create $block $master $name]
  set pin [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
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
  # buffer_ports skips the unloaded scan inputs, so the chain gets its own buffer otherwise.
  set in_port [$block findBTerm "$in_name\[$chain\]"]
  set head_net [$in_port getNet]
  set head_buffer ""
  foreach load [$head_net getITerms] {
    if {[string match BUF* [[[$load getInst] getMaster] getName]] && [$load isInputSignal]} {
      set head_buffer [$load getInst]
    }
  }
  if {$head_buffer eq ""} {
    set head_buffer [place_port_buffer $block $buffer_master "${in_name}_buffer$chain" $in_port]
    [$head_buffer findITerm $buffer_in] connect $head_net
    [$head_buffer findITerm $buffer_out] connect [odb::dbNet_create $block "${in_name}_chain$chain"]
  }
  set head_net [[$head_buffer findITerm $buffer_out] getNet]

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
  # The RTL ties scan_out low, and the tie drives the port directly once the placer has removed
  # synthesis buffers. The tie gives way to a port buffer, which the last flop then drives.
  set out_port [$block findBTerm "$out_name\[$chain\]"]
  set out_net [$out_port getNet]
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set tail_buffer [$driver getInst]
  } else {
    if {$driver ne "NULL"} {
      set tie [$driver getInst]
      $driver disconnect
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    set tail_buffer [place_port_buffer $block $buffer_master "${out_name}_buffer$chain" $out_port]
    [$tail_buffer findITerm $buffer_out] connect $out_net
  }
  set tail_pin [$tail_buffer findITerm $buffer_in]
  set tie_net [$tail_pin getNet]
  $tail_pin disconnect
  $tail_pin connect $previous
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
