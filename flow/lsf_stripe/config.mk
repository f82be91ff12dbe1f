export PLATFORM = asap7
export DESIGN_NAME = lsf_stripe
export DESIGN_NICKNAME = lsf_stripe

export VERILOG_FILES = $(LSF_STRIPE_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(LSF_ROOT)/flow/lsf_stripe/flow.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0

# floorplan, from the generated outline, macro and pin placement
include $(LSF_BUILD)/lsf_stripe/floorplan.mk
export FOOTPRINT_TCL = $(LSF_BUILD)/lsf_stripe/floorplan.tcl
export PRE_FLOORPLAN_TCL = $(LSF_ROOT)/flow/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(LSF_ROOT)/flow/lsf_stripe/pdn.tcl
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(LSF_ROOT)/flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(LSF_ROOT)/flow/lsf_stripe/detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(LSF_ROOT)/flow/connect_supplies.tcl

# scan: twelve chains from scan_in to scan_out, swapped in before the floorplan and stitched after global placement
export SCAN_CHAINS = 12
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_BUFFER = BUFx2_ASAP7_75t_L
export SCAN_OUT = scan_out
export SCAN_FIRST = 0
export SCAN_ENDS_UNGATED = 1

# timing corners: the fakeram's typical view stands in at both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# every path to or from a macro pin must keep 40 ps of setup slack, so setup is repaired to 45
export SETUP_SLACK_MARGIN = 45
# the top's flat timing reads hold inside a block a few ps worse than the block alone
export HOLD_SLACK_MARGIN = 15

# clock tree: repair follows in POST_CTS_TCL, once the constraints are read again against the built tree
export PRE_CTS_TCL = $(LSF_ROOT)/flow/lsf_stripe/pre_cts.tcl
export POST_CTS_TCL = $(LSF_ROOT)/flow/lsf_stripe/post_cts.tcl
export LSF_FLOW_SDC = $(LSF_ROOT)/flow/lsf_stripe/flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
# The port registers' mean clock arrival at the slow corner after clock tree synthesis, in the
# placement estimate: release 1.2's routed 277.7 ps (run signoff_5) and the 26.7 ps by which the
# estimate of release 1.1 lay above its routed figure (302.9 against 276.2 ps).
export LSF_PORT_ARRIVAL_ESTIMATE = 304.4
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# The gated write clock of level buffer 1 reached its sinks over 34 um leaf nets in clusters of
# 24, and one clock pin read 61.5 ps of slew at the typical corner against 60. Smaller clusters
# keep every leaf net short.
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 25

# Extraction reads the slew of long high-fanout nets about 10% above the global route estimate, and
# the fast and typical views limit it to 320 ps, so slew is repaired with a margin.
export SLEW_MARGIN = 20

# routing
# The LEF of release 1.2 is the stripe's view, and the router keeps within its obstructions.
export LSF_RELEASED_LEF = $(LSF_ROOT)/release/1.2/lsf_stripe.lef
export PRE_GLOBAL_ROUTE_TCL = $(LSF_ROOT)/flow/lsf_stripe/route_margin.tcl
export POST_DETAIL_ROUTE_TCL = $(LSF_ROOT)/flow/lsf_stripe/route_margin_clear.tcl

# final report; the stock metrics are replaced by the hooks' own corner reports
export SKIP_REPORT_METRICS = 1
export POST_FINAL_REPORT_TCL = $(LSF_ROOT)/flow/final_report.tcl
