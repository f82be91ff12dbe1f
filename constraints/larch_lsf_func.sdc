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

# function: the clock mux passes clk
set_case_analysis 0 [get_ports tst_mode]
# function: scan_clk carries no clock outside shift and reaches only the clock mux's unselected leg
set_case_analysis 0 [get_ports scan_clk]
# function: scan shift off
set_case_analysis 0 [get_ports tst_scan_en]

# function: the BIST enable register holds its reset value, so the spine's path into each stripe's bist_en is not timed
# The register is a flop with an inverted output only, whose QN carries the complement of bist_en.
set bist_enable [get_cells {u_spine.u_bist_controller.bist_en$_*}]
if {[llength $bist_enable] != 1} {
  error "function: expected one BIST enable register, found [llength $bist_enable]"
}
set_case_analysis 1 [get_pins -of_objects $bist_enable -filter "lib_pin_name == QN"]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports -filter "direction == input" *]
set_load 6 [all_outputs]

# reset: rst_n is asynchronous and meets the spine's reset synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# reset: the synchronizer's first stage has no hold requirement against an asynchronous input
set_false_path -hold -from [get_ports rst_n]

# level link
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 450 [get_ports {lk_valid lk_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {lk_valid lk_data[*]}]
set_output_delay {*}$outside -max 450 [get_ports {lk_ready lk_rsp_valid lk_rsp_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {lk_ready lk_rsp_valid lk_rsp_data[*]}]

# stripe timing
set_input_delay {*}$outside -max 400 [get_ports {st_frame st_line st_pixel}]
set_input_delay {*}$outside -min 0 [get_ports {st_frame st_line st_pixel}]
set_output_delay {*}$outside -max 400 [get_ports st_ready]
set_output_delay {*}$outside -min 0 [get_ports st_ready]

# field streams
set_input_delay {*}$outside -max 650 [get_ports fs_stall]
set_input_delay {*}$outside -min 0 [get_ports fs_stall]
set_output_delay {*}$outside -max 650 [get_ports {fs_valid[*] fs_data0[*] fs_data1[*] fs_data2[*] fs_data3[*]}]
set_output_delay {*}$outside -min 0 [get_ports {fs_valid[*] fs_data0[*] fs_data1[*] fs_data2[*] fs_data3[*]}]

# test access: the chains reach the scan inputs of their flops in every mode
# The scan data ports are held still by the tester outside shift mode, so they get a nominal
# external delay of 100 ps here, since a port timed against the mean clock arrival needs one above
# zero. The 500 ps test access budget of the specification applies in shift mode.
set_input_delay {*}$outside -max 100 [get_ports tst_si[*]]
set_input_delay {*}$outside -min 0 [get_ports tst_si[*]]
set_output_delay {*}$outside -max 100 [get_ports tst_so[*]]
set_output_delay {*}$outside -min 0 [get_ports tst_so[*]]
