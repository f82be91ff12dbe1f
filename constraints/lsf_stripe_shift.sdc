source /opt/signoff/sdc.tcl

# scan clock, which the spine's clock mux puts on clk in test mode
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the fakeram views are typical only, so they take twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# shift: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# drivers and loads: the spine's trunk buffers and registers across the trunk
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports -filter "direction == input" *]
set_load 6 [all_outputs]

# the spine takes 40% of the cycle, as in function; the chains run from the north pins along the trunk
set outside [at_mean_arrival scan_clk]
set inputs [get_ports {rst_n stripe_id[*] lv_valid lv_data[*] px_valid px_frame px_line px_swap fo_hold bist_en bist_cmd_* scan_in[*]}]
set outputs [get_ports {px_ready fo_valid fo_data[*] bist_fail[*] stat_err[*] scan_out[*]}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs
