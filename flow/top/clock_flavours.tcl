# CLOCK FLAVOURS FOR THE PORT-REGISTER WINDOW
# Sign-off holds every register on a port path within 5% of the period (47.15 ps) of the
# registers' mean clock arrival, at every corner (specification, clocking section). The
# seventeenth routed run missed it at SS by 10.6 ps, on the late side only: 18 leaf buffers on
# one long tree net down the west column channel saw 146 to 162 ps of input slew and about 55 ps
# of delay, and two gated trees started 7 to 14 ps late (record "neva_mac routed runs", port-
# register skew). On the routed database a tree cell can change only by flavour, which keeps
# footprint and pins, so that no wire changes: a tree cell whose port registers are all late
# becomes one flavour faster, one whose port registers are all early one flavour slower.
#
# A port register clocked late also takes its input's hold with it (min input delay 0 from the
# mean): after this step's first version on the seventeenth run's database (trial e5), every
# hold miss left was a fill input into a weight staging register clocked about 26 ps after the
# mean at SS, behind a single input buffer that the flavour rounds cannot slow further. So a port register whose data inputs miss the hold
# margin counts as late too, whatever its offset.
#
# For each register outside the window, the cell that drives its clock pin is taken
# first; for a late register, where that cell has no faster flavour or was already changed, the
# cell that drives its clock input is taken, and so on up the tree. A cell is changed only if
# no SRAM or tile is below it and every port register below it stays inside the target after a
# change of `reserve` ps the other way, so that a cell shared with registers near the mean is
# left alone. Rounds repeat
# with timing updated between them, and the caller's refresh command run after each (it reads
# the SDC again, since the port delays count from the mean, which moves). Registers that are not on port paths
# are not looked at here; their setup and hold are mended by the flavour rounds that follow.
# Needs the design loaded with its routed parasitics. Also defines vt_step, which the
# threshold-voltage ECO uses for data-path cells.
source $::env(TOP_FLOW)/port_registers.tcl

# The flavour one step slower or faster, or "" where there is none.
proc vt_step {master_name direction} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> stem flavour]} {
    return ""
  }
  set order {SL L R}
  set index [expr {[lsearch $order $flavour] + ($direction eq "slower" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set name $stem[lindex $order $index]
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}


# The cell that drives a cell's clock input: the CLK pin of a clock gate or register, else the
# cell's only input.
proc cf_clock_parent {cell} {
  set inputs [get_pins -of_objects $cell -filter "direction==input"]
  set pin ""
  foreach candidate $inputs {
    if {[get_property $candidate lib_pin_name] eq "CLK"} { set pin $candidate }
  }
  if {$pin eq "" && [llength $inputs] == 1} { set pin [lindex $inputs 0] }
  if {$pin eq ""} { return "" }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} { return "" }
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} { return "" }
  return [get_cells -of_objects $driver]
}

# The clock sinks below a tree cell, reached from its output through buffers, inverters and
# clock gates: returns {port_registers other_registers macros}, the port registers being the
# keys of $offsets, and the macros the SRAMs and tiles.
proc cf_sinks_below {cell offsets} {
  set ports {}
  set others 0
  set macros 0
  set front [list $cell]
  for {set depth 0} {$depth < 12 && [llength $front]} {incr depth} {
    set next {}
    foreach driver $front {
      foreach out [get_pins -of_objects $driver -filter "direction==output"] {
        set net [get_nets -quiet -of_objects $out]
        if {$net eq "" || $net eq "NULL"} continue
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
          set load_cell [get_cells -of_objects $load]
          set ref [get_property $load_cell ref_name]
          set key [string map {\\ ""} [get_full_name $load_cell]]
          if {[dict exists $offsets $key]} {
            lappend ports $key
          } elseif {[string match ICG* $ref] || [regexp {^(BUF|INV|CKINV|HB)} $ref]} {
            lappend next $load_cell
          } elseif {[[[sta::sta_to_db_inst $load_cell] getMaster] isBlock]} {
            incr macros
          } else {
            incr others
          }
        }
      }
    }
    set front $next
  }
  return [list $ports $others $macros]
}

