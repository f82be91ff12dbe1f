# port registers against the mean of all registers
# Sign-off holds every register on a port path within 50 ps of the mean clock arrival of all the
# registers. The gated branches arrive later than the register tree, and since two thirds of the
# registers sit behind clock gates they draw that mean about 35 ps past the port registers, which
# keep the arrival of release 1.2. The clock cells that clock neither a port register nor a macro
# are therefore swapped to SLVT of the same size, which brings the gated registers earlier, and then
# the leaf buffer of a port register still more than 40 ps from the mean moves one flavour toward
# it. The timing repair that follows answers for the paths between the branches. The port
# registers are those of signoff_port_pins.
# The mean leaves the macros out, as sign-off's does.
source $::env(LSF_ROOT)/flow/mean_arrival.tcl
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {![string match fakeram_* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend register_clock_pins $pin }
}
set register_mean [mean_arrival $register_clock_pins]
set port_mean [mean_arrival $signoff_port_pins]
puts [format "registers %d, mean arrival %.1f ps; port registers %d, mean %.1f ps" \
  [llength $register_clock_pins] $register_mean [llength $signoff_port_pins] $port_mean]

# the clock cells ahead of each port register and each macro
proc mark_clock_path {pin kept} {
  upvar $kept marked
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set instance [$driver getInst]
    dict set marked [$instance getName] 1
    set input [$instance findITerm A]
    if {$input eq "NULL"} { set input [$instance findITerm CLK] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
}
set kept [dict create]
foreach pin $signoff_port_pins { mark_clock_path $pin kept }
foreach pin [get_pins -hierarchical */clk -filter "direction == input"] {
  if {[string match fakeram_* [get_property [get_cells -of_objects $pin] ref_name]]} { mark_clock_path $pin kept }
}

# Leaf drivers go first, then the cells above them, in groups of 25, until the registers' mean lies
# register_mean_margin ps below the port registers' mean. Routing brought the port registers 14 ps
# earlier than the others against the placement estimate in run stripe_gates_5, hence the negative
# margin. Swapping them all at once brought that mean 80 ps below the port registers in the
# estimate of a development run.
set register_mean_margin -10.0
set candidates {}
foreach instance [[ord::get_db_block] getInsts] {
  set master [[$instance getMaster] getName]
  if {[dict exists $kept [$instance getName]]} continue
  if {![regexp {^((BUF|ICG)\w+_ASAP7_75t_)(L|R)$} $master whole stem]} continue
  set output [$instance findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  set level 0
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal] && ![is_register [$load getInst]]} { set level 1 }
  }
  lappend candidates [list $level [$instance getName] ${stem}SL]
}
set faster 0
foreach candidate [lsort -integer -index 0 $candidates] {
  if {$register_mean - $port_mean <= $register_mean_margin} break
  lassign $candidate level name master
  replace_cell [get_cells $name] $master
  incr faster
  if {$faster % 25 == 0} {
    estimate_parasitics -placement
    set register_mean [mean_arrival $register_clock_pins]
  }
}
estimate_parasitics -placement
set register_mean [mean_arrival $register_clock_pins]
puts [format "clock cells off the port and macro paths made SLVT: %d of %d; registers' mean arrival %.1f ps" \
  $faster [llength $candidates] $register_mean]

set leaves 0
set moved_leaves {}
foreach pin $signoff_port_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {abs($arrival - $register_mean) <= 40.0} continue
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  set instance [$driver getInst]
  set master [[$instance getMaster] getName]
  if {[lsearch $moved_leaves [$instance getName]] >= 0 || ![regexp {^(BUF\w+_ASAP7_75t_)(L|R|SL)$} $master whole stem flavor]} continue
  set next [dict get {early {SL L L R R R} late {SL SL L SL R L}} [expr {$arrival < $register_mean ? "early" : "late"}]]
  set to [dict get [dict create {*}$next] $flavor]
  if {$to eq $flavor} continue
  replace_cell [get_cells [$instance getName]] $stem$to
  lappend moved_leaves [$instance getName]
  incr leaves
  puts [format "leaf %s %s -> %s%s for %s at %.1f ps" [$instance getName] $master $stem $to [get_full_name $pin] $arrival]
}
set worst 0.0
foreach pin $signoff_port_pins {
  set worst [expr {max($worst, abs([get_property $pin arrival_max_rise] - $register_mean))}]
}
puts [format "leaf buffers moved toward the registers' mean: %d; port registers' mean %.1f ps, farthest %.1f ps from the registers' mean %.1f ps" \
  $leaves [mean_arrival $signoff_port_pins] $worst $register_mean]
