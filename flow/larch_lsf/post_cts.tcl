# The port budgets count from the mean clock arrival at the registers, which exists only now,
# so the constraints are read again with the tree built.
set ::clock_tree_built 1
source $::env(LSF_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# stripes' scan outputs
# The stripes' scan outputs run to the north edge, and repair put the first buffer of the longest
# of them 150 um from the stripe, where its slew read 348 ps after extraction against 320. Each
# gets a buffer beside its pin, which repair then sizes.
set output_index 0
foreach stripe [get_cells -filter "ref_name == lsf_stripe" *] {
  foreach pin [get_pins -of_objects $stripe -filter "direction == output && lib_pin_name =~ scan_out*"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects $pin] \
      -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
      -buffer_name scan_out_buffer_$output_index -net_name scan_out_net_$output_index
    incr output_index
  }
}
estimate_parasitics -placement

# spine tap balance
# Each tap's registers are balanced by the tree builder, but the taps lie at different depths of the
# trunk chains. Buffers ahead of each tap delay it until the mean arrival of its registers at the
# slow corner is within 12 ps, about half a buffer, of the latest tap's before the delays.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc insert_delay_ahead {cell buffer_name net_name} {
  lassign [[[ord::get_db_block] findInst $cell] getLocation] x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $cell/A] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $buffer_name -net_name $net_name
}

set tap_pins [dict create]
dict for {tap names} $::tap_registers {
  dict set tap_pins $tap [get_pins $names]
}
set latest [tcl::mathfunc::max {*}[lmap pins [dict values $tap_pins] {mean_arrival $pins}]]
set inserted 0
for {set round 0} {$round < 24} {incr round} {
  set changed 0
  dict for {tap pins} $tap_pins {
    if {$latest - [mean_arrival $pins] <= 12.0} continue
    insert_delay_ahead $tap clkbuf_tap_delay clknet_tap_delay
    incr changed
  }
  if {$changed == 0} break
  incr inserted $changed
  estimate_parasitics -placement
}
dict for {tap pins} $tap_pins {
  puts [format "%-32s %4d registers, mean arrival %.1f ps" $tap [llength $pins] [mean_arrival $pins]]
}
puts "tap delay buffers: $inserted in $round rounds"

# spine and stripe balance
# The stripes' port registers are clocked the stripe's port register latency after the stripe's clock
# pin at the slow corner, as scripts/stripe_port_latency.tcl measures it on the stripe's views. The
# spine's port registers are those that exchange data with the stripes, as in the clock report.
# Buffers ahead of the earlier of the two roots delay its side alike, until the mean arrival of the
# spine's port registers is within half a buffer of the spine's lead ahead of the stripes'. The lead
# is what routing moved the spine's port registers against the stripes' in a trial of the top
# (scripts/spine_lead.tcl), so that the two come out level after routing.
source $::env(LSF_ROOT)/flow/larch_lsf/clock_balance.tcl
set ::stripe_port_latency [balance_figure LSF_STRIPE_PORT_LATENCY_FILE]
set ::spine_clock_lead [balance_figure LSF_SPINE_CLOCK_LEAD_FILE]
puts [format "clock balance: stripe port latency %.1f ps, spine lead %.1f ps" $::stripe_port_latency $::spine_clock_lead]
set spine_port_clocks [spine_port_clock_pins]
set stripe_clocks [stripe_clock_pins]
proc balance {spine_port_clocks stripe_clocks} {
  return [expr {[mean_arrival $spine_port_clocks] - [mean_arrival $stripe_clocks] - $::stripe_port_latency \
    + $::spine_clock_lead}]
}
set start [balance $spine_port_clocks $stripe_clocks]
set root [expr {$start < 0 ? "clkbuf_spine_root" : "clkbuf_stripe_root"}]
set offset $start
set step_delay 0.0
set step 0
while {$step < 16 && abs($offset) > $step_delay / 2 && ($step == 0 || $offset * $start > 0)} {
  insert_delay_ahead $root clkbuf_balance_$step clknet_balance_$step
  estimate_parasitics -placement
  set next [balance $spine_port_clocks $stripe_clocks]
  set step_delay [expr {abs($next - $offset)}]
  set offset $next
  incr step
}
puts [format "%d balance buffers ahead of %s: spine port registers (%d) %.1f ps from their place, were %.1f ps" \
  $step $root [llength $spine_port_clocks] $offset $start]

# The routed tree of run top_route_3 read 87 ps where the estimate had been kept under 50 ps, so
# the top's buffers are sized against 40 ps.
set clock_slew_target 40.0
source $::env(LSF_ROOT)/flow/post_cts_repair.tcl

# stall path
report_checks -from [get_ports fs_stall] -path_delay min_max
