FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON ?= python3

export LSF_ROOT := $(abspath .)
export LSF_BUILD := $(LSF_ROOT)/build/flow

RTL_FILES := rtl/lsf_pkg.sv $(filter-out rtl/lsf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export LSF_STRIPE_RTL ?= $(addprefix $(LSF_ROOT)/,$(RTL_FILES))
export LSF_TOP_RTL ?= $(addprefix $(LSF_ROOT)/,$(RTL_FILES))

# ORFS's asap7 platform sets DONT_USE_CELLS itself, so the list is given on the command line
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# orfs LEVEL TARGETS, with the extra ORFS arguments of ORFS_ARGS_LEVEL, which only a release build sets
define orfs
	mkdir -p $(LSF_BUILD)/$(1)
	test -f $(LSF_BUILD)/$(1)/floorplan.mk || echo "# written by scripts/floorplan.py after synthesis" > $(LSF_BUILD)/$(1)/floorplan.mk
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(LSF_ROOT)/flow/$(1)/config.mk \
	  WORK_HOME=$(LSF_BUILD)/$(1) \
	  RESULTS_DIR=$(LSF_BUILD)/$(1)/results \
	  LOG_DIR=$(LSF_BUILD)/$(1)/logs \
	  REPORTS_DIR=$(LSF_BUILD)/$(1)/reports \
	  OBJECTS_DIR=$(LSF_BUILD)/$(1)/objects \
	  NUM_CORES=$(NUM_CORES) \
	  DONT_USE_CELLS="$(DONT_USE)" \
	  $(ORFS_ARGS_$(1)) \
	  $(2)
endef

STRIPE := $(LSF_BUILD)/lsf_stripe
TOP := $(LSF_BUILD)/larch_lsf

.PHONY: test pictures stripe-synth stripe-floorplan stripe-abstract stripe-place stripe-cts stripe-route stripe-eco stripe-gds stripe-views stripe-early-views stripe-check top-synth top-floorplan top-place top-cts top-route top-eco top-gds flow-ci clean-flow

stripe-synth:
	$(call orfs,lsf_stripe,synth)
	$(PYTHON) scripts/vt_share.py $(STRIPE)/results/1_2_yosys.v

# The stripe keeps the outline of releases 1.1 and 1.2, so that its abstract stays as released.
STRIPE_CORE := 140.238 196.560

stripe-floorplan: stripe-synth
	$(PYTHON) scripts/floorplan.py stripe --netlist $(STRIPE)/results/1_2_yosys.v --out $(STRIPE) --core $(STRIPE_CORE)
	$(call orfs,lsf_stripe,floorplan)

stripe-place: stripe-floorplan
	$(call orfs,lsf_stripe,place)

stripe-cts: stripe-place
	$(call orfs,lsf_stripe,cts)

stripe-route: stripe-cts
	$(call orfs,lsf_stripe,route)

# The last clock skew misses are mended on the routed database, once for each new route: the stage
# starts again from a fresh copy of the routed database, so that it is not applied twice.
STRIPE_ECO := $(STRIPE)/results/6_1_eco.done
stripe-eco: stripe-route
	$(MAKE) $(STRIPE_ECO)

$(STRIPE_ECO): $(STRIPE)/results/5_route.odb flow/lsf_stripe/eco.tcl
	rm -f $(STRIPE)/results/6_1_fill.odb
	$(call orfs,lsf_stripe,$(STRIPE)/results/6_1_fill.odb)
	$(call orfs,lsf_stripe,run RUN_SCRIPT=$(LSF_ROOT)/flow/lsf_stripe/eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract)
	$(call orfs,lsf_stripe,run RUN_SCRIPT=$(LSF_ROOT)/flow/lsf_stripe/eco.tcl RUN_LOG_NAME_STEM=eco)
	touch $@

stripe-gds: stripe-eco
	$(call orfs,lsf_stripe,finish)

# the layouts that the views are written from
STRIPE_LAYOUT ?= stripe-gds
TOP_LAYOUT ?= top-gds

# Hand-off views of the routed stripe (mk/views.mk). The project's flat timing reads one SPEF of the
# stripe at every corner, which is the slow corner's.
STRIPE_VIEWS ?= $(STRIPE)/views
stripe-views: $(STRIPE_LAYOUT)
	$(MAKE) stripe-view-files
	cp $(STRIPE_VIEWS)/lsf_stripe_slow.spef $(STRIPE_VIEWS)/lsf_stripe.spef

# early views of the placed stripe, from which the top is placed in CI before the stripe is routed
STRIPE_EARLY_VIEWS := $(STRIPE)/early_views
stripe-early-views: stripe-place
	$(call orfs,lsf_stripe,run RUN_SCRIPT=$(LSF_ROOT)/flow/lsf_stripe/early_views.tcl RUN_LOG_NAME_STEM=early_views_slow LSF_VIEW_CORNER=slow LSF_VIEWS=$(STRIPE_EARLY_VIEWS))
	$(call orfs,lsf_stripe,run RUN_SCRIPT=$(LSF_ROOT)/flow/lsf_stripe/early_views.tcl RUN_LOG_NAME_STEM=early_views_fast LSF_VIEW_CORNER=fast LSF_VIEWS=$(STRIPE_EARLY_VIEWS))
	$(call orfs,lsf_stripe,run RUN_SCRIPT=$(LSF_ROOT)/flow/lsf_stripe/early_views.tcl RUN_LOG_NAME_STEM=early_views_typical LSF_VIEW_CORNER=typical LSF_VIEWS=$(STRIPE_EARLY_VIEWS))

# the top starts from the stripe's abstract, which is release 1.2's LEF
stripe-abstract:
	mkdir -p $(STRIPE)
	cp release/1.2/lsf_stripe.lef $(STRIPE)/lsf_stripe.lef

stripe-check:
	$(PYTHON) scripts/check_floorplan.py $(STRIPE)/results/3_place.odb --config flow/lsf_stripe/config.mk

# The top reads the stripe through its hand-off views. The ORFS steps from 1_synth.odb on depend on
# the view LEF, so new views rebuild the top from its floorplan.
export LSF_STRIPE_VIEWS ?= $(STRIPE)/views

# the top reads the stripe as a black box with the ports of its netlist; slang's own black box carries
# the stripe's local parameters, which OpenROAD's Verilog reader refuses. The stub is replaced only
# when its ports change, so that new views do not synthesize the top again.
top-synth:
	mkdir -p $(TOP)
	yosys -q -p "read_verilog -lib $(LSF_STRIPE_VIEWS)/lsf_stripe.v; write_verilog -noattr -blackboxes $(TOP)/lsf_stripe_stub.new.v"
	cmp -s $(TOP)/lsf_stripe_stub.new.v $(TOP)/lsf_stripe_stub.v || mv $(TOP)/lsf_stripe_stub.new.v $(TOP)/lsf_stripe_stub.v
	rm -f $(TOP)/lsf_stripe_stub.new.v
	$(call orfs,larch_lsf,synth)

top-floorplan: top-synth
	$(PYTHON) scripts/floorplan.py top --stripe-mk $(STRIPE)/floorplan.mk --netlist $(TOP)/results/1_2_yosys.v --out $(TOP)
	$(call orfs,larch_lsf,floorplan)

top-place: top-floorplan
	$(call orfs,larch_lsf,place)

top-cts: top-place
	$(call orfs,larch_lsf,cts)

top-route: top-cts
	$(call orfs,larch_lsf,route)

# The stall input's path is mended on the routed database, once for each new route, from a fresh copy
# of the routed database as for the stripe.
TOP_ECO := $(TOP)/results/6_1_eco.done
top-eco: top-route
	$(MAKE) $(TOP_ECO)

$(TOP_ECO): $(TOP)/results/5_route.odb flow/larch_lsf/eco.tcl
	rm -f $(TOP)/results/6_1_fill.odb
	$(call orfs,larch_lsf,$(TOP)/results/6_1_fill.odb)
	$(call orfs,larch_lsf,run RUN_SCRIPT=$(LSF_ROOT)/flow/larch_lsf/eco.tcl RUN_LOG_NAME_STEM=eco)
	touch $@

top-gds: top-eco
	$(call orfs,larch_lsf,finish)

# pictures of the routed levels for the run records; LAYOUT_HEATMAPS=1 adds density and congestion
LAYOUT_HEATMAPS ?= 0
layout_picture = LAYOUT_ODB=$(1) LAYOUT_PNG=$(2) LAYOUT_HEATMAPS=$(LAYOUT_HEATMAPS) LAYOUT_MARKED=$(3) \
	xvfb-run -a openroad -gui -no_splash $(LSF_ROOT)/scripts/layout_image.tcl

# The stripe's clock gates are marked in a picture of their own. The GUI ends with status 0
# whatever the script's exit, so that picture is removed first and must be written again.
pictures:
	CLOCK_GATES_ODB=$(STRIPE)/results/6_final.odb CLOCK_GATES_LIST=$(STRIPE)/results/clock_gates.txt \
		openroad -no_init -no_splash -threads 1 -exit $(LSF_ROOT)/scripts/clock_gate_list.tcl
	rm -f runs/stripe_routed_clock_gates.png
	$(call layout_picture,$(STRIPE)/results/6_final.odb,runs/stripe_routed.png,$(STRIPE)/results/clock_gates.txt)
	test -s runs/stripe_routed_clock_gates.png || { echo "pictures: the stripe's clock gates are not drawn"; exit 1; }
	$(call layout_picture,$(TOP)/results/6_final.odb,runs/top_routed.png)

# the test command: the model's unit tests, then the bench on the RTL through sign-off at both levels
test:
	$(PYTHON) -m pytest -q tests
	signoff run signoff/lsf_stripe.toml --only lock,design,bench -j 4 --out build/signoff/test_lsf_stripe
	signoff run signoff/larch_lsf.toml --only lock,design,bench -j 4 --out build/signoff/test_larch_lsf

clean-flow:
	rm -rf $(STRIPE) $(TOP)

-include mk/bench.mk
-include mk/checks.mk
-include mk/signoff.mk
-include mk/views.mk
-include mk/release.mk
-include mk/kept.mk
-include mk/power.mk
-include mk/top_balance.mk
-include mk/gates.mk
