set check "CLOCK REPORT"
source $::env(LSF_ROOT)/scripts/flat_design.tcl

# the tree's slew limit at every corner, and the largest difference of mean arrival between the spine's
# and the stripes' port registers at the slow corner, in ps
set slew_limit 60.0
set port_offset_limit 50.0

# every pin of the clock networks: buffers, inverters, clock gates, the clock mux and the clock pins
set kinds {buffer gate mux register macro other}
foreach kind $kinds {
  set count($kind) 0
  set worst($kind) 0.0
  set worst_pin($kind) ""
}
set over {}
set sinks {}
set file [open $reports/${::level}_${::mode}_${::corner}_clock_slew.txt w]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} continue
  set instance [get_cells -of_objects $pin]
  set master [get_property $instance ref_name]
  set input [expr {[get_property $pin direction] eq "input"}]
  if {[string match fakeram_* $master]} {
    set kind macro
  } elseif {[string match ICG* $master]} {
    set kind gate
  } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
    set kind buffer
  } elseif {$input && [get_property $pin is_register_clock]} {
    set kind register
  } elseif {[regexp {^(AO|OA|MUX)} $master]} {
    set kind mux
  } else {
    set kind other
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    fail "no slew at clock pin [get_full_name $pin]"
    continue
  }
  puts $file [format "%-8s %7.1f %s (%s)" $kind $slew [get_full_name $pin] $master]
  incr count($kind)
  if {$slew > $worst($kind)} {
    set worst($kind) $slew
    set worst_pin($kind) [get_full_name $pin]
  }
  if {$slew > $slew_limit} { lappend over [list $slew [get_full_name $pin]] }
  if {$input && $kind in {register macro}} { lappend sinks [list $pin $kind] }
}
close $file

puts "clock slew, $::corner corner, $::mode mode (limit $slew_limit ps):"
foreach kind $kinds {
  if {$count($kind)} {
    puts [format "  %-8s %6d pins, worst %5.1f ps at %s" $kind $count($kind) $worst($kind) $worst_pin($kind)]
  }
}
if {![llength $sinks]} { fail "no register or macro clock pin found in the clock network" }
if {[llength $over]} {
  set over [lsort -real -decreasing -index 0 $over]
  fail [format "%d clock pins over %.0f ps of slew, worst %.1f ps at %s" [llength $over] $slew_limit {*}[lindex $over 0]]
}

# arrival of the rising edge at the sinks, with the late derate, by clock
proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}
proc spread {label pins} {
  set times {}
  foreach pin $pins {
    set time [arrival $pin]
    if {![string is double -strict $time] || abs($time) > 1e6} {
      fail "no clock arrival at [get_full_name $pin]"
      continue
    }
    lappend times $time
  }
  if {![llength $times]} { return "" }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "  %-28s %6d pins, min %6.1f mean %6.1f max %6.1f ps, skew %5.1f ps" $label [llength $times] $low $mean $high [expr {$high - $low}]]
  return $mean
}
puts "clock arrival (insertion delay), $::corner corner, $::mode mode:"
set register_pins {}
set macro_pins {}
foreach sink $sinks {
  lassign $sink pin kind
  lappend ${kind}_pins $pin
}
spread registers $register_pins
spread macros $macro_pins
spread "registers and macros" [concat $register_pins $macro_pins]

