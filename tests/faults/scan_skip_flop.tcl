# Deliberate test bug: in a copy of the database the flop at position 11 of chain 0 takes its
# scan input from the net that feeds position 10, so the chain is one flop short of its record
# and scan-flush must fail on it.
# Usage: FAULT_IN=stitched.odb FAULT_CHAINS=scan_chains.tsv FAULT_OUT=bad.odb openroad -no_init -no_splash -exit tests/faults/scan_skip_flop.tcl
read_db $::env(FAULT_IN)
set block [ord::get_db_block]

set record [open $::env(FAULT_CHAINS)]
set names {}
while {[gets $record line] >= 0} {
  lassign [split $line \t] chain position name
  if {$chain eq "0" && $position in {10 11}} {
    dict set names $position $name
  }
}
close $record

set skipped [$block findInst [dict get $names 10]]
set next [$block findInst [dict get $names 11]]
set bypass [[$skipped findITerm SI] getNet]
set scan_in_pin [$next findITerm SI]
$scan_in_pin disconnect
$scan_in_pin connect $bypass
puts "chain 0 skips [$skipped getName]"
write_db $::env(FAULT_OUT)
