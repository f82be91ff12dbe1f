# The last setup misses of an ECO are mended on the routed database: each cell on a failing path is
# swapped once to the SLVT flavour of the same size. The flavours share one layout, so no cell moves
# and no wire changes. The slow corner alone is loaded; the final report and sign-off judge hold at
# the fast corner.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(LSF_ECO_IN)

# Extraction changes the wires that it reads, so the parasitics come from a session of their own.
read_spef $::env(LSF_ECO_SPEF)
read_sdc $::env(RESULTS_DIR)/$::env(LSF_ECO_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max

set swapped {}
for {set pass 0} {$pass < 20} {incr pass} {
  set paths [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0]
  if {[llength $paths] == 0} break
  set before [llength $swapped]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} continue
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} continue
      if {[lsearch -exact $swapped $name] >= 0 || ![regexp {^(\w+_ASAP7_75t_)(L|R)$} $master whole stem]} continue
      if {[string match BUF* $master] && [string match clk* $name]} continue
      replace_cell $cell ${stem}SL
      lappend swapped $name
      puts "eco: $name $master -> ${stem}SL"
    }
  }
  if {[llength $swapped] == $before} break
}
report_worst_slack -max
puts "eco: [llength $swapped] cells swapped to SLVT"
write_db $::env(RESULTS_DIR)/$::env(LSF_ECO_OUT)
