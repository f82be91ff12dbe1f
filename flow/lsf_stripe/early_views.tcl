# Early views of the placed stripe, with ideal clocks and placement parasitics, so that the top can
# be floorplanned and placed before the stripe is routed. One corner a session, as for the final views.
set corner $::env(LSF_VIEW_CORNER)
set views $::env(LSF_VIEWS)
file mkdir $views

foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

source $::env(LSF_ROOT)/flow/lsf_stripe/views.sdc
estimate_parasitics -placement

write_timing_model -library_name lsf_stripe_$corner $views/lsf_stripe_$corner.lib

if {$corner eq "typical"} {
  file copy -force $::env(LSF_RELEASED_LEF) $views/lsf_stripe.lef
  write_verilog $views/lsf_stripe.v
}
