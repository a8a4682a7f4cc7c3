# TOP SCAN CHAINS
# Chain i is a segment of the top's own flops from scan_in[i], a lockup latch, and then tile
# chain i mod 2 of u_tile<i/2>, whose scan_out ends on scan_out[i]. Segments are cut by
# location: the western half of the flops, by count, serves the chains of tiles 0 to 3 and
# the eastern half those of tiles 4 to 7. Each half is cut into bands from north to south,
# run as a serpentine, so that every segment has the same length.
set block [ord::get_db_block]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set clock_net [[$block findBTerm clk] getNet]

# FLOPS BY LOCATION
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 1 $flops]
set split [expr {[llength $flops] / 2}]
set halves [dict create west [lrange $flops 0 [expr {$split - 1}]] east [lrange $flops $split end]]

set record [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $record "chain\tposition\tinstance"

foreach {half first_chain} {west 0 east 8} {
  set flops [lsort -integer -decreasing -index 2 [dict get $halves $half]]
  set per_chain [expr {([llength $flops] + 7) / 8}]
  for {set offset 0} {$offset < 8} {incr offset} {
    set chain [expr {$first_chain + $offset}]
    set band [lrange $flops [expr {$offset * $per_chain}] [expr {($offset + 1) * $per_chain - 1}]]
    set order {}
    set keyed {}
    foreach flop $band {
      lassign $flop inst x y
      lappend keyed [list [expr {$offset % 2 ? -$x : $x}] $inst]
    }
    foreach item [lsort -integer -index 0 $keyed] {
      lappend order [lindex $item 1]
    }

    # SEGMENT
    set tile [$block findInst u_tile[expr {$chain / 2}]]
    set tile_in [$tile findITerm "scan_in\[[expr {$chain % 2}]\]"]
    set previous [$tile_in getNet]
    if {$previous eq "NULL"} {
      utl::error FLW 970 "[$tile getName]/scan_in\[[expr {$chain % 2}]\] is not connected to scan_in\[$chain\]."
    }
    $tile_in disconnect
    set position 0
    foreach inst $order {
      set scan_pin [$inst findITerm SI]
      $scan_pin disconnect
      $scan_pin connect $previous
      set previous [[$inst findITerm QN] getNet]
      puts $record "$chain\t$position\t[$inst getName]"
      incr position
    }

    # LOCKUP LATCH
    # The latch is open while the clock is low, so the tile's first flop sees the top's last
    # bit half a cycle late and shift hold across the boundary does not depend on the tree.
    set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
    set latch_net [odb::dbNet_create $block scan_lockup_q_$chain]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect $clock_net
    [$latch findITerm Q] connect $latch_net
    $tile_in connect $latch_net
    set pin_box [$tile_in getBBox]
    $latch setLocation [$pin_box xMin] [$pin_box yMin]
    $latch setPlacementStatus PLACED
    puts $record "$chain\t$position\t[$latch getName]"

    # CHAIN TAIL
    # The RTL ties scan_out low, so the port usually has no buffer. The tile chain's scan_out
    # takes the place of the tie, through a port buffer beside the pin.
    set tile_out [$tile findITerm "scan_out\[[expr {$chain % 2}]\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$out_port getNet]
    set tail_net [odb::dbNet_create $block scan_tail_$chain]
    if {[$tile_out getNet] ne "NULL"} {
      $tile_out disconnect
    }
    $tile_out connect $tail_net
    set driver [[$port_net getFirstOutput] getInst]
    if {[string match output* [$driver getName]]} {
      set buffer_input [$driver findITerm A]
      set tie_net [$buffer_input getNet]
      $buffer_input disconnect
      $buffer_input connect $tail_net
      set tie [[$tie_net getFirstOutput] getInst]
      if {[llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    } else {
      odb::dbInst_destroy $driver
      set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
      [$buffer findITerm A] connect $tail_net
      [$buffer findITerm Y] connect $port_net
      lassign [pin_centre $out_port] pin_x pin_y
      set nearest [lsort -integer -index 0 [lmap row $::strip_rows {
        list [expr {abs([[$row getBBox] yMin] - $pin_y)}] $row
      }]]
      place_in_rows $buffer $::strip_middle [lmap entry [lrange $nearest 0 11] {lindex $entry 1}]
      $buffer setPlacementStatus PLACED
    }
    utl::info FLW 971 "Chain $chain: [llength $order] top flops, a lockup latch and [$tile getName] chain [expr {$chain % 2}]."
  }
}
close $record
global_connect
