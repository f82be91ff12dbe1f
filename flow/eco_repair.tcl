source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LSF_ECO_IN) $::env(LSF_ECO_SDC)
source $::env(LSF_ROOT)/flow/eco_cells.tcl
set_propagated_clock [all_clocks]

# Only the new cells are sized freely; the start's cells stay where they are, and buffers and hold
# delays are new cells on the nets.
eco_read_cells $::env(LSF_ECO_CELLS)
remove_fillers
eco_hold_start

# timing of the placed patch
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# repair with the flow's margins
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }
for {set pass 0} {$pass < 3} {incr pass} {
  repair_design_helper
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  if {$::env(LSF_ECO_HOLD_REPAIR)} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  }
  set held [eco_take_back_widths]
  detailed_placement
  estimate_parasitics -placement
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "eco: repair pass %d took back %d wider start cells, setup %.1f ps, hold %.1f ps" \
    $pass $held [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
  if {$held == 0} break
}
check_placement
eco_report_resized
report_checks -path_delay max -group_path_count 2 -digits 1
report_checks -path_delay min -group_path_count 2 -digits 1

puts "eco: [eco_unroute_changed] more routed nets to route again"
eco_release_start
filler_placement $::env(FILL_CELLS)
check_placement
eco_write_cells $::env(LSF_ECO_CELLS_OUT)
write_db $::env(RESULTS_DIR)/$::env(LSF_ECO_OUT)
