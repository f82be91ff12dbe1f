# the figure in ps in the file that an environment variable names, below its comment lines
proc balance_figure {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "clock balance: $variable names no file"
  }
  set path $::env($variable)
  if {![file readable $path]} {
    error "clock balance: $variable names $path, which does not exist"
  }
  set file [open $path]
  set lines [lsearch -all -inline -not -regexp [split [read $file] \n] {^\s*(#.*)?$}]
  close $file
  set figure [string trim [lindex $lines 0]]
  if {[llength $lines] != 1 || ![string is double -strict $figure]} {
    error "clock balance: $path holds no single figure"
  }
  return $figure
}

# The spine's port registers are those that exchange data with the stripes, found as the clock report
# finds them: ahead of each stripe input and behind each stripe output through any logic, but for the
# clock and scan pins.
proc spine_port_clock_pins {} {
  set found {}
  foreach stripe [get_cells -filter "ref_name == lsf_stripe" *] {
    foreach pin [get_pins -of_objects $stripe] {
      if {[regexp {^(clk|scan_en|scan_in|scan_out)} [get_property $pin lib_pin_name]]} continue
      set direction [get_property $pin direction]
      if {$direction eq "input"} {
        set ends [get_fanin -to $pin -flat -startpoints_only]
      } elseif {$direction eq "output"} {
        set ends [get_fanout -from $pin -flat -endpoints_only]
      } else {
        continue
      }
      foreach end $ends {
        set instance [get_cells -quiet -of_objects $end]
        if {$instance eq "" || [get_property $instance ref_name] eq "lsf_stripe"} continue
        foreach candidate [get_pins -of_objects $instance -filter "direction == input"] {
          if {[get_property $candidate is_register_clock] && [sta::is_clock $candidate]} {
            dict set found [get_full_name $candidate] $candidate
          }
        }
      }
    }
  }
  if {![dict size $found]} { error "clock balance: no spine register exchanges data with a stripe" }
  return [dict values $found]
}

# the registers behind the top's level link, stripe timing and field stream ports, which the clock
# report compares with release 1.2
proc top_port_clock_pins {} {
  set registers [get_cells -of_objects [concat \
    [get_fanout -from [get_ports -filter "direction == input" {lk_* st_* fs_*}] -endpoints_only -flat] \
    [get_fanin -to [get_ports -filter "direction == output" {lk_* st_* fs_*}] -startpoints_only -flat]]]
  set pins [get_pins -of_objects $registers -filter "lib_pin_name == CLK"]
  if {![llength $pins]} { error "clock balance: no register behind the top's ports" }
  return $pins
}

# the mean arrival at the port registers of release 1.2, midway between early and late, from the
# clock report's reference file
proc released_arrival {variable level corner} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    error "clock balance: $variable names no readable file"
  }
  set file [open $::env($variable)]
  set lines [split [read $file] \n]
  close $file
  foreach line $lines {
    if {[llength $line] == 6 && [lindex $line 0] eq $level && [lindex $line 1] eq $corner} {
      set arrival [lindex $line 5]
      if {[string is double -strict $arrival]} { return $arrival }
    }
  }
  error "clock balance: no port register arrival of the $level at the $corner corner in $::env($variable)"
}

# Each tap's shift from its registers' estimate at clock tree synthesis to its port registers'
# routed arrival, by tap name, as scripts/spine_lead.tcl writes it. The routed trial itself is
# built without it, which its variable states by naming no file but "none".
proc port_tap_shifts {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "clock balance: $variable names no file"
  }
  set path $::env($variable)
  if {$path eq "none"} { return {} }
  if {![file readable $path]} { error "clock balance: $variable names $path, which does not exist" }
  set file [open $path]
  set lines [lsearch -all -inline -not -regexp [split [read $file] \n] {^\s*(#.*)?$}]
  close $file
  set shifts [dict create]
  foreach line $lines {
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      error "clock balance: unread line in $path: $line"
    }
    dict set shifts {*}$line
  }
  if {![dict size $shifts]} { error "clock balance: $path holds no tap" }
  return $shifts
}

proc stripe_clock_pins {} {
  set pins [get_pins -of_objects [get_cells -filter "ref_name == lsf_stripe" *] -filter "lib_pin_name == clk"]
  if {[llength $pins] != 4} { error "clock balance: [llength $pins] stripe clock pins, 4 expected" }
  return $pins
}

# Every driver that has a load must have parasitics, or the arrivals come out early. The tree
# builder's dummy loads drive nothing and have none.
proc check_annotation {source} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "clock balance: no count of partly annotated drivers in the annotation report"
  }
  if {$partial > 0} { error "clock balance: $partial drivers only partly annotated by $source" }
  set unannotated {}
  set listed 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set listed 1
    } elseif {[regexp {^Found} $line]} {
      set listed 0
    } elseif {$listed && [regexp {^ (\S+)$} $line -> name]} {
      set driver [get_pins -quiet $name]
      set net [expr {$driver ne "" ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $name]}]
      if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unannotated $name
      }
    }
  }
  if {[llength $unannotated]} {
    error "clock balance: [llength $unannotated] drivers with loads have no parasitics in $source, first [lrange $unannotated 0 4]"
  }
}
