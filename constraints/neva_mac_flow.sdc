# The flow reads a copy of this file elsewhere, so the functional constraints come by the
# folder that the flow's configuration exports.
source [file join $::env(TOP_CONSTRAINTS) neva_mac_func.sdc]

# SCAN ENABLE
# The flow leaves scan_en free so that repair also fixes hold on the shift paths, which
# functional mode hides. scan_en itself is static in both modes, so its own paths are not timed.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
