# CLOCK
create_clock -name core_clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros ship a typical view only, so their delays take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128 */fakeregfile_128x64}]

# MODE
# Functional mode holds the scan enable low, so shift paths and forced clock gates are not timed here.
set_case_analysis 0 [get_ports scan_en]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# FILL PORT
set fill_inputs [get_ports {fill_valid fill_data[*]}]
set_input_delay {*}$outside -max 425 $fill_inputs
set_input_delay {*}$outside -min 0 $fill_inputs
set_output_delay {*}$outside -max 425 [get_ports fill_ready]
set_output_delay {*}$outside -min 0 [get_ports fill_ready]

# RESULT PORT
set result_outputs [get_ports {res_valid res_data[*]}]
set_input_delay {*}$outside -max 425 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max 425 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# ERROR OUTPUTS
set error_outputs [get_ports {err_flag err_replay_count[*]}]
set_output_delay {*}$outside -max 375 $error_outputs
set_output_delay {*}$outside -min 0 $error_outputs

# PASS-THROUGH
set pass_inputs [get_ports {pt_in_valid pt_in_data[*]}]
set pass_outputs [get_ports {pt_out_valid pt_out_data[*]}]
set_input_delay {*}$outside -max 470 $pass_inputs
set_input_delay {*}$outside -min 0 $pass_inputs
set_output_delay {*}$outside -max 470 $pass_outputs
set_output_delay {*}$outside -min 0 $pass_outputs

# RESET
# rst_n is asynchronous and reaches only the two-flop synchronizer, so it gets a one-period
# bound from the pin and no hold check.
set_max_delay -ignore_clock_latency 943 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# SCAN
# The scan ports carry data in shift mode only. Here they get a small outside share of 100 ps
# so that every port stays constrained without an exception. The east tiles' chains end on
# the west edge, about 250 um from their tiles.
set_input_delay {*}$outside -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
