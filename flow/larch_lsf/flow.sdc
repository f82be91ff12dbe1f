source $::env(LSF_ROOT)/constraints/larch_lsf_bist.sdc

# the flow leaves the scan enable free, so that the shift paths get hold repair at the core clock
unset_case_analysis [get_ports tst_scan_en]
set_input_delay {*}$outside -max 500 [get_ports tst_scan_en]
set_input_delay {*}$outside -min 0 [get_ports tst_scan_en]
