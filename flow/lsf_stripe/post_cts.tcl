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

# ungated leaf nets of the register tree, by the place of their buffer
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || ![ungated $net]} continue
  foreach sink [$net getITerms] {
    if {[[$sink getMTerm] getName] eq "CLK" && [string match {*DF*} [[[$sink getInst] getMaster] getName]]} {
      lappend leaves [list $net {*}[$inst getLocation]]
      break
    }
  }
}

# macros on the register tree: each clock pin joins the leaf net nearest to it
foreach name $::macro_clock_pins {
  set clock_pin [[$block findInst $name] findITerm clk]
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
  $clock_pin connect $best
  puts "macro $name clocked from [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um away"
}

# The port budgets count from the mean clock arrival at the registers, which exists only now,
# so the constraints are read again with the tree built.
set ::clock_tree_built 1
source $::env(LSF_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc report_corners {label} {
  foreach corner {slow fast} {
    puts [format "%s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $label $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
}
report_corners "tree built"
report_clock_skew -setup
report_clock_skew -hold

# The RVT delay cells, which the platform bars with every *xp* cell, serve the hold repair at the
# macro pins (50 ps of hold at every corner) with fewer cells in the pin channels.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
repair_timing_helper
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners "repaired"
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
