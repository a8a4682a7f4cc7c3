# EXTRACTION BETWEEN ECO STAGES
# Extracts the wires of $ECO_EXTRACT_INPUT.odb with the platform's rules and writes
# $ECO_EXTRACT_INPUT.spef beside it, for the next ECO stage to read. The database is not
# written again: OpenRCX re-encodes the wires it extracts (see eco_vt.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
set name $::env(ECO_EXTRACT_INPUT)
load_design $name.odb $name.sdc
source $::env(TOP_FLOW)/final_rc.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$name.spef
file delete $::env(DESIGN_NAME).totCap
utl::info FLW 969 "ECO: $name.spef written."
