# CLOCK
create_clock -name core_clk -period 943 [get_ports clk]

# BOUNDARY
# No driving cell, no derates and no uncertainty here. write_timing_model would fold each of them
# into the tile's arcs, and the top applies its own.
set_load 8 [all_outputs]
