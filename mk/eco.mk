# Release 1.2: the field ceiling, made as a functional ECO on the routed databases of release 1.1.
# Each level's ECO reads the released synthesized netlist, the changed RTL synthesized again, and the
# final database of release 1.1, and writes its own final database into the level's build folder.

# The stages ran on 8 threads for the runs of record, and placement and routing repeat exactly only at
# a fixed thread count.
ECO_CORES := 8

# cell functions for the patch derivation, which reads one flavour since the flavours share them
ECO_LIBERTY := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_,AO_RVT_TT_nldm_211120.lib.gz \
	INVBUF_RVT_TT_nldm_220122.lib.gz OA_RVT_TT_nldm_211120.lib.gz SEQ_RVT_TT_nldm_220123.lib \
	SIMPLE_RVT_TT_nldm_211120.lib.gz)
ECO_MACRO_OUTPUTS_lsf_stripe = fakeram_256x64:rd_out fakeram_256x128:rd_out

# The stub is read when the patch is derived, after the top's synthesis has written it. The rule is
# made by eval from a macro, so the shell's command substitution is written with four dollars.
ECO_MACRO_OUTPUTS_larch_lsf = $$$$(sed -nE 's/^\s*output\s+(\[[^]]*\]\s*)?(\w+);/lsf_stripe:\2/p' $(TOP)/lsf_stripe_stub.v)

# The stripe's new registers need hold repair. The top gains none, and its patch paths are long, so
# a hold repair there would only answer the estimate's errors on the start's own input paths, whose
# delay cells then cost setup.
ECO_HOLD_REPAIR_lsf_stripe := 1
ECO_HOLD_REPAIR_larch_lsf := 0

# one ECO stage of level $(1): script $(2), log stem $(3), settings $(4)
eco_stage = $(call orfs,$(1),run RUN_SCRIPT=$(LSF_ROOT)/flow/$(2) RUN_LOG_NAME_STEM=$(3) NUM_CORES=$(ECO_CORES) $(4))

eco_start = $(RELEASE_1_1_BUILD)/$(1)
eco_results = $(LSF_BUILD)/$(1)/results

.PHONY: stripe-ceiling top-ceiling

# the ECO of level $(1), stage by stage; each stage starts from the database of the one before
define eco_rules
$(call eco_results,$(1))/eco_patch.tcl: $(call eco_results,$(1))/1_2_yosys.v $(RELEASE_1_1)/$(1).v scripts/eco_patch.py
	mkdir -p $(LSF_BUILD)/$(1)/logs $(LSF_BUILD)/$(1)/reports
	$(PYTHON) scripts/eco_patch.py --released $(RELEASE_1_1)/$(1).v --changed $(call eco_results,$(1))/1_2_yosys.v \
		--liberty $(ECO_LIBERTY) --macro-outputs $(ECO_MACRO_OUTPUTS_$(1)) --substitute \
		--out $(call eco_results,$(1))/eco_patch.json --tcl $$@ > $(LSF_BUILD)/$(1)/logs/eco_patch.log 2>&1 \
		|| (cat $(LSF_BUILD)/$(1)/logs/eco_patch.log; false)
	cat $(LSF_BUILD)/$(1)/logs/eco_patch.log

$(call eco_results,$(1))/eco_1_insert.odb: $(call eco_results,$(1))/eco_patch.tcl $(call eco_start,$(1))/results/6_final.odb flow/eco_insert.tcl
	cp $(call eco_start,$(1))/floorplan.mk $(call eco_start,$(1))/floorplan.tcl $(LSF_BUILD)/$(1)/
	cp $(call eco_start,$(1))/results/6_final.sdc $(call eco_results,$(1))/eco.sdc
	cp $(call eco_start,$(1))/reports/scan_chains.txt $(LSF_BUILD)/$(1)/reports/scan_chains.txt
	$(call eco_stage,$(1),eco_insert.tcl,eco_1_insert,LSF_ECO_START=$(call eco_start,$(1))/results/6_final.odb \
		LSF_ECO_PATCH=$$< LSF_ECO_OUT=$$@ LSF_ECO_CELLS=$(call eco_results,$(1))/eco_cells_inserted.txt \
		LSF_ECO_CHAINS=$(LSF_BUILD)/$(1)/reports/scan_chains.txt)

