# RELEASE SLICES
# The sliced registers were fixed through global placement. Detailed placement may now legalize them.
set block [ord::get_db_block]
set record [open $::env(RESULTS_DIR)/slice_slots.tsv]
gets $record
set released 0
while {[gets $record line] >= 0} {
  set name [lindex [split $line \t] 0]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 941 "Sliced register $name is gone."
  }
  $inst setPlacementStatus PLACED
  incr released
}
close $record
utl::info FLW 942 "Released $released sliced registers."

# SUPPLIES
# repair_design leaves its new buffers off the supply nets.
global_connect
