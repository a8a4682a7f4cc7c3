source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(TOP_CONSTRAINTS)/neva_mac_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# SUMMARY
puts [format "setup WNS slow %.1f ps, TNS slow %.1f ps" [worst_slack -corner slow -max] [total_negative_slack -corner slow -max]]
puts [format "hold WNS slow %.1f ps, fast %.1f ps" [worst_slack -corner slow -min] [worst_slack -corner fast -min]]
puts "violating endpoints: setup [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
puts [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

# WORST PATHS
report_checks -corner slow -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end
report_checks -corner slow -path_delay max -fields {slew cap fanout} -digits 1
puts "Worst register to register path"
report_checks -corner slow -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -fields {fanout} -digits 1
puts "Worst register to output path"
report_checks -corner slow -path_delay max -to [all_outputs] -fields {fanout} -digits 1
puts "Worst paths into the tiles"
report_checks -corner slow -path_delay max -through [get_pins u_tile*/*] -group_path_count 3 -endpoint_path_count 1 -format end
report_checks -corner fast -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
