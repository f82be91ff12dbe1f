# clock wires run on M5 and above, at about a third of the platform's estimated resistance
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The top's clock distribution is built here from the floorplan. The clock mux stands on the trunk
# between the stripes, and drives two equal roots beside it. The stripe root drives one branch north
# and one south, of equal length and with the same buffers at most 35 um apart, to a junction between
# each pair of stripe clock pins. The spine root drives one tap, below which the tree builder
# balances the spine's registers (CTS_ARGS -clk_nets).
source $::env(LSF_ROOT)/flow/larch_lsf/clock_repeaters.tcl
set clock_cell BUFx12_ASAP7_75t_L
set spacing 35

source $::env(LSF_ROOT)/flow/larch_lsf/clock_points.tcl
puts [format "trunk %.3f to %.3f um, stripe root at %.3f um, head root at %.3f um" [ord::dbu_to_microns $trunk_west] \
  [ord::dbu_to_microns $trunk_east] [ord::dbu_to_microns $stripe_root_y] [ord::dbu_to_microns $head_root_y]]

proc at {x y} {
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# insert_buffer appends a number to the names that it is given, and the tree builder and the post-CTS
# script find these buffers and nets by name, so they are renamed
proc named_buffer {cell loads location name} {
  set inst [[ord::get_db_block] findInst [get_full_name [insert_buffer -buffer_cell $cell -load_pins $loads \
    -location $location -buffer_name $name -net_name $name]]]
  $inst rename $name
  [[$inst findITerm Y] getNet] rename [regsub {^clkbuf} $name clknet]
}

# clock mux and its sinks
set clock_mux [get_cells -filter "ref_name =~ AO22*" *u_clock_mux*]
set root_net [get_nets -of_objects [get_pins -of_objects $clock_mux -filter "direction == output"]]
set sinks [get_pins -of_objects $root_net -filter "direction == input"]

# stripe taps, a buffer just outside each stripe's clock pin
set stripe_taps {}
set index 0
foreach stripe $stripes {
  set clock_pin [get_pins -of_objects $stripe -filter "lib_pin_name == clk"]
  lassign [[sta::sta_to_db_pin $clock_pin] getAvgXY] found pin_x pin_y
  set x [expr {$pin_x < $trunk_x ? $pin_x + 1000 : $pin_x - 3000}]
  named_buffer $clock_cell $clock_pin [at $x $pin_y] clkbuf_stripe_$index
  lappend stripe_taps [list clkbuf_stripe_$index $pin_y]
  incr index
}

# spine tap
# The spine's registers lie along the whole trunk as well as in the two heads, so they hang on one
# tap beside the clock mux, below which the tree builder balances them with buffers at most 35 um
# apart. The tree builder skips a net that a buffer of its own list drives, so the tap is BUFx12f.
set registers [get_pins -of_objects $root_net -filter "direction == input && lib_pin_name == CLK"]
named_buffer BUFx12f_ASAP7_75t_L $registers [at $trunk_x $head_root_y] clkbuf_spine
set unassigned [get_pins -of_objects $root_net -filter "direction == input"]
if {[llength $unassigned] != 5} {
  error "clock sinks left on the root net: [llength $unassigned] pins besides the five taps"
}
puts "spine tap: [llength $registers] registers"

# stripe junctions, one beside each pair of stripe clock pins
set stripe_junctions {}
foreach side {north south} {
  set inputs {}
  set junction_y 0
  foreach tap $stripe_taps {
    lassign $tap name pin_y
    if {($pin_y > $stripe_root_y) == ($side eq "north")} {
      lappend inputs [get_pins $name/A]
      set junction_y $pin_y
    }
  }
  named_buffer $clock_cell $inputs [at $trunk_x $junction_y] clkbuf_stripe_junction_$side
}

# roots beside the clock mux
named_buffer $clock_cell [get_pins clkbuf_spine/A] [at $trunk_x $head_root_y] clkbuf_spine_root
named_buffer $clock_cell [get_pins {clkbuf_stripe_junction_north/A clkbuf_stripe_junction_south/A}] \
  [at $trunk_x $stripe_root_y] clkbuf_stripe_root

# branch repeaters
set repeaters 0
foreach side {north south} {
  set junction [get_pins clkbuf_stripe_junction_$side/A]
  lassign [[sta::sta_to_db_pin $junction] getAvgXY] found x junction_y
  incr repeaters [repeat_along $junction [list [list $trunk_x $junction_y] [list $trunk_x $stripe_root_y]] \
    $spacing $clock_cell clkbuf_stripe_junction_${side}_repeater]
}
estimate_parasitics -placement
puts "clock branches built with $repeaters repeaters"
foreach pin [get_pins {clkbuf_stripe_?/A clkbuf_spine/A}] {
  puts [format "%-40s slow arrival %6.1f ps, slew %5.1f ps" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
}
