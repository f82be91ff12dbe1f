set design $::env(DESIGN_NAME)
set views $::env(LSF_VIEWS)
set work $::env(LSF_CHECK_WORK)
file mkdir $work

# worst slack at every port, rising and falling, setup and hold; "none" where no path is timed
proc write_port_slacks {path} {
  set file [open $path w]
  foreach clock [all_clocks] {
    set sources {}
    foreach pin [get_property $clock sources] {
      lappend sources [get_full_name $pin]
    }
    puts $file "clock\t[get_name $clock]\t[get_property $clock period]\t[join $sources { }]"
  }
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    set row [list port [get_full_name $port] $direction]
    foreach side {max min} {
      foreach edge {rise fall} {
        if {$direction eq "input"} {
          set ends [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1]
        } else {
          set ends [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1]
        }
        set slack none
        foreach end $ends {
          set value [get_property $end slack]
          if {$slack eq "none" || $value < $slack} { set slack $value }
        }
        lappend row $slack
      }
    }
    puts $file [join $row \t]
  }
  close $file
}

# a session of one mode's constraints, or of one corner below
if {[info exists ::env(LSF_VIEW_MODE)]} {
  set mode $::env(LSF_VIEW_MODE)
  set source $::env(LSF_CHECK_SOURCE)
  foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
  }
  read_db $::env(LSF_VIEW_RESULTS)/6_final.odb
  read_spef $views/${design}_slow.spef

  # the mode's constraints as sign-off reads them, or the hand-off SDC of the mode
  if {$source eq "signoff"} {
    set ::clock_tree_built 1
    source $::env(LSF_ROOT)/constraints/${design}_$mode.sdc
  } else {
    source $views/${design}_$mode.sdc
  }
  set_propagated_clock [all_clocks]
  write_port_slacks $work/${mode}_$source.tsv
  set file [open $work/${mode}_$source.done w]
  puts $file [format "slack\t%.4f\t%.4f" [sta::worst_slack -max] [sta::worst_slack -min]]
  close $file
  exit
}

# the timing views' constraints with every data port at the clock's edge, and the figures of the
# layout's timing that the views are held to
proc write_timing_figures {work prefix corner} {
  set clock [lindex [all_clocks] 0]
  set clock_ports {}
  foreach pin [get_property $clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} { set_input_delay 0 -clock $clock $port }
  }
  set_output_delay 0 -clock $clock [all_outputs]
  write_port_slacks $work/$prefix${corner}_ports.tsv
  sta::redirect_file_begin $work/$prefix${corner}_latency.txt
  report_clock_latency -include_internal_latency -digits 4
  sta::redirect_file_end
}

# A session of the views of another mode than func writes only its timing figures, named with the
# mode; the func session of the corner checks the abstract, netlist and SPEF.
set corner $::env(LSF_VIEW_CORNER)
set timing func
if {[info exists ::env(LSF_VIEW_TIMING)]} { set timing $::env(LSF_VIEW_TIMING) }
set prefix ""
if {$timing ne "func"} { set prefix ${timing}_ }

# At a level whose timing views are written from the flat design of both levels, an sta session reads
# that design as flow/views_flat.tcl does and writes the timing figures. It also writes the rising
# edge's earliest and latest arrival at the register and macro clock pins of both levels, found as
# the clock report finds them.
if {[info exists ::env(LSF_CHECK_FLAT)] && $::env(LSF_CHECK_FLAT) eq "1"} {
  source $::env(LSF_ROOT)/flow/views_flat.tcl
  write_timing_figures $work $prefix $corner

  set sinks 0
  set earliest {}
  set latest {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} continue
    if {[get_property $pin direction] ne "input"} continue
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(ICG|BUF|HB|INV|CKINV)} $master]} continue
    if {![string match fakeram_* $master] && ![get_property $pin is_register_clock]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      error "no clock arrival at [get_full_name $pin]"
    }
    incr sinks
    if {![llength $earliest] || $early < [lindex $earliest 0]} { set earliest [list $early [get_full_name $pin]] }
    if {![llength $latest] || $late > [lindex $latest 0]} { set latest [list $late [get_full_name $pin]] }
  }
  set file [open $work/$prefix${corner}_clock.tsv w]
  puts $file "sinks\t$sinks"
  puts $file [join [list min {*}$earliest] \t]
  puts $file [join [list max {*}$latest] \t]
  close $file
  close [open $work/$prefix$corner.done w]
  exit
}

foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(LSF_VIEW_RESULTS)/6_final.odb

# the layout's outline and pins, and its abstract and netlist written afresh
if {$timing eq "func" && $corner eq "typical"} {
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set file [open $work/layout.tsv w]
  set die [$block getDieArea]
  puts $file [format "die\t%.4f\t%.4f\t%.4f\t%.4f" [expr {[$die xMin] / $micron}] [expr {[$die yMin] / $micron}] \
    [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]]
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [format "%s %.4f %.4f %.4f %.4f" [[$box getTechLayer] getName] [expr {[$box xMin] / $micron}] \
          [expr {[$box yMin] / $micron}] [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
      }
    }
    puts $file [join [list pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] {*}$shapes] \t]
  }
  close $file
  write_abstract_lef -bloat_occupied_layers $work/$design.lef
  source $::env(SCRIPTS_DIR)/util.tcl
  write_verilog $work/$design.v -remove_cells [find_physical_only_masters]
}

# parasitics extracted afresh, and the view's SPEF of the corner for the timing below
if {$timing eq "func"} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $work/${design}_$corner.spef
}
if {$::env(LSF_VIEW_FLAT) eq "0"} {
  read_spef $views/${design}_$corner.spef
  source $::env(LSF_VIEW_SDC)
  set_propagated_clock [all_clocks]
  write_timing_figures $work $prefix $corner
}
close [open $work/$prefix$corner.done w]
