# Deliberate test bug: standard cells of a copy of the database are swapped to their SLVT
# twins until the share is just above the specification's 28%, so slvt-share must fail on it.
# Usage: FAULT_IN=placed.odb FAULT_OUT=bad.odb openroad -no_init -no_splash -exit tests/faults/slvt_swap.tcl
read_db $::env(FAULT_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set target_share 0.285

# COUNT
set cells 0
set slvt 0
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  incr cells
  if {[regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
    lappend candidates [list $inst $stem]
  } elseif {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

# SWAP
set wanted [expr {int(ceil($target_share * $cells))}]
foreach candidate $candidates {
  if {$slvt >= $wanted} break
  lassign $candidate inst stem
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slvt
  }
}
puts [format "%d of %d cells are SLVT (%.2f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
write_db $::env(FAULT_OUT)
