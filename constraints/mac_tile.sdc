# CLOCK
create_clock -name core_clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# scan_en is left free so that the flow times and repairs the shift paths together with the functional ones.

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Every tile port meets a register on both sides, and the top side also carries about 120 um
# of M6, so the outside gets 60% of the period and the tile keeps the rest.
set budget 566

# STEP INPUTS
set step_inputs [get_ports {rst act_in[*] weight_in[*] step_valid step_first step_last fault_en fault_row[*] fault_col[*] fault_bit[*]}]
set_input_delay {*}$outside -max $budget $step_inputs
set_input_delay {*}$outside -min 0 $step_inputs

# DRAIN AND PRELOAD
set drain_inputs [get_ports {drain_valid preload_sel[*] preload_in[*]}]
set_input_delay {*}$outside -max $budget $drain_inputs
set_input_delay {*}$outside -min 0 $drain_inputs

# PSUM OUTPUTS
set psum_outputs [get_ports {psum_valid psum_out[*] psum_flag}]
set_output_delay {*}$outside -max $budget $psum_outputs
set_output_delay {*}$outside -min 0 $psum_outputs

# SCAN
set_input_delay {*}$outside -max $budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# scan_en is static in functional mode and has 3.0 ns inside the tile in shift mode. The flow
# gives it the whole functional period, which is still tighter than either mode.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
