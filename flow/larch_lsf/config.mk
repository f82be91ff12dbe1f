export PLATFORM = asap7
export DESIGN_NAME = larch_lsf
export DESIGN_NICKNAME = larch_lsf

export VERILOG_FILES = $(filter-out %/lsf_stripe.sv,$(LSF_TOP_RTL)) $(LSF_BUILD)/larch_lsf/lsf_stripe_stub.v
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(LSF_ROOT)/flow/larch_lsf/flow.sdc

# the stripe is a hardened block: a stub with its netlist's ports, and its abstract from the stripe's own run
export SYNTH_BLACKBOXES = lsf_stripe
export ADDITIONAL_LEFS = $(LSF_BUILD)/lsf_stripe/lsf_stripe.lef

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
export PRE_GLOBAL_PLACE_TCL = $(LSF_ROOT)/flow/larch_lsf/port_registers.tcl
export LSF_PINNED_PORTS = fs_*
export POST_GLOBAL_PLACE_TCL = $(LSF_ROOT)/flow/larch_lsf/global_place.tcl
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
