# One corner a session: with several corners loaded, every view would get the slow clock-to-output.
set corner $::env(LSF_VIEW_CORNER)
set views $::env(LSF_VIEWS)
set design $::env(DESIGN_NAME)
file mkdir $views

foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(LSF_VIEW_RESULTS)/6_final.odb

# The views of a mode other than func carry the mode in their name and read the SPEF that the func
# session of the corner has written, so that the abstract and SPEF are written once.
set timing func
if {[info exists ::env(LSF_VIEW_TIMING)]} { set timing $::env(LSF_VIEW_TIMING) }
set library $design
if {$timing ne "func"} { set library ${design}_$timing }

# The abstract is written before extraction, which drops the router's patches from the database. A
# level whose flow names a released LEF keeps that LEF, and views-check holds the layout within it.
if {$timing eq "func" && $corner eq "typical"} {
  if {[info exists ::env(LSF_RELEASED_LEF)]} {
    file copy -force $::env(LSF_RELEASED_LEF) $views/$design.lef
  } else {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
  }
}

# parasitics of the corner; the kit's extraction rules hold one corner, so the three files differ
# only in their date line
if {$timing eq "func"} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/${design}_$corner.spef
}
# timing view, unless the level's views are written from the flat design (flow/views_flat.tcl)
if {$::env(LSF_VIEW_FLAT) eq "0"} {
  read_spef $views/${design}_$corner.spef
  source $::env(LSF_VIEW_SDC)
  set_propagated_clock [all_clocks]
  report_checks -path_delay min_max -format end
  write_timing_model -library_name ${library}_$corner $views/${library}_$corner.lib
}
