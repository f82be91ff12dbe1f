# The timing views are written from the flow's constraints without a driving cell on clk, because
# write_timing_model would count that cell's delay into every arc of the view.
source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the fakeram views are typical only, so they take twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# drivers and loads: the spine's trunk buffers on every input but the clock
set inputs [get_ports {rst_n stripe_id[*] lv_valid lv_data[*] px_valid px_frame px_line px_swap fo_hold bist_en bist_cmd_* scan_en scan_in[*]}]
set outputs [get_ports {px_ready fo_valid fo_data[*] bist_fail[*] stat_err[*] scan_out[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs
set_load 6 $outputs

# every port is register to register across the spine trunk; scan_en is left free, so the scan paths keep their arcs
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 400 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 400 $outputs
set_output_delay {*}$outside -min 0 $outputs