# at the top, the spine's registers that exchange data with the stripes against the stripes' own port
# registers; scan ports, the clock and the scan enable carry no functional data
proc clock_pins_of {pins} {
  set found {}
  foreach pin $pins {
    set instance [get_cells -of_objects $pin]
    foreach candidate [get_pins -of_objects $instance -filter "direction == input"] {
      if {[get_property $candidate is_register_clock] && [sta::is_clock $candidate]} {
        dict set found [get_full_name $candidate] $candidate
      }
    }
  }
  return $found
}
if {$::level eq "top"} {
  set spine_side {}
  set stripe_side {}
  foreach stripe $::stripes {
    foreach pin [get_pins $stripe/*] {
      set port [lindex [split [get_full_name $pin] /] end]
      if {[regexp {^(clk|scan_en|scan_in|scan_out)} $port]} continue
      set outside {}
      set inside {}
      if {[get_property $pin direction] eq "input"} {
        set outside [get_fanin -to $pin -flat -startpoints_only]
        set inside [get_fanout -from $pin -flat -endpoints_only]
      } else {
        set outside [get_fanout -from $pin -flat -endpoints_only]
        set inside [get_fanin -to $pin -flat -startpoints_only]
      }
      set spine_side [dict merge $spine_side [clock_pins_of $outside]]
      set stripe_side [dict merge $stripe_side [clock_pins_of $inside]]
    }
  }
  foreach stripe $::stripes {
    set spine_side [dict filter $spine_side script {name pin} { expr {![string match $stripe/* $name]} }]
  }
  puts "port registers, $::corner corner, $::mode mode:"
  set spine_mean [spread "spine, exchanging with stripes" [dict values $spine_side]]
  set stripe_mean [spread "stripes, at their ports" [dict values $stripe_side]]
  foreach stripe $::stripes {
    spread "  $stripe" [dict values [dict filter $stripe_side key $stripe/*]]
  }
  if {$spine_mean eq "" || $stripe_mean eq ""} {
    fail "no port registers found on one side of the stripes' edges"
  } else {
    set offset [expr {$stripe_mean - $spine_mean}]
    puts [format "  stripe mean - spine mean: %.1f ps (limit %.0f ps at the slow corner)" $offset $port_offset_limit]
    if {$::corner eq "slow" && abs($offset) > $port_offset_limit} {
      fail [format "port registers: the stripes' mean arrival is %.1f ps from the spine's" $offset]
    }
  }
}

# The SoC has balanced its own registers to release 1.2, so in func mode the mean arrival at the port
# registers stays within 10 ps of that release at both levels, and at the top so does the mean of the
# spine's registers, from which the top's port budgets count. Both are taken midway between early and
# late, as the constraints choose their reference register, and the top's registers leave out the
# stripes', which sign-off times as models. The stripe's own mean is reported and not judged, since
# its gated registers now arrive later and the top reads the stripe through its timing views.
set arrival_limit 10.0

# port registers: the top's at the level link, stripe timing and field streams, the stripe's at every
# port but the clock, the scan ports and bist_en, which func mode holds at 0
set port_patterns [dict get {
  top {lk_* st_* fs_*}
  stripe {rst_n stripe_id* lv_* px_* fo_* bist_cmd_* bist_fail* stat_err*}
} $::level]

proc middle_mean {pins} {
  set times {}
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      fail "no clock arrival at [get_full_name $pin]"
      continue
    }
    lappend times [expr {($early + $late) / 2}]
  }
  if {![llength $times]} { return "" }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

if {$::mode eq "func"} {
  set level_pins {}
  foreach pin $register_pins {
    set name [get_full_name $pin]
    set inside 0
    foreach stripe $::stripes {
      if {[string match $stripe/* $name]} { set inside 1 }
    }
    if {!$inside} { lappend level_pins $pin }
  }

  set port_side {}
  foreach pattern $port_patterns {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} { fail "no port matches $pattern" }
    foreach port $ports {
      if {[get_property $port direction] eq "input"} {
        set found [clock_pins_of [get_fanout -from $port -flat -endpoints_only]]
      } else {
        set found [clock_pins_of [get_fanin -to $port -flat -startpoints_only]]
      }
      if {![dict size $found]} { fail "no register at port [get_full_name $port]" }
      set port_side [dict merge $port_side $found]
    }
  }

  set level_mean [middle_mean $level_pins]
  set port_mean [middle_mean [dict values $port_side]]
  if {$level_mean eq "" || $port_mean eq ""} {
    fail "no clock arrival at the level's registers or at its port registers"
  } else {
    set measured [format "%s %s %d %.2f %d %.2f" $::level $::corner [llength $level_pins] $level_mean [dict size $port_side] $port_mean]
    set file [open $reports/${::level}_${::mode}_${::corner}_port_arrival.txt w]
    puts $file $measured
    close $file
    puts "clock arrival midway between early and late, $::corner corner, $::mode mode:"
    puts [format "  %-28s %6d pins, mean %6.1f ps" "registers of the level" [llength $level_pins] $level_mean]
    puts [format "  %-28s %6d pins, mean %6.1f ps (ports %s)" "port registers" [dict size $port_side] $port_mean $port_patterns]

    # against release 1.2, from the reference file that make names
    if {![info exists ::env(LSF_PORT_ARRIVAL_REFERENCE)] || $::env(LSF_PORT_ARRIVAL_REFERENCE) eq ""} {
      fail "no reference of release 1.2 for the clock arrival: LSF_PORT_ARRIVAL_REFERENCE is not set"
    } elseif {$::env(LSF_PORT_ARRIVAL_REFERENCE) eq "none"} {
      puts "  not compared with release 1.2: LSF_PORT_ARRIVAL_REFERENCE is none, as when the reference is written"
    } elseif {[catch {open $::env(LSF_PORT_ARRIVAL_REFERENCE)} file]} {
      fail "can't read the reference of release 1.2: $file"
    } else {
      set reference {}
      foreach line [split [read $file] \n] {
        if {[string trim $line] eq "" || [string match #* $line]} continue
        if {[llength $line] != 6 || ![string is double -strict [lindex $line 3]] || ![string is double -strict [lindex $line 5]]} {
          fail "unread line in $::env(LSF_PORT_ARRIVAL_REFERENCE): $line"
          continue
        }
        dict set reference [lindex $line 0],[lindex $line 1] $line
      }
      close $file
      if {![dict exists $reference $::level,$::corner]} {
        fail "no figure of release 1.2 for the $::level at the $::corner corner in $::env(LSF_PORT_ARRIVAL_REFERENCE)"
      } else {
        lassign [dict get $reference $::level,$::corner] - - released_level_count released_level released_port_count released_port
        set compared [list "registers of the level" $level_mean [llength $level_pins] $released_level $released_level_count \
          "port registers" $port_mean [dict size $port_side] $released_port $released_port_count]
        foreach {label mean pin_count released released_pin_count} $compared {
          set change [expr {$mean - $released}]
          puts [format "  %-28s release 1.2 %6.1f ps on %d pins, now %6.1f ps on %d, change %+5.1f ps (limit %.0f ps)" \
            $label $released $released_pin_count $mean $pin_count $change $arrival_limit]
          if {$::level eq "stripe" && $label eq "registers of the level"} {
            puts "  registers of the level: not judged at the stripe"
          } elseif {abs($change) > $arrival_limit} {
            fail [format "%s: mean clock arrival %.1f ps against %.1f ps of release 1.2 at the %s corner, %+.1f ps" \
              $label $mean $released $::corner $change]
          }
        }
      }
    }
  }
}

finish
