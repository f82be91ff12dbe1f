source $::env(LSF_ROOT)/constraints/lsf_stripe_bist.sdc

# the flow leaves the scan enable free, so that the shift paths get hold repair at the core clock
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 400 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# In run stripe_gates_6 the routed stripe kept 1.75 ps of hold at SS from scan_in[0] to its first
# flop, about 13 ps less than the flow had repaired it to. The flow repairs the scan inputs' hold
# 15 ps beyond their budget.
set_input_delay {*}$outside -min -15 [get_ports scan_in*]