# The least hold slack at a register's data inputs (ps), given its clock pin.
proc cf_hold_slack {clock_pin} {
  set least 1e9
  foreach pin [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction==input"] {
    if {$pin eq $clock_pin} continue
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack ne "" && $slack < $least} { set least $slack }
  }
  return $least
}

# Offsets from the mean of the port registers' clock arrivals (ps, latest of the corners
# loaded); returns {mean offsets}.
proc cf_offsets {clock_pins} {
  set arrivals [dict create]
  set sum 0.0
  dict for {key pin} $clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    dict set arrivals $key $arrival
    set sum [expr {$sum + $arrival}]
  }
  set mean [expr {$sum / [dict size $arrivals]}]
  set offsets [dict create]
  dict for {key arrival} $arrivals {
    dict set offsets $key [expr {$arrival - $mean}]
  }
  return [list $mean $offsets]
}

proc clock_flavour_window {late_target early_target hold_margin reserve rounds refresh} {
  set registers [port_registers]
  set all_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set all_pins [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]] $pin
  }
  set clock_pins [dict create]
  foreach register [dict keys $registers] {
    set key [string map {\\ ""} $register]
    if {![dict exists $all_pins $key]} {
      utl::error FLW 943 "ECO: no clock pin found for port register $register."
    }
    dict set clock_pins $key [dict get $all_pins $key]
  }
  set changed_cells [dict create]
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [cf_offsets $clock_pins] mean offsets
    set late 0
    set early 0
    set chosen [dict create]
    dict for {key offset} $offsets {
      if {$offset > $late_target || [cf_hold_slack [dict get $clock_pins $key]] < $hold_margin} {
        set direction faster
        incr late
      } elseif {$offset < -$early_target} {
        set direction slower
        incr early
      } else {
        continue
      }
      # An early register takes only the cell that drives its clock pin: a cell further up
      # makes every port register below it later too, and the fill inputs' hold into them
      # shorter (a trial on the seventeenth routed run slowed two levels above an early weight
      # staging register, and hold at SS fell from -6.6 to -21.2 ps).
      set reach [expr {$direction eq "faster" ? 8 : 1}]
      set cell [cf_clock_parent [get_cells -of_objects [dict get $clock_pins $key]]]
      for {set up 0} {$up < $reach && $cell ne ""} {incr up} {
        set name [get_full_name $cell]
        if {[dict exists $chosen $name]} break
        set to [vt_step [get_property $cell ref_name] $direction]
        if {$to ne "" && ![dict exists $changed_cells $name]} {
          lassign [cf_sinks_below $cell $offsets] below others macros
          set fits [expr {$macros == 0}]
          foreach register $below {
            set other [dict get $offsets $register]
            if {($direction eq "faster" && $other - $reserve < -$early_target)
                || ($direction eq "slower" && $other + $reserve > $late_target)} {
              set fits 0
              break
            }
          }
          if {$fits} { dict set chosen $name [list $cell $to [llength $below] $others] }
          break
        }
        set cell [cf_clock_parent $cell]
      }
    }
    utl::info FLW 968 [format "ECO clock flavours round %d: port registers' mean %.1f ps, %d over +%.1f ps or under the hold margin and %d under -%.1f ps, %d tree cells changed." \
      $round $mean $late $late_target $early $early_target [dict size $chosen]]
    if {![dict size $chosen]} break
    dict for {name entry} $chosen {
      lassign $entry cell to ports others
      set from [get_property $cell ref_name]
      utl::report "  $name: $from to $to, $ports port registers and $others other registers below"
      if {![replace_cell $cell $to]} {
        utl::error FLW 976 "ECO: tree cell $name was not swapped from $from to $to."
      }
      dict set changed_cells $name 1
      incr total
    }
    # The caller's refresh reads the SDC again, whose port delays count from the mean.
    uplevel #0 $refresh
  }
  lassign [cf_offsets $clock_pins] mean offsets
  set least 0.0
  set most 0.0
  dict for {key offset} $offsets {
    set least [expr {min($least, $offset)}]
    set most [expr {max($most, $offset)}]
  }
  utl::info FLW 979 [format "ECO clock flavours: %d tree cells changed; port registers from %+.1f to %+.1f ps of their mean %.1f ps." \
    $total $least $most $mean]
  return $total
}
