# CLOCK
create_clock -name core_clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros ship a typical view only, so their delays take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128 */fakeregfile_128x64}]

# MODE
# Shift mode holds the scan enable high, so every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# PORTS
set shift_inputs [get_ports {fill_valid fill_data[*] res_ready pt_in_valid pt_in_data[*] scan_in[*]}]
set shift_outputs [all_outputs]
set_input_delay {*}$outside -max 2000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max 2000 $shift_outputs
set_output_delay {*}$outside -min 0 $shift_outputs

# RESET
# rst_n is asynchronous and reaches only the two-flop synchronizer, so it gets a one-period
# bound from the pin and no hold check.
set_max_delay -ignore_clock_latency 5000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
