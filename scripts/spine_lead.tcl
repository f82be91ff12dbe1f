source $::env(LSF_ROOT)/flow/larch_lsf/clock_balance.tcl
set output $::env(LSF_SPINE_CLOCK_LEAD_OUT)
set database $::env(LSF_TRIAL_ODB)
set spef ""
if {[info exists ::env(LSF_TRIAL_SPEF)]} { set spef $::env(LSF_TRIAL_SPEF) }
set cts_log $::env(LSF_TRIAL_CTS_LOG)
set shift_output $::env(LSF_PORT_TAP_SHIFT_OUT)
foreach file [concat $database $spef $cts_log] {
  if {![file readable $file] || [file size $file] == 0} { error "spine lead: missing input $file" }
}

# the routed trial at the slow corner, with the constraints that the clock tree step reads
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $database
# The timer takes extracted parasitics only through a SPEF, so an extraction is written next to the lead.
if {$spef eq ""} {
  define_process_corner -ext_model_index 0 slow
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file dirname $output]/[file rootname [file tail $database]].spef
  write_spef $spef
}
read_spef $spef
check_annotation $spef
set ::clock_tree_built 1
source $::env(LSF_FLOW_SDC)
set_propagated_clock [all_clocks]

source $::env(LSF_ROOT)/flow/mean_arrival.tcl
set latency [balance_figure LSF_STRIPE_PORT_LATENCY_FILE]
set spine_clocks [spine_port_clock_pins]
set spine_mean [mean_arrival $spine_clocks]
set stripe_mean [mean_arrival [stripe_clock_pins]]
set routed [expr {$spine_mean - $stripe_mean - $latency}]
puts [format "routed: spine port registers (%d) at %.1f ps, stripe clock pins at %.1f ps, stripe port registers at %.1f ps" \
  [llength $spine_clocks] $spine_mean $stripe_mean [expr {$stripe_mean + $latency}]]
puts [format "routed: spine port registers %.1f ps from the stripes' port registers" $routed]

# the trial's estimate at clock tree synthesis, as flow/larch_lsf/post_cts.tcl printed it
set file [open $cts_log]
set text [read $file]
close $file
set figures [regexp -all -inline -line {^clock balance: stripe port latency (\S+) ps, spine lead (\S+) ps$} $text]
set results [regexp -all -inline -line \
  {^\d+ balance buffers ahead of \S+: spine port registers \((\d+)\) (\S+) ps from their place, were \S+ ps$} $text]
if {[llength $figures] != 3 || [llength $results] != 3} {
  error "spine lead: $cts_log does not hold exactly one balance of this flow"
}
lassign $figures -> estimate_latency estimate_lead
lassign $results -> estimate_count estimate_offset

# The lead counts what routing moved the spine's port registers against the stripes' from the
# estimate, which had them the trial's lead ahead of the stripes' and then its remainder off.
if {$estimate_count != [llength $spine_clocks]} {
  error "spine lead: the estimate counted $estimate_count spine port registers, the routed trial [llength $spine_clocks]"
}
if {abs($estimate_latency - $latency) > 0.05} {
  error "spine lead: the trial was balanced on a stripe port latency of $estimate_latency ps, the stripe's views now give $latency ps"
}
set lead [expr {$estimate_lead + $routed - $estimate_offset}]
puts [format "estimate: spine port registers %.1f ps from the stripes' port registers, with a lead of %.1f ps" \
  [expr {$estimate_offset - $estimate_lead}] $estimate_lead]
puts [format "spine lead %.1f ps" $lead]

set file [open $output w]
puts $file "# written by scripts/spine_lead.tcl from $database and $cts_log: ps by which the spine's port registers lead the stripes' in the estimate at clock tree synthesis"
puts $file [format %.1f $lead]
close $file

# port register taps
# Each tap that holds port registers of the top gets the shift from the mean arrival of all its
# registers in the estimate, as the trial's clock tree step printed it, to the routed arrival of its
# port registers midway between early and late, the clock report's measure.
set estimates [dict create]
foreach {line tap count arrival} [regexp -all -inline -line {^(clkbuf_tap_\S+)\s+(\d+) registers, mean arrival (\S+) ps} $text] {
  dict set estimates $tap $arrival
}
if {![dict size $estimates]} { error "spine lead: $cts_log holds no tap arrival" }

proc tap_of {pin} {
  for {set step 0} {$step < 16} {incr step} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    if {[string match clkbuf_tap_* [get_full_name $cell]] && ![string match clkbuf_tap_delay* [get_full_name $cell]]} {
      return [get_full_name $cell]
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $pin] != 1} break
  }
  error "spine lead: no tap above [get_full_name $pin]"
}

set port_taps [dict create]
foreach pin [top_port_clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || $late <= 0.0 || $late > 1e6} {
    error "spine lead: no clock arrival at [get_full_name $pin]"
  }
  dict lappend port_taps [tap_of $pin] [expr {($early + $late) / 2}]
}
set file [open $shift_output w]
puts $file "# written by scripts/spine_lead.tcl from $database and $cts_log: by tap, ps from the mean arrival of its registers in the estimate at clock tree synthesis to its port registers' routed arrival midway between early and late, slow corner"
set sum 0.0
set count 0
foreach tap [lsort [dict keys $port_taps]] {
  if {![dict exists $estimates $tap]} { error "spine lead: $cts_log gives no estimate for $tap" }
  set times [dict get $port_taps $tap]
  set routed [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set shift [expr {$routed - [dict get $estimates $tap]}]
  puts [format "routed: %-32s %3d port registers at %.1f ps, estimate %.1f ps, shift %+.1f ps" $tap [llength $times] \
    $routed [dict get $estimates $tap] $shift]
  puts $file [format "%s %.1f" $tap $shift]
  set sum [expr {$sum + [tcl::mathop::+ {*}$times]}]
  incr count [llength $times]
}
close $file
puts [format "routed: top port registers (%d) at %.1f ps midway at the slow corner" $count [expr {$sum / $count}]]
