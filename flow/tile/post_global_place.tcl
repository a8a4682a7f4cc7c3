source $::env(FLOW_COMMON_DIR)/scan_stitch.tcl

# Port buffers and the placer's repair buffers come without supply connections.
global_connect
