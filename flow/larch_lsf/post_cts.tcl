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
source $::env(LSF_ROOT)/flow/mean_arrival.tcl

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

# The top's port registers, behind lk_*, st_* and fs_*, keep the clock arrival of release 1.2, to
# which the SoC has balanced its own registers. Their routed arrival, midway between early and late,
# lay 63 to 118 ps below this estimate, by tap (the routed trial of run signoff_6), so the north
# taps came out 40 ps later than the south ones and the port registers 14 ps after release 1.2's.
# Each tap of which port registers are at least a tenth therefore takes the shift that the routed
# trial of the top measured for it (scripts/spine_lead.tcl), and gets no further delay buffer once
# its corrected arrival is within 12 ps of release 1.2's. A tap that is later even without delay
# buffers stays so. The mean of all the spine's registers, from which the top's port budgets count,
# is held to release 1.2 as well, so taps with fewer port registers keep their place. Held too, the
# three trunk taps with 12 port registers among 347 brought that mean another 7.5 ps earlier at
# global routing (development run top_balance).
source $::env(LSF_ROOT)/flow/larch_lsf/clock_balance.tcl
set port_tap_shift [port_tap_shifts LSF_PORT_TAP_SHIFT_FILE]
set released_port_arrival [released_arrival LSF_PORT_ARRIVAL_REFERENCE top slow]
set top_port_clocks [top_port_clock_pins]
set port_tap_pins [dict create]
foreach pin $top_port_clocks {
  set name [get_full_name $pin]
  dict for {tap names} $::tap_registers {
    if {$name in $names} { dict lappend port_tap_pins $tap $pin }
  }
}
set held_taps {}
dict for {tap pins} $port_tap_pins {
  if {10 * [llength $pins] >= [llength [dict get $::tap_registers $tap]]} { lappend held_taps $tap }
}
if {[dict size $port_tap_shift]} {
  foreach tap [dict keys $port_tap_pins] {
    if {![dict exists $port_tap_shift $tap]} { error "clock balance: the routed trial gives no shift for $tap" }
  }
}
puts [format "top port registers: %d on %d taps, %d of them held to release 1.2's %.1f ps%s" [llength $top_port_clocks] \
  [dict size $port_tap_pins] [llength $held_taps] $released_port_arrival \
  [expr {[dict size $port_tap_shift] ? "" : ", not in this run"}]]

set latest [tcl::mathfunc::max {*}[lmap pins [dict values $tap_pins] {mean_arrival $pins}]]
set inserted 0
set held {}
for {set round 0} {$round < 24} {incr round} {
  set changed 0
  dict for {tap pins} $tap_pins {
    if {$latest - [mean_arrival $pins] <= 12.0} continue
    if {$tap in $held_taps && [dict exists $port_tap_shift $tap]
        && [mean_arrival $pins] + [dict get $port_tap_shift $tap] >= $released_port_arrival - 12.0} {
      if {$tap ni $held} { lappend held $tap }
      continue
    }
    insert_delay_ahead $tap clkbuf_tap_delay clknet_tap_delay
    incr changed
  }
  if {$changed == 0} break
  incr inserted $changed
  estimate_parasitics -placement
}
dict for {tap pins} $tap_pins {
  set line [format "%-32s %4d registers, mean arrival %.1f ps" $tap [llength $pins] [mean_arrival $pins]]
  if {[dict exists $port_tap_pins $tap]} {
    set ports [dict get $port_tap_pins $tap]
    append line [format ", %d port registers at %.1f ps" [llength $ports] [mean_arrival $ports]]
    if {[dict exists $port_tap_shift $tap]} {
      append line [format ", %.1f ps routed" [expr {[mean_arrival $pins] + [dict get $port_tap_shift $tap]}]]
    }
  }
  puts $line
}
puts "tap delay buffers: $inserted in $round rounds, [llength $held] taps stopped at release 1.2's port register arrival"
puts [format "top port registers: mean arrival %.1f ps" [mean_arrival $top_port_clocks]]

# spine and stripe balance
# The stripes' port registers are clocked the stripe's port register latency after the stripe's clock
# pin at the slow corner, as scripts/stripe_port_latency.tcl measures it on the stripe's views. The
# spine's port registers are those that exchange data with the stripes, as in the clock report.
# Buffers ahead of the earlier of the two roots delay its side alike, until the mean arrival of the
# spine's port registers is within half a buffer of the spine's lead ahead of the stripes'. The lead
# is what routing moved the spine's port registers against the stripes' in a trial of the top
# (scripts/spine_lead.tcl), so that the two come out level after routing.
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
# A buffer ahead of either root moved its side 20.6 ps in the estimate (runs signoff_6 and
# top_balance), so the first goes in only where the offset exceeds half of that.
set step_delay 20.6
set step 0
while {$step < 16 && abs($offset) > $step_delay / 2 && $offset * $start > 0} {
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
