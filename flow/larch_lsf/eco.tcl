# The stall input's path to the field return's stall register must lie between two bounds. Hold in
# shift at the fast corner needs about 60 ps on it, since the scan clock reaches that register about
# 47 ps after the mean arrival of the top's registers. Flat setup at the slow corner allows about
# 170 ps, since the core clock reaches it about 130 ps before the mean arrival of all registers, most
# of them in the stripes. The top's hold repair inserts an RVT hold buffer of 103 ps at the slow
# corner, which meets the first bound and misses the second by 1.5 ps. The cells after the hold
# buffer take the L flavor at the same size, which leaves about 8 ps of setup and 6 ps of hold. With
# an L hold buffer as well, hold would miss by about 1 ps. The flavors share one layout, so no wire
# moves.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_1_fill.odb

set ::clock_tree_built 1
source $::env(LSF_ROOT)/constraints/larch_lsf_func.sdc
set_propagated_clock [all_clocks]

# cells of the stall input's path
set register [get_pins {u_spine.u_field_return.stall_q$_*/D}]
if {[llength $register] != 1} { error "eco: expected one stall register, found [llength $register]" }
set path [find_timing_paths -from [get_ports fs_stall] -to $register -path_delay max]
if {[llength $path] != 1} { error "eco: no timed path from fs_stall to the stall register" }
set cells {}
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  if {[get_property $pin is_port]} continue
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {$cell ni $cells && [get_full_name $pin] ne [get_full_name $register]} { lappend cells $cell }
}
puts "stall input path: $cells"

# cells after the hold buffer
set hold_buffers [lsearch -all -glob [lmap cell $cells { get_property [get_cells $cell] ref_name }] HB*]
if {[llength $hold_buffers] != 1} { error "eco: expected one hold buffer on the stall input's path, found [llength $hold_buffers]" }
set swapped 0
foreach name [lrange $cells [expr {[lindex $hold_buffers 0] + 1}] end] {
  set master [get_property [get_cells $name] ref_name]
  if {![regexp {^(\w+_ASAP7_75t_)R$} $master whole stem]} continue
  replace_cell [get_cells $name] ${stem}L
  puts "$name $master -> ${stem}L"
  incr swapped
}
if {$swapped == 0} { error "eco: no RVT cell after the hold buffer on the stall input's path" }
report_checks -from [get_ports fs_stall] -to $register -path_delay max -format end
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "cells swapped: $swapped"
