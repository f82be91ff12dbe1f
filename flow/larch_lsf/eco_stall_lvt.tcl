# The flow does not run this script. It is the top's ECO stage as run signoff_10 ran it at commit
# 3ee94a3 (make top-eco there), after which sign-off of the top missed hold in shift at FF by 1.2 ps
# on the same path. The stage of flow/larch_lsf/eco.tcl keeps the hold buffer's flavor instead.
#
# The flat timing of both levels missed setup at SS by 1.5 ps from fs_stall into the field return's
# stall register (run signoff_9), behind a hold buffer that the top's hold repair had inserted. Flat
# hold on that path was 44.3 ps at FF in the function mode. Each cell between the port and the
# register is swapped from the R to the L flavor at the same size. The flavors share one layout, so
# no wire moves and routing stays as it is.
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
  set cell [get_cells -of_objects $pin]
  if {[get_full_name $cell] ni $cells && [get_full_name $pin] ne [get_full_name $register]} {
    lappend cells [get_full_name $cell]
  }
}
puts "stall input path: $cells"

set swapped 0
foreach name $cells {
  set master [get_property [get_cells $name] ref_name]
  if {![regexp {^(\w+_ASAP7_75t_)R$} $master whole stem]} continue
  replace_cell [get_cells $name] ${stem}L
  puts "$name $master -> ${stem}L"
  incr swapped
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "cells swapped: $swapped"
