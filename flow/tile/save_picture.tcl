# Run as: PICTURE_DB=placed.odb PICTURE_BOXES=boxes.tsv openroad -exit -no_splash -no_init flow/tile/save_picture.tcl
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes [open $::env(PICTURE_BOXES) w]

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
foreach {kind box} [list die $die core $core] {
  puts $boxes [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" $kind \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# CELLS
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[string match {*u_unit/p_reg*} $name]} {
    set kind p_reg
  } elseif {[string match {*u_unit/acc_reg*} $name]} {
    set kind acc_reg
  } elseif {[string match {*u_unit/drain_out*} $name]} {
    set kind drain_reg
  } elseif {[$master isSequential]} {
    set kind flop
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $boxes [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" $kind \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# PINS AND STRAPS
foreach bterm [$block getBTerms] {
  set kind [expr {[$bterm getSigType] in {POWER GROUND} ? "strap" : "pin"}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $boxes [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" $kind \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
}
close $boxes
