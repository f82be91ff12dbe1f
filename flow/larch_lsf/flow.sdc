source $::env(LSF_ROOT)/constraints/larch_lsf_bist.sdc

# The flow leaves the scan enable free, so that the shift paths get hold repair at the core clock.
# Its input delay is 0: the enable is static in every mode, and sign-off times its setup only in
# shift, at the 10 ns scan clock, so the 500 ps test access budget at 1 GHz would repair a path
# that no mode has.
unset_case_analysis [get_ports tst_scan_en]
set_input_delay {*}$outside -max 0 [get_ports tst_scan_en]
set_input_delay {*}$outside -min 0 [get_ports tst_scan_en]

# The clock mux stands at the middle of the die, about 220 um from the scan_clk and tst_mode pins.
# Repair leaves a net under case analysis alone, so both are freed here to have their wires buffered
# for slew. They reach only the clock mux, whose clk leg still carries core_clk.
unset_case_analysis [get_ports {tst_mode scan_clk}]

# The spine's net to the four stripes' lv_data[51] pins read 337 ps of slew after extraction, where
# repair's estimate with a margin of 30% of the 320 ps limit had seen no violation. The flow repairs
# against 240 ps.
set_max_transition 240 [current_design]

# Extraction read the link inputs' hold up to 12 ps worse than the flow's estimate at the fast
# corner (run top_route_1), since their wires from the north edge are long. The flow repairs their
# hold 12 ps beyond the budget.
set_input_delay {*}$outside -min -12 [get_ports {lk_valid lk_data[*]}]

# In shift mode, which reaches the spine's first scan flops through the clock mux's other leg, the
# routed top of run signoff_6 missed hold by 1.4 ps at the fast corner on tst_si[51]. The flow had
# repaired that path to +10.1 ps at global routing against a budget 10 ps tighter, so it lost
# 21.5 ps to sign-off, where the north head's taps arrive later than estimated. The flow repairs the
# scan inputs' hold 25 ps beyond their budget.
set_input_delay {*}$outside -min -25 [get_ports tst_si[*]]

# The fs_stall register stands at its pin, and its path is the top's tightest at the slow corner. The
# flow repairs its hold against the port's own budget, without the flow's margin.
set_input_delay {*}$outside -min 10 [get_ports fs_stall]

# In shift mode the scan clock reaches the spine's strobe input registers later than the core clock,
# and the routed top of run signoff_7 missed hold by 1.1 ps at the fast corner on st_pixel. The flow
# repairs the strobe inputs' hold 10 ps beyond their budget.
set_input_delay {*}$outside -min -10 [get_ports {st_frame st_line st_pixel}]
