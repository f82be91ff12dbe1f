# The port registers' clock arrivals must lie within 50 ps of their mean at the slow corner. The
# leaf buffers of registers that arrive more than 20 ps from the mean of this session's port
# registers are swapped to a slower or faster Vt of the same size. Sign-off counts more registers
# as port registers and reads a wider spread, so the margin is kept small. The flavors share one
# layout, so no wire moves and routing stays as it is.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_1_fill.odb

# Extraction changes the wires that it reads, so the parasitics come from a session of their own.
read_spef $::env(RESULTS_DIR)/6_1_eco.spef

set ::clock_tree_built 1
source $::env(LSF_ROOT)/constraints/lsf_stripe_func.sdc
set_propagated_clock [all_clocks]
report_wns

source $::env(LSF_ROOT)/flow/lsf_stripe/port_registers.tcl

set clock_pins [port_registers]
set rows [arrivals $clock_pins]
set mean [report_spread "before" $rows]
foreach row [lsort -real -index 1 $rows] { puts [format "  %7.1f %s" [lindex $row 1] [lindex $row 0]] }

# each leaf buffer once, to the flavor that moves its registers toward the mean
set swapped {}
foreach row $rows {
  lassign $row name arrival
  if {abs($arrival - $mean) <= 20.0} continue
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"]]
  set master [get_property $driver ref_name]
  if {[lsearch $swapped [get_full_name $driver]] >= 0 || ![regexp {^(BUF\w+_ASAP7_75t_)L$} $master whole stem]} continue
  set flavor [expr {$arrival < $mean ? "R" : "SL"}]
  replace_cell $driver $stem$flavor
  lappend swapped [get_full_name $driver]
  puts "leaf [get_full_name $driver] $master -> $stem$flavor for $name at [format %.1f $arrival] ps"
}

report_spread "after" [arrivals $clock_pins]
if {[llength $swapped] > 0} {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
puts "leaf buffers swapped: [llength $swapped]"
