# Run through ORFS's run target with VIEWS_DB, VIEWS_CORNER (slow or fast) and VIEWS_DIR set,
# and VIEWS_SPEF for a routed database.
# One corner a session: with both loaded, the fast view takes the slow clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set view_corner $::env(VIEWS_CORNER)
set ::env(CORNERS) $view_corner
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(VIEWS_DB)
read_sdc $::env(PROJECT_ROOT)/constraints/mac_tile_views.sdc

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(VIEWS_SPEF)] && $::env(VIEWS_SPEF) ne ""} {
  read_spef $::env(VIEWS_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# A placed database has no tree yet, so its clock stays ideal.
if {![string match 3_* [file tail $::env(VIEWS_DB)]]} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# VIEWS
set suffix [dict get {slow ss typical tt fast ff} $view_corner]
file mkdir $::env(VIEWS_DIR)
write_timing_model -scene $view_corner -library_name mac_tile_$suffix -cell_name mac_tile $::env(VIEWS_DIR)/mac_tile_$suffix.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/mac_tile.lef
}
