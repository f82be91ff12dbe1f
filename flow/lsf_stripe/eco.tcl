# The port registers' clock arrivals must lie within 50 ps of the mean arrival of all registers at
# the slow corner. The leaf buffer of a port register that arrives more than 20 ps from that mean
# is swapped one Vt flavor toward it, at the same size. The flavors share one layout, so no wire
# moves and routing stays as it is.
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
source $::env(LSF_ROOT)/flow/mean_arrival.tcl

set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {![string match fakeram_* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend register_clock_pins $pin }
}
set register_mean [mean_arrival $register_clock_pins]
set clock_pins [lmap pin [port_register_pins] {get_full_name $pin}]
set rows [arrivals $clock_pins]
puts [format "registers %d, mean arrival %.1f ps" [llength $register_clock_pins] $register_mean]
report_spread "before" $rows
foreach row [lsort -real -index 1 $rows] { puts [format "  %7.1f %s" [lindex $row 1] [lindex $row 0]] }

# each leaf buffer once, one flavor toward the registers' mean
set swapped {}
foreach row $rows {
  lassign $row name arrival
  if {abs($arrival - $register_mean) <= 20.0} continue
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"]]
  set master [get_property $driver ref_name]
  if {[lsearch $swapped [get_full_name $driver]] >= 0 || ![regexp {^(BUF\w+_ASAP7_75t_)(L|R|SL)$} $master whole stem flavor]} continue
  set next [dict get {early {SL L L R R R} late {SL SL L SL R L}} [expr {$arrival < $register_mean ? "early" : "late"}]]
  set to [dict get [dict create {*}$next] $flavor]
  if {$to eq $flavor} continue
  replace_cell $driver $stem$to
  lappend swapped [get_full_name $driver]
  puts "leaf [get_full_name $driver] $master -> $stem$to for $name at [format %.1f $arrival] ps"
}

set rows [arrivals $clock_pins]
set worst 0.0
foreach row $rows { set worst [expr {max($worst, abs([lindex $row 1] - $register_mean))}] }
puts [format "after: port registers farthest %.1f ps from the registers' mean %.1f ps" $worst [mean_arrival $register_clock_pins]]
if {[llength $swapped] > 0} {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
puts "leaf buffers swapped: [llength $swapped]"
