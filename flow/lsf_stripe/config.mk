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

# scan: twelve chains from scan_in to scan_out, swapped in before the floorplan and stitched after global placement
export SCAN_CHAINS = 12
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_BUFFER = BUFx2_ASAP7_75t_L
export SCAN_OUT = scan_out
export SCAN_FIRST = 0
