# The shift views are written without a driving cell on scan_clk and without output loads, for the
# same reason as the core clock's views: write_timing_model would count that cell's delay into every
# arc, and a load that the session has already timed into every clock-to-output arc.

# scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# the clock mux passes scan_clk; the scan enable and the BIST enable stay free, so that the views keep
# the shift arcs of the chains and the capture arcs of the other ports
set_case_analysis 1 [get_ports tst_mode]
set_case_analysis 0 [get_ports clk]

# drivers: the SoC's buffers on every input but the clocks
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports -filter "direction == input" {rst_n lk_* st_* fs_* tst_*}]
