set views $::env(LSF_STRIPE_VIEWS)
set output $::env(LSF_STRIPE_PORT_LATENCY_FILE)
set netlist $views/lsf_stripe.v
set spef $views/lsf_stripe_slow.spef
set sdc $views/lsf_stripe_func.sdc
foreach file [list $netlist $spef $sdc] {
  if {![file readable $file] || [file size $file] == 0} { error "missing view $file" }
}

# the kit's slow libraries in the three flavours, and the fakeram views, which are typical only
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
               SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
  foreach vt {LVT RVT SLVT} {
    read_liberty $library_dir/asap7sc7p5t_[format $group $vt SS]
  }
}
read_liberty $library_dir/fakeram_256x128.lib
read_liberty $library_dir/fakeram_256x64.lib

read_verilog $netlist
link_design lsf_stripe
read_spef $spef
source $::env(LSF_ROOT)/flow/larch_lsf/clock_balance.tcl
check_annotation $spef

# The top drives clk from a tap buffer of its own beside the pin, so the driving cell that the hand-off
# constraints put on every input is kept off clk. The latency then counts from an ideal edge at the
# pin, as in the stripe's timing views; with the cell it would carry about 26 ps of the cell's delay.
rename set_driving_cell set_driving_cell_of_constraints
proc set_driving_cell {args} {
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ne "clk"} { lappend ports $port }
  }
  set_driving_cell_of_constraints {*}[lrange $args 0 end-1] $ports
}
source $sdc
rename set_driving_cell {}
rename set_driving_cell_of_constraints set_driving_cell
set_propagated_clock [all_clocks]

# port registers
# As the clock report finds them at the top: the registers behind each input and ahead of each output
# through any logic, but for the clock and scan ports. The top ties stripe_id, so no register of the
# stripe captures from it there.
set registers {}
foreach port [get_ports *] {
  if {[regexp {^(clk|scan_en|scan_in|scan_out|stripe_id)} [get_full_name $port]]} continue
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -flat -endpoints_only]
  } else {
    set ends [get_fanin -to $port -flat -startpoints_only]
  }
  foreach end $ends {
    set instance [get_cells -quiet -of_objects $end]
    if {$instance eq ""} continue
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
      if {[get_property $pin is_register_clock] && [sta::is_clock $pin]} {
        dict set registers [get_full_name $pin] $pin
      }
    }
  }
}
if {![dict size $registers]} { error "no port register found" }

# mean arrival at the slow corner, with the constraints' late derate
set sum 0.0
dict for {name pin} $registers {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival <= 0.0 || $arrival > 1e6} {
    error "no clock arrival at $name"
  }
  set sum [expr {$sum + $arrival}]
}
set latency [expr {$sum / [dict size $registers]}]
puts [format "stripe port registers: %d, mean clock arrival %.1f ps from clk at the slow corner" [dict size $registers] $latency]

set file [open $output w]
puts $file "# written by scripts/stripe_port_latency.tcl from $views: mean clock arrival in ps at the [dict size $registers] port registers of lsf_stripe from an ideal edge at clk, slow corner, func constraints"
puts $file [format %.1f $latency]
close $file
