# The top's timing views are written from the flat design of both levels, one corner and timing mode
# a session. With the stripes as black boxes, the tool ends the clock tree path at their clk pins and
# times the scan ports against the stripes' views instead of their registers.
set corner $::env(LSF_VIEW_CORNER)
set views $::env(LSF_VIEWS)
set design $::env(DESIGN_NAME)
set timing func
if {[info exists ::env(LSF_VIEW_TIMING)]} { set timing $::env(LSF_VIEW_TIMING) }
set library $design
if {$timing ne "func"} { set library ${design}_$timing }

# inputs: the top's netlist and the SPEF of the corner that its func session has written, and the
# stripe's hand-off netlist and SPEF
set top_netlist $::env(LSF_VIEW_RESULTS)/6_final.v
set top_spef $views/${design}_$corner.spef
set stripe_netlist $::env(LSF_STRIPE_VIEWS)/lsf_stripe.v
set stripe_spef $::env(LSF_STRIPE_VIEWS)/lsf_stripe_$corner.spef
set abstract $views/$design.lef
foreach file [list $top_netlist $top_spef $stripe_netlist $stripe_spef $abstract $::env(LSF_VIEW_SDC)] {
  if {![file readable $file] || [file size $file] == 0} { error "missing input $file" }
}

# libraries of the corner as the flat timing reads them; the fakeram views are typical only
set corner_code [dict get {slow SS fast FF typical TT} $corner]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
               SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
  foreach vt {LVT RVT SLVT} {
    read_liberty $library_dir/asap7sc7p5t_[format $group $vt $corner_code]
  }
}
read_liberty $library_dir/fakeram_256x128.lib
read_liberty $library_dir/fakeram_256x64.lib

# netlists
read_verilog $stripe_netlist
read_verilog $top_netlist
link_design $design
set stripes {}
foreach stripe [get_cells -filter "ref_name == lsf_stripe" *] { lappend stripes [get_full_name $stripe] }
if {[llength $stripes] != 4} { error "[llength $stripes] instances of lsf_stripe in the top, 4 expected" }
foreach instance [get_cells -hierarchical *] {
  if {![get_property $instance is_hierarchical] && [get_property $instance liberty_cell] eq ""} {
    error "no Liberty cell for [get_full_name $instance] ([get_property $instance ref_name])"
  }
}

# The netlist has no supply ports, so the abstract's supply pins are added as the ports that the
# tool writes from a database, inputs without arcs.
set supplies {}
set pin ""
set file [open $abstract]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*PIN (\S+)} $line -> name]} {
    set pin $name
  } elseif {$pin ne "" && [regexp {^\s*USE (POWER|GROUND) ;} $line]} {
    lappend supplies $pin
  }
}
close $file
if {![llength $supplies]} { error "no supply pin in $abstract" }
foreach supply $supplies {
  make_port $supply input
}

# The top's SPEF comes first: a stripe's SPEF read with -path joins its port nets to the top's nets
# only where those already have parasitics.
read_spef $top_spef
foreach stripe $stripes {
  read_spef -path $stripe $stripe_spef
}

# every driver with a load is fully annotated; the tree builder's dummy loads drive nothing
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial > 0} {
  error "parasitics: drivers only partly annotated, or no count in the report"
}
set unannotated {}
set listed 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set listed 1
  } elseif {[regexp {^Found} $line]} {
    set listed 0
  } elseif {$listed && [regexp {^ (\S+)$} $line -> name]} {
    set driver [get_pins -quiet $name]
    set net [expr {$driver ne "" ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $name]}]
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend unannotated $name
    }
  }
}
if {[llength $unannotated]} {
  error "parasitics: [llength $unannotated] drivers with loads are not annotated, first [lrange $unannotated 0 4]"
}

# the views' constraints of the timing mode
source $::env(LSF_VIEW_SDC)
set_propagated_clock [all_clocks]

# the view, unless a check session has read this script for the flat design alone
if {![info exists ::env(LSF_CHECK_WORK)]} {
  report_checks -path_delay min_max -format end
  report_clock_latency -include_internal_latency -digits 4
  write_timing_model -library_name ${library}_$corner $views/${library}_$corner.lib
}
