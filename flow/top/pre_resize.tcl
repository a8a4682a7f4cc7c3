# BEFORE THE REPAIR AFTER PLACEMENT
# Long high-fan-out nets are split by location, and the repair of slew and load then runs with
# a margin (percent). Placement estimates of wire fell short of the routed wire by up to about
# 60% on the long nets of the tenth routed run.
source $::env(TOP_FLOW)/fanout_split.tcl
set ::env(SLEW_MARGIN) $::env(TOP_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(TOP_CAP_MARGIN)
