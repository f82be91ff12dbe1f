set check "INPUT HOLD PATHS"
source $::env(LSF_ROOT)/scripts/flat_design.tcl

# input ports behind the top's hold buffers
set port_holds [dict create]
set hold_buffers [get_cells -quiet hold*]
foreach cell $hold_buffers {
  set input [get_pins -of_objects $cell -filter "direction == input"]
  foreach start [get_fanin -to $input -startpoints_only -flat] {
    if {[get_property $start is_port]} { dict lappend port_holds [get_full_name $start] [get_full_name $cell] }
  }
}
puts "hold buffers of the top: [llength $hold_buffers], input ports behind them: [dict size $port_holds]"
if {[dict size $port_holds] == 0} { fail "no input port behind a hold buffer of the top" }

# worst setup and hold from each port, flat
set file [open $reports/${::level}_${::mode}_${::corner}.txt w]
puts $file [format "%-14s %12s %12s  %s" port "setup (ps)" "hold (ps)" "hold buffers"]
dict for {name holds} $port_holds {
  set slacks {}
  foreach delay {max min} {
    set path [find_timing_paths -from [get_ports $name] -path_delay $delay]
    lappend slacks [expr {[llength $path] ? [format %.1f [get_property $path slack]] : "untimed"}]
  }
  puts $file [format "%-14s %12s %12s  %s" $name {*}$slacks [join $holds " "]]
}
close $file
finish
