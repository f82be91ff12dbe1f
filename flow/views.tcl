# One corner a session: with several corners loaded, every view would get the slow clock-to-output.
set corner $::env(LSF_VIEW_CORNER)
set views $::env(LSF_VIEWS)
set design $::env(DESIGN_NAME)
file mkdir $views

foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(LSF_VIEW_RESULTS)/6_final.odb

# the abstract is written before extraction, which drops the router's patches from the database
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

# parasitics of the corner; the kit's extraction rules hold one corner, so the three files differ
# only in their date line
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# timing view
source $::env(LSF_VIEW_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -format end
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
