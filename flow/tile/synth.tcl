# Synthesis maps on LVT alone. SLVT stays in the libraries for the repair steps, which
# swap it in only where a path needs it and so keep its share of cells low.
set ::env(DONT_USE_CELLS) [concat $::env(DONT_USE_CELLS) *_ASAP7_75t_SL]
source $::env(SCRIPTS_DIR)/synth.tcl