$(call eco_results,$(1))/eco_2_repair.odb: $(call eco_results,$(1))/eco_1_insert.odb flow/eco_repair.tcl flow/eco_cells.tcl
	$(call eco_stage,$(1),eco_repair.tcl,eco_2_repair,LSF_ECO_IN=eco_1_insert.odb LSF_ECO_SDC=eco.sdc \
		LSF_ECO_OUT=eco_2_repair.odb LSF_ECO_CELLS=$(call eco_results,$(1))/eco_cells_inserted.txt \
		LSF_ECO_CELLS_OUT=$(call eco_results,$(1))/eco_cells_repaired.txt LSF_ECO_HOLD_REPAIR=$(ECO_HOLD_REPAIR_$(1)))

$(call eco_results,$(1))/eco_3_route.odb: $(call eco_results,$(1))/eco_2_repair.odb flow/eco_route.tcl flow/eco_cells.tcl
	$(call eco_stage,$(1),eco_route.tcl,eco_3_route,LSF_ECO_IN=eco_2_repair.odb LSF_ECO_SDC=eco.sdc \
		LSF_ECO_OUT=eco_3_route.odb LSF_ECO_CELLS=$(call eco_results,$(1))/eco_cells_repaired.txt \
		LSF_ECO_CELLS_OUT=$(call eco_results,$(1))/eco_cells.txt)

# the last setup misses on extracted parasitics, by swapping cells to SLVT in place
$(call eco_results,$(1))/eco_4_timing.odb: $(call eco_results,$(1))/eco_3_route.odb flow/eco_extract.tcl flow/eco_timing.tcl
	$(call eco_stage,$(1),eco_extract.tcl,eco_4_extract,LSF_ECO_IN=eco_3_route.odb \
		LSF_ECO_SPEF=$(call eco_results,$(1))/eco_3_route.spef)
	$(call eco_stage,$(1),eco_timing.tcl,eco_4_timing,LSF_ECO_IN=eco_3_route.odb LSF_ECO_SDC=eco.sdc \
		LSF_ECO_SPEF=$(call eco_results,$(1))/eco_3_route.spef LSF_ECO_OUT=eco_4_timing.odb)

# the flow's own final report, extraction and GDS, from the ECO database
$(call eco_results,$(1))/6_final.odb: $(call eco_results,$(1))/eco_4_timing.odb
	cp $$< $(call eco_results,$(1))/6_1_fill.odb
	cp $(call eco_results,$(1))/eco.sdc $(call eco_results,$(1))/6_1_fill.sdc
	cp $(call eco_results,$(1))/eco.sdc $(call eco_results,$(1))/6_final.sdc
	$(call orfs,$(1),do-6_report NUM_CORES=$(ECO_CORES))
	$(call orfs,$(1),$(LSF_BUILD)/$(1)/objects/klayout.lyt do-gds-merged)
	cp $(call eco_results,$(1))/6_1_merged.gds $(call eco_results,$(1))/6_final.gds
endef

$(eval $(call eco_rules,lsf_stripe))
$(eval $(call eco_rules,larch_lsf))

# The release's stripe and the changed RTL's synthesis share nothing, and neither do the release's top
# and the stripe's ECO, so each pair runs side by side. The release is built by makes of its own
# without the job server, so that its steps run as they did.
.PHONY: release-1.1-stripe release-1.1-top
release-1.1-stripe:
	test -f $(call eco_start,lsf_stripe)/views/lsf_stripe.lef || $(release_1_1_make) -j1 stripe-views

release-1.1-top: release-1.1-stripe
	test -f $(call eco_start,larch_lsf)/views/larch_lsf.gds || $(release_1_1_make) -j1 top-views

stripe-ceiling:
	$(MAKE) -j2 release-1.1-stripe stripe-synth
	$(MAKE) -j2 release-1.1-top $(STRIPE)/results/6_final.odb

