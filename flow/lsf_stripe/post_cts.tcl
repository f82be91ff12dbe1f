set block [ord::get_db_block]

# whether a clock net reaches the clock port through buffers alone, and so is never gated
proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

# ungated leaf nets of the register tree, with their registers and the place of their buffer
proc ungated_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ![ungated $net]} continue
    set registers {}
    foreach sink [$net getITerms] {
      if {[[$sink getMTerm] getName] eq "CLK" && [string match {*DF*} [[[$sink getInst] getMaster] getName]]} {
        lappend registers [$sink getInst]
      }
    }
    if {[llength $registers]} { lappend leaves [list $net {*}[$inst getLocation] $registers] }
  }
  return $leaves
}
set leaves [ungated_leaves]

# macros on the register tree
# Each macro gets a buffer of its own, a copy of the nearest leaf buffer on the same parent net
# and placed at the macro's clock pin. The clock pin loads 25 fF, as much as 40 register pins, and
# on a shared leaf net it slowed that net's edge at every register and clocked the macro 100 ps
# after its pin registers.
set macro_index 0
foreach name $::macro_clock_pins {
  set macro [$block findInst $name]
  set clock_pin [$macro findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]

  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_macro_$macro_index]
  set net [odb::dbNet_create $block clknet_macro_$macro_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net

  # place the buffer in the pin channel, just outside the macro edge that holds the clock pin
  set box [$macro getBBox]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - 3000}]
  } else {
    set x [expr {[$box xMax] + 1500}]
  }
  $buffer setLocation $x [expr {$pin_y - 135}]
  $buffer setPlacementStatus PLACED
  puts "macro $name clocked by clkbuf_macro_$macro_index beside [$leaf_buffer getName]"
  incr macro_index
}

# long clock nets
# Branch nets of the built tree spanned up to 100 um with up to 16 loads, and on the routed layout
# their far loads read up to 85 ps of slew at the slow corner however large the driver was. Each
# clock net whose pins span more than 50 um is cut in two halves across its longer side, and each
# half gets a buffer at its centre, which puts one more buffer ahead of every load of that net.
set split_index 0
for {set round 0} {$round < 3} {incr round} {
  set long_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set box [$net getTermBBox]
    if {[llength $loads] >= 3 && [$box dx] + [$box dy] > 50000} {
      lappend long_nets [list $net $loads [expr {[$box dx] >= [$box dy] ? 0 : 1}]]
    }
  }
  if {[llength $long_nets] == 0} break

  foreach entry $long_nets {
    lassign $entry net loads axis
    set placed {}
    foreach iterm $loads {
      set box [[$iterm getInst] getBBox]
      lappend placed [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set placed [lsort -integer -index [expr {$axis + 1}] $placed]
    set half [expr {[llength $placed] / 2}]
    foreach group [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] {
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_split_$split_index]
      set branch [odb::dbNet_create $block clknet_split_$split_index]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $branch
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr split_index
    }
  }
}
puts "clock nets split: $split_index buffers added"
global_connect

# The port budgets count from the mean clock arrival at the registers, which exists only now,
# so the constraints are read again with the tree built.
set ::clock_tree_built 1
source $::env(LSF_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# scan inputs
# Sign-off wants a buffer between each port and its logic. A scan input whose first flop needed no
# hold buffer met the flop's pin directly in a development run, so each gets a buffer at its pin.
set scan_index 0
foreach port [get_ports scan_in*] {
  set bterm [sta::sta_to_db_port $port]
  set box [$bterm getBBox]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [[$bterm getNet] getName]] \
    -location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
    -buffer_name scan_in_buffer_$scan_index -net_name scan_in_net_$scan_index
  incr scan_index
}
estimate_parasitics -placement

# port register arrival
# The SoC clocks its registers that face the stripe's ports to the arrival of the released stripe,
# so the port registers keep it. The tree builder delays the register tree by a chain of buffers
# ahead of its root until that tree matches the latest clock gate's branch. Buffers of the chain are
# taken out, the one nearest the root first, while the port registers' mean arrival in this
# estimate lies more than half a buffer's delay above LSF_PORT_ARRIVAL_ESTIMATE ps. The gated
# branches then arrive later than the ungated registers, and the timing repair below answers for it.
source $::env(LSF_ROOT)/flow/lsf_stripe/port_registers.tcl
set port_clock_pins [port_registers]
set target $::env(LSF_PORT_ARRIVAL_ESTIMATE)
set mean [report_spread "tree built" [arrivals $port_clock_pins]]
set removed 0
while {1} {
  set root_net [[[$block findInst clkbuf_regs_0_core_clk] findITerm A] getNet]
  set delay [[$root_net getFirstOutput] getInst]
  if {![string match delaybuf* [$delay getName]]} break
  set input_net [[$delay findITerm A] getNet]
  set step [expr {[get_property [get_pins [$delay getName]/Y] arrival_max_rise] \
    - [get_property [get_pins [$delay getName]/A] arrival_max_rise]}]
  if {$mean - $target <= $step / 2} break
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $root_net
  incr removed
  estimate_parasitics -placement
  set mean [report_spread "delay buffer taken out" [arrivals $port_clock_pins]]
}
puts [format "delay buffers taken out ahead of the register tree: %d, port registers' mean arrival %.1f ps against %.1f" \
  $removed $mean $target]
set signoff_port_pins [port_register_pins]
source $::env(LSF_ROOT)/flow/lsf_stripe/port_skew.tcl
source $::env(LSF_ROOT)/flow/lsf_stripe/register_mean.tcl

# The input and output budgets count from a register whose arrival lay at the mean when the
# constraints were read, and the steps above moved that mean, so they are read once more.
source $::env(LSF_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set clock_slew_target 45.0
source $::env(LSF_ROOT)/flow/post_cts_repair.tcl
