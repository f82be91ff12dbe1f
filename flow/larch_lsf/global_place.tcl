source $::env(LSF_ROOT)/flow/scan_stitch.tcl

# port registers, held at their pins through global placement, are legalized with the rest
set block [ord::get_db_block]
foreach name $::port_registers {
  [$block findInst $name] setPlacementStatus PLACED
}

# clock mux
# The clock mux stands on the trunk between the stripes' clock roots, from which the top's clock
# branches start (PRE_CTS_TCL).
source $::env(LSF_ROOT)/flow/larch_lsf/clock_points.tcl
set clock_mux [$block findInst [get_full_name [get_cells -filter "ref_name =~ AO22*" *u_clock_mux*]]]
$clock_mux setLocation [expr {$trunk_x - [[$clock_mux getMaster] getWidth] / 2}] $clock_mux_y
$clock_mux setPlacementStatus PLACED

# clock inputs to the clock mux
# The clock mux stands near the middle of the die, about 220 um below the clk and scan_clk pins, and
# the tree builder leaves a net with one sink alone. Their wires read up to 381 ps of slew at the
# mux after routing, so each gets a BUFx12 at its pin and then one every 40 um or less. Buffers
# already on the way are moved to the pin.
source $::env(LSF_ROOT)/flow/larch_lsf/clock_repeaters.tcl
estimate_parasitics -placement
foreach port_name {clk scan_clk} {
  set bterm [$block findBTerm $port_name]
  set box [$bterm getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 1000), [$core yMax] - 1000)}]
  set net [$bterm getNet]
  set sink ""
  while {$sink eq ""} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      $inst setLocation $port_x $port_y
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
      }
    } else {
      set sink [lindex $loads 0]
    }
  }
  if {$sink eq ""} {
    error "no single sink found behind $port_name"
  }
  set sink_pin [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
  set count [repeat_to_pin $sink_pin $port_x $port_y 40 BUFx12_ASAP7_75t_L ${port_name}_repeater 1]
  global_connect
  set_dont_touch [get_cells ${port_name}_repeater*]
  puts "$port_name: $count repeaters to [get_full_name $sink_pin]"
}
