# Deliberate test bug: in a copy of the placed top, u_tile5 is turned from MY to R0, so its
# pins face away from the spine and the top floorplan check must fail on it.
# Usage: FAULT_IN=placed.odb FAULT_OUT=bad.odb openroad -no_init -no_splash -exit tests/faults/top_tile_rotated.tcl
read_db $::env(FAULT_IN)
set block [ord::get_db_block]

set tile [$block findInst u_tile5]
set box [$tile getBBox]
set left [$box xMin]
set bottom [$box yMin]
$tile setPlacementStatus PLACED
$tile setOrient R0
$tile setLocation $left $bottom
$tile setPlacementStatus LOCKED
puts "u_tile5 is [$tile getOrient]"
write_db $::env(FAULT_OUT)
