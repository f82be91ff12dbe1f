# port registers: those timed from an input or to an output
# The scan ports are left out by name, since the flow's constraints leave the scan enable free.
proc port_registers {} {
  set clock_pins {}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]]} { lappend inputs $port }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} { lappend outputs $port }
  }
  foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set register [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    if {[llength [get_pins -quiet $register/CLK]] == 1} {
      lappend clock_pins $register/CLK
    }
  }
  foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [get_full_name [get_property $path startpoint]]
    if {[llength [get_pins -quiet $start]] == 1 && [string match */CLK $start]} {
      lappend clock_pins $start
    }
  }
  return [lsort -unique $clock_pins]
}

proc arrivals {clock_pins} {
  set rows {}
  foreach name $clock_pins {
    set pin [get_pins $name]
    if {$pin eq ""} continue
    lappend rows [list $name [get_property $pin arrival_max_rise]]
  }
  return $rows
}

proc report_spread {label rows} {
  set sum 0.0
  foreach row $rows { set sum [expr {$sum + [lindex $row 1]}] }
  set mean [expr {$sum / [llength $rows]}]
  set worst 0.0
  foreach row $rows { set worst [expr {max($worst, abs([lindex $row 1] - $mean))}] }
  puts [format "%s: %d port registers, mean arrival %.1f ps, farthest %.1f ps from it" $label [llength $rows] $mean $worst]
  return $mean
}

# registers reached from each port but the clock and the scan enable through logic alone, as
# sign-off counts port registers in func and bist mode, the first and last flop of each scan chain
# among them; found on the database, since the timer's fanin search crashed in a routed session
proc is_register {instance} {
  return [expr {[$instance findITerm CLK] ne "NULL" && ![string match ICG* [[$instance getMaster] getName]]}]
}
proc port_register_pins {} {
  set port_side [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^(clk|scan_en)$} [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$forward != [$iterm isInputSignal]} continue
        set instance [$iterm getInst]
        if {[[$instance getMaster] isBlock] || [string match ICG* [[$instance getMaster] getName]]} continue
        if {[is_register $instance]} {
          dict set port_side [$instance getName] [get_pins "[$instance getName]/CLK"]
          continue
        }
        foreach other [$instance getITerms] {
          if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] in {POWER GROUND CLOCK}} continue
          if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} { lappend nets [$other getNet] }
        }
      }
    }
  }
  return [dict values $port_side]
}
