set mode $::env(LSF_VIEW_MODE)
set views $::env(LSF_VIEWS)
set design $::env(DESIGN_NAME)
set constraints $::env(LSF_ROOT)/constraints/${design}_$mode.sdc

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(LSF_VIEW_RESULTS)/6_final.odb
read_spef $views/${design}_slow.spef

set ::clock_tree_built 1
source $constraints

# the register nearest the mean clock arrival at the slow corner, as sign-off chooses it
set file [open $constraints]
set text [read $file]
close $file
if {![regexp {\[at_mean_arrival (\S+)\]} $text call clock]} {
  error "$constraints does not take its port budgets from at_mean_arrival"
}
set words [at_mean_arrival $clock]
if {[llength $words] != 4} {
  error "at_mean_arrival $clock found no clock tree: $words"
}
set reference [get_full_name [lindex $words 3]]

# The hand-off SDC names that register in place of the helper's call, so that it reads without the
# sign-off tool's helper and gives the same port budgets.
set text [string map [list \
  "source /opt/signoff/sdc.tcl\n" "" \
  "set outside $call" "set_propagated_clock \[all_clocks\]\nset outside \[list -clock $clock -reference_pin \[get_pins {$reference}\]\]"] $text]
set file [open $views/${design}_$mode.sdc w]
puts $file "# constraints/${design}_$mode.sdc for the final layout: the port budgets count from $reference,"
puts $file "# the register clock pin nearest the mean arrival of $clock at the slow corner"
puts -nonewline $file $text
close $file
