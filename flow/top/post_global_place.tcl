source $::env(TOP_FLOW_DIR)/port_buffers.tcl
source $::env(TOP_FLOW_DIR)/port_release.tcl
source $::env(TOP_FLOW_DIR)/scan_stitch.tcl
