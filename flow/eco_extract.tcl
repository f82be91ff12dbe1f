read_db $::env(RESULTS_DIR)/$::env(LSF_ECO_IN)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(LSF_ECO_SPEF)
