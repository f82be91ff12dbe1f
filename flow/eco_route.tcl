source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LSF_ECO_IN) $::env(LSF_ECO_SDC)
source $::env(LSF_ROOT)/flow/eco_cells.tcl
set_propagated_clock [all_clocks]
eco_read_cells $::env(LSF_ECO_CELLS)

# Global routing takes the nets without wires only; those of the start that kept theirs stay.
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt -verbose

# Setup is repaired again on global route parasitics. Hold is left to the repair stage: the estimate
# here sees the start's routed nets without their wires, and its hold misses on them are not real.
remove_fillers
eco_hold_start
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
puts "eco: took back [eco_take_back_widths] wider start cells"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_repaired.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
eco_report_resized
puts "eco: [eco_unroute_changed] more routed nets to route again"
eco_release_start
filler_placement $::env(FILL_CELLS)
check_placement

# detailed routing of the nets without wires
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
eco_write_cells $::env(LSF_ECO_CELLS_OUT)
write_db $::env(RESULTS_DIR)/$::env(LSF_ECO_OUT)
