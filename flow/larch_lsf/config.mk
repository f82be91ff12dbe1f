export PLATFORM = asap7
export DESIGN_NAME = larch_lsf
export DESIGN_NICKNAME = larch_lsf

export VERILOG_FILES = $(filter-out %/lsf_stripe.sv,$(LSF_TOP_RTL)) $(LSF_BUILD)/larch_lsf/lsf_stripe_stub.v
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(LSF_ROOT)/flow/larch_lsf/flow.sdc

# the stripe is a hardened block: a stub with its netlist's ports, and its hand-off views
export LSF_STRIPE_VIEWS ?= $(LSF_BUILD)/lsf_stripe/views
export SYNTH_BLACKBOXES = lsf_stripe
export ADDITIONAL_LEFS = $(LSF_STRIPE_VIEWS)/lsf_stripe.lef
export ADDITIONAL_GDS = $(LSF_STRIPE_VIEWS)/lsf_stripe.gds

# the stripes' macros are named at the top too; ORFS then reads every kit cell in the RTL as a black box
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0

# floorplan, from the generated outline, stripe and pin placement
include $(LSF_BUILD)/larch_lsf/floorplan.mk
export FOOTPRINT_TCL = $(LSF_BUILD)/larch_lsf/floorplan.tcl
export PRE_FLOORPLAN_TCL = $(LSF_ROOT)/flow/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(LSF_ROOT)/flow/larch_lsf/pdn.tcl
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
# The spine's cells fill under a tenth of the trunk and heads. Timing-driven placement diverged
# after the repair at an overflow of 0.29 and went back to a state at 0.2, which left 142 cells more
# than 20 um inside the stripes (run top_route_5). Without that last repair, without the routability
# mode and with a target overflow of 0.05 it converged with 7 there and 109 ps of setup slack in the
# placement estimate. Without the timing-driven mode the reset and scan enable nets became chains of
# 30 buffers, 2 ns long.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export GLOBAL_PLACEMENT_ARGS = -overflow 0.05 -timing_driven_net_reweight_overflow {79 64 49}
export PRE_GLOBAL_PLACE_TCL = $(LSF_ROOT)/flow/larch_lsf/port_registers.tcl
export LSF_PINNED_PORTS = fs_*
export POST_GLOBAL_PLACE_TCL = $(LSF_ROOT)/flow/larch_lsf/global_place.tcl
# Repair places the buffers of long nets on their Steiner trees, some of them over a stripe up to
# 45 um from the nearest row (wire478 of run top_route_6), beyond the legalizer's default reach
# of 500 sites and 100 rows (27 um). It may move them up to 100 um.
export DETAIL_PLACEMENT_ARGS = -max_displacement {100 100}
export POST_DETAIL_PLACE_TCL = $(LSF_ROOT)/flow/connect_supplies.tcl

# scan: the spine's four chains; the reset synchronizer's first stage stays out of them
export SCAN_CHAINS = 4
export SCAN_ENABLE = tst_scan_en
export SCAN_IN = tst_si
export SCAN_BUFFER = BUFx2_ASAP7_75t_L
export SCAN_OUT = tst_so
export SCAN_FIRST = 48
export SCAN_PIN_EDGE = north
export SCAN_SKIP = *first_stage*

# timing corners: the stripe's views were written one corner a session, the fakeram's typical view stands in at both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LSF_STRIPE_VIEWS)/lsf_stripe_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LSF_STRIPE_VIEWS)/lsf_stripe_fast.lib
# Hold is repaired against the ports' own budgets with a margin of 10 ps. With 5 ps, the routed top
# of run top_route_6 missed hold by 1.4 ps at the fast corner on one scan path inside the spine. The
# link inputs keep 12 ps more in the flow's constraints.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 10

# clock tree: repair follows in POST_CTS_TCL, once the constraints are read again against the built tree
export PRE_CTS_TCL = $(LSF_ROOT)/flow/larch_lsf/pre_cts.tcl
export POST_CTS_TCL = $(LSF_ROOT)/flow/larch_lsf/post_cts.tcl
export LSF_FLOW_SDC = $(LSF_ROOT)/flow/larch_lsf/flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
# The tree builder balances only the registers below each of the spine's taps, which PRE_CTS_TCL
# builds and adds to these arguments with -clk_nets; the branches above them are the script's own.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 16 -sink_clustering_max_diameter 25 -distance_between_buffers 35 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# The clock balance reads the stripe's port register latency, measured on its views, and the spine's
# lead and each port register tap's shift, measured on a routed trial of the top, from these files
# (mk/top_balance.mk), and holds the top's port registers to release 1.2's arrival from the clock
# report's reference.
export LSF_STRIPE_PORT_LATENCY_FILE ?= $(LSF_STRIPE_VIEWS)/lsf_stripe_port_latency.txt
export LSF_SPINE_CLOCK_LEAD_FILE ?= $(LSF_BUILD)/larch_lsf_trial/spine_clock_lead.txt
export LSF_PORT_TAP_SHIFT_FILE ?= $(LSF_BUILD)/larch_lsf_trial/port_tap_shift.txt
export LSF_PORT_ARRIVAL_REFERENCE ?= $(LSF_ROOT)/release/1.2/port_arrival.txt

# The stripes' inputs limit slew to 320 ps, and extraction read the spine's nets to the four stripes'
# lv_data pins at up to 380 ps after a repair with a margin of 20%, so the margin is 30%.
export SLEW_MARGIN = 30

# routing and final report; the stock metrics are replaced by the hooks' own corner reports
# The test access nets cross the die from the north edge to the stripes' pins, about 350 um. Global
# routing by resistance puts them on M6 and M7, which took the worst of them from -128 to -40 ps.
export ENABLE_RESISTANCE_AWARE = 1
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(LSF_ROOT)/flow/larch_lsf/pre_final_report.tcl
export POST_FINAL_REPORT_TCL = $(LSF_ROOT)/flow/final_report.tcl