top-ceiling: release-1.1-top
	$(MAKE) top-synth
	$(MAKE) $(TOP)/results/6_final.odb

# The new registers join leaves of the clock trees, so the sign-off cannot hold the trees as they are.
# This check holds their cells: every cell that drives a clock net has the start's name, size and
# place, and none is added.
CLOCK_TREE_WORK := $(CHECKS)/clock_tree
clock_tree_cells = mkdir -p $(CLOCK_TREE_WORK) && LSF_CLOCK_ODB=$(1) LSF_CLOCK_CELLS=$(CLOCK_TREE_WORK)/$(2).tsv $(3) \
	openroad -no_init -exit scripts/clock_tree_cells.tcl > $(CLOCK_TREE_WORK)/$(2).log 2>&1

.PHONY: clock-tree-kept clock-tree-kept-damaged

clock-tree-kept:
	@status=0; for level in lsf_stripe larch_lsf; do \
		$(call clock_tree_cells,$(call eco_start,$$level)/results/6_final.odb,$${level}_start) && \
		$(call clock_tree_cells,$(LSF_BUILD)/$$level/results/6_final.odb,$${level}_final) && \
		$(PYTHON) scripts/clock_tree_kept.py --level $$level --start $(CLOCK_TREE_WORK)/$${level}_start.tsv \
			--final $(CLOCK_TREE_WORK)/$${level}_final.tsv || status=1; \
	done; exit $$status

# one clock buffer of the stripe moved by two sites, which the check must find
clock-tree-kept-damaged:
	$(call clock_tree_cells,$(STRIPE)/results/6_final.odb,lsf_stripe_moved_source,LSF_CLOCK_DAMAGED=$(CLOCK_TREE_WORK)/lsf_stripe_moved.odb)
	$(call clock_tree_cells,$(CLOCK_TREE_WORK)/lsf_stripe_moved.odb,lsf_stripe_moved)
	$(call clock_tree_cells,$(call eco_start,lsf_stripe)/results/6_final.odb,lsf_stripe_start)
	! $(PYTHON) scripts/clock_tree_kept.py --level lsf_stripe --start $(CLOCK_TREE_WORK)/lsf_stripe_start.tsv \
		--final $(CLOCK_TREE_WORK)/lsf_stripe_moved.tsv

# The stripe's abstract must stay as released, so that the top's floorplan holds.
.PHONY: stripe-lef-kept stripe-lef-kept-damaged
STRIPE_LEF_KEPT ?= $(STRIPE_VIEWS)/lsf_stripe.lef
stripe-lef-kept:
	cmp $(call eco_start,lsf_stripe)/views/lsf_stripe.lef $(STRIPE_LEF_KEPT)
	@echo "STRIPE LEF KEPT: the ECO stripe's LEF equals that of release 1.1"

# the first pin of the LEF moved by one grid step
stripe-lef-kept-damaged:
	mkdir -p $(CLOCK_TREE_WORK)
	awk '/^ *RECT/ && !done { $$2 = $$2 + 0.001; done = 1 } { print }' $(STRIPE_VIEWS)/lsf_stripe.lef > $(CLOCK_TREE_WORK)/lsf_stripe_moved_pin.lef
	! $(MAKE) --no-print-directory stripe-lef-kept STRIPE_LEF_KEPT=$(CLOCK_TREE_WORK)/lsf_stripe_moved_pin.lef

# the wall time of each ECO stage and that of the full flow of release 1.1 from the floorplan on
.PHONY: eco-times
eco-times:
	$(PYTHON) scripts/eco_times.py --level lsf_stripe --release-logs $(call eco_start,lsf_stripe)/logs \
		--results $(STRIPE)/results --ready $(call eco_start,lsf_stripe)/views/lsf_stripe.spef
	$(PYTHON) scripts/eco_times.py --level larch_lsf --release-logs $(call eco_start,larch_lsf)/logs \
		--results $(TOP)/results --ready $(STRIPE_VIEWS)/lsf_stripe.spef $(TOP)/results/1_synth.odb
