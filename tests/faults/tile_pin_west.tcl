# Deliberate test bug: in a copy of the placed tile, scan_in[0] is moved from the east edge to
# the west edge, so the tile floorplan check must fail on it.
# Usage: FAULT_IN=placed.odb FAULT_OUT=bad.odb openroad -no_init -no_splash -exit tests/faults/tile_pin_west.tcl
read_db $::env(FAULT_IN)
set block [ord::get_db_block]

set bterm [$block findBTerm {scan_in[0]}]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set bottom [$box yMin]
set top [$box yMax]
set west [[$block getDieArea] xMin]

odb::dbBPin_destroy $bpin
set moved [odb::dbBPin_create $bterm]
odb::dbBox_create $moved $layer $west $bottom [expr {$west + $width}] $top
$moved setPlacementStatus PLACED
puts "scan_in\[0\] moved to the west edge"
write_db $::env(FAULT_OUT)
