# One corner a session: with several corners loaded, every view would get the slow clock-to-output.
set corner $::env(LSF_VIEW_CORNER)
set views $::env(LSF_VIEWS)
file mkdir $views

foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
source $::env(LSF_ROOT)/flow/lsf_stripe/views.sdc
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -format end

write_timing_model -library_name lsf_stripe_$corner $views/lsf_stripe_$corner.lib

# the abstract, netlist constraints and the hand-off SDC come from the typical session
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/lsf_stripe.lef
  write_sdc -no_timestamp $views/lsf_stripe.sdc
}
