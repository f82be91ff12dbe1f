# clock wires run on M5 and above, at about a third of the platform's estimated resistance
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The top's clock distribution is built here from the floorplan. The clock mux stands on the trunk
# between the stripes, and drives two equal roots beside it. The stripe root drives one branch north
# and one south, of equal length and with the same buffers at most 35 um apart, to a junction between
# each pair of stripe clock pins. The spine root drives the spine's taps.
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

# spine taps
# The spine's registers lie along the whole trunk as well as in the two heads. The trunk carries a
# chain of buffers north and south of the clock mux, at most 40 um apart, and each buffer of the
# chain also drives a tap for the trunk's registers nearest to it. The chain's last buffer in each
# head drives four taps, one for each quarter of the head. The tree builder balances the registers
# below each tap (CTS_ARGS -clk_nets), and POST_CTS_TCL balances the taps against each other. The
# tree builder skips a net that a buffer of its own list drives, so the taps are BUFx12f.
set tap_cell BUFx12f_ASAP7_75t_L
set node_spacing [ord::microns_to_dbu 40]
set nodes(north) [expr {int(ceil(($north_head_y - $head_root_y) / double($node_spacing)))}]
set nodes(south) [expr {int(ceil(($head_root_y - $south_head_y) / double($node_spacing)))}]
set node_step(north) [expr {($north_head_y - $head_root_y) / double($nodes(north))}]
set node_step(south) [expr {($head_root_y - $south_head_y) / double($nodes(south))}]
proc node_y {root step side index} {
  return [expr {int($side eq "north" ? $root + $index * $step : $root - $index * $step)}]
}

# registers by tap
array unset tap_loads
foreach pin [get_pins -of_objects $root_net -filter "direction == input && lib_pin_name == CLK"] {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {$y > $north_edge || $y < $south_edge} {
    set side [expr {$y > $north_edge ? "north" : "south"}]
    set quarter_index [expr {min(3, max(0, int(($x - [$core xMin]) / $quarter)))}]
    lappend tap_loads(head_${side}_$quarter_index) $pin
  } else {
    set side [expr {$y > $head_root_y ? "north" : "south"}]
    set index [expr {int(round(abs($y - $head_root_y) / $node_step($side)))}]
    set index [expr {min($index, $nodes($side))}]
    lappend tap_loads([expr {$index == 0 ? "trunk_0" : "trunk_${side}_$index"}]) $pin
  }
}

# taps
set ::tap_registers [dict create]
set tap_nets {}
foreach name [lsort [array names tap_loads]] {
  if {[regexp {^head_(north|south)_(\d)$} $name all side quarter_index]} {
    set x [expr {[$core xMin] + int(($quarter_index + 0.5) * $quarter)}]
    set y [expr {$side eq "north" ? $north_head_y : $south_head_y}]
  } elseif {[regexp {^trunk_(north|south)_(\d+)$} $name all side index]} {
    set x $trunk_x
    set y [node_y $head_root_y $node_step($side) $side $index]
  } else {
    set x $trunk_x
    set y $head_root_y
  }
  named_buffer $tap_cell $tap_loads($name) [at $x $y] clkbuf_tap_$name
  dict set ::tap_registers clkbuf_tap_$name [lmap pin $tap_loads($name) {get_full_name $pin}]
  lappend tap_nets clknet_tap_$name
}
set unassigned [get_pins -of_objects $root_net -filter "direction == input && lib_pin_name == CLK"]
if {[llength $unassigned]} {
  error "clock sinks left on the root net: [llength $unassigned] register pins"
}
puts "spine taps: [llength $tap_nets], [llength [get_pins -of_objects [get_nets clknet_tap_*] -filter "lib_pin_name == CLK"]] registers"
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tap_nets}"

# trunk chains, from the head junctions back to the clock mux
foreach side {north south} head_y [list $north_head_y $south_head_y] {
  set head_taps [get_pins -quiet [lmap index {0 1 2 3} {string cat clkbuf_tap_head_${side}_$index/A}]]
  set last [get_pins -quiet clkbuf_tap_trunk_${side}_$nodes($side)/A]
  named_buffer $clock_cell [concat $head_taps $last] [at $trunk_x $head_y] clkbuf_spine_${side}_$nodes($side)
  foreach tap $head_taps {
    lassign [[sta::sta_to_db_pin $tap] getAvgXY] found tap_x tap_y
    repeat_along $tap [list [list $tap_x $head_y] [list $trunk_x $head_y]] 40 $clock_cell \
      [get_full_name [get_cells -of_objects $tap]]_repeater
  }
  for {set index [expr {$nodes($side) - 1}]} {$index >= 1} {incr index -1} {
    set loads [concat [get_pins clkbuf_spine_${side}_[expr {$index + 1}]/A] \
      [get_pins -quiet clkbuf_tap_trunk_${side}_$index/A]]
    named_buffer $clock_cell $loads [at $trunk_x [node_y $head_root_y $node_step($side) $side $index]] clkbuf_spine_${side}_$index
  }
}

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
named_buffer $clock_cell [concat [get_pins {clkbuf_spine_north_1/A clkbuf_spine_south_1/A}] \
  [get_pins -quiet clkbuf_tap_trunk_0/A]] [at $trunk_x $head_root_y] clkbuf_spine_root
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
foreach pin [get_pins {clkbuf_stripe_?/A clkbuf_tap_*/A}] {
  puts [format "%-40s slow arrival %6.1f ps, slew %5.1f ps" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
}
