# hand-off views of both levels, their check against the layouts, and the hand-off folder

VIEWS_THREADS ?= $(NUM_CORES)
VIEW_CORNERS := slow typical fast
VIEW_MODES := func bist shift

# The timing views of each level by mode, each mode's from its own SDC. The top's func views hold
# tst_mode at 0 and carry the core clock only, so the top has views of scan shift as well. The stripe
# has no mode pin, and its views serve both clocks on its clk pin.
VIEW_TIMINGS_lsf_stripe := func
VIEW_TIMINGS_larch_lsf := func shift
view_sdc = $(LSF_ROOT)/flow/$(1)/views$(if $(filter-out func,$(2)),_$(2)).sdc

# The top's timing views are written from the flat design of both levels (flow/views_flat.tcl), so
# that their clock tree path ends at the stripes' registers and the ports that meet a stripe are timed
# to its registers. The top's openroad sessions write the abstract and SPEF alone.
VIEW_FLAT_lsf_stripe := 0
VIEW_FLAT_larch_lsf := 1

# the databases that the views are written from, and the views; point them at copies for development
STRIPE_VIEW_RESULTS ?= $(STRIPE)/results
TOP_VIEW_RESULTS ?= $(TOP)/results
TOP_VIEWS ?= $(TOP)/views

# One openroad session with the flow's settings of level $(1): script $(2) on the database in $(3),
# with the views in $(4), its log in $(5)/$(6).log and the settings $(7). The top's flow names no
# typical libraries, so they are given here, the stripe's typical view among them.
view_session = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(LSF_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(abspath $(5)) RESULTS_DIR=$(abspath $(5)) LOG_DIR=$(abspath $(5)) REPORTS_DIR=$(abspath $(5)) \
	OBJECTS_DIR=$(abspath $(5)) NUM_CORES=$(VIEWS_THREADS) \
	TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $(if $(filter larch_lsf,$(1)),$(LSF_STRIPE_VIEWS)/lsf_stripe_typical.lib)' \
	run RUN_SCRIPT=$(LSF_ROOT)/$(2) RUN_LOG_NAME_STEM=$(6) \
	LSF_VIEW_RESULTS=$(abspath $(3)) LSF_VIEWS=$(abspath $(4)) $(7)

# One sta session on the flat design of the top: script $(1) on the database in $(2), with the views in
# $(3), its log in $(4)/$(5).log and the settings $(6). The stripe's views are those that the top's
# flow reads.
flat_view_session = mkdir -p $(4) && env LSF_ROOT=$(LSF_ROOT) FLOW_HOME=$(FLOW_HOME) \
	LSF_VIEW_RESULTS=$(abspath $(2)) LSF_VIEWS=$(abspath $(3)) LSF_STRIPE_VIEWS=$(abspath $(LSF_STRIPE_VIEWS)) $(6) \
	sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit $(LSF_ROOT)/$(1) > $(abspath $(4))/$(5).log 2>&1

# every view of level $(1) from the database in $(2) into $(3): one session a corner and timing mode,
# the func mode first since it writes the SPEF that the others read, then one session a mode
view_log = views_$(if $(filter-out func,$(1)),$(1)_)$(2)
define write_views
	rm -rf $(3)
	$(foreach timing,$(if $(filter 1,$(VIEW_FLAT_$(1))),func,$(VIEW_TIMINGS_$(1))),$(foreach corner,$(VIEW_CORNERS),$(call view_session,$(1),flow/views.tcl,$(2),$(3),$(3)/logs,$(call view_log,$(timing),$(corner)),LSF_VIEW_CORNER=$(corner) LSF_VIEW_TIMING=$(timing) LSF_VIEW_SDC=$(call view_sdc,$(1),$(timing)) LSF_VIEW_FLAT=$(VIEW_FLAT_$(1))) &&)) true
	$(if $(filter 1,$(VIEW_FLAT_$(1))),$(foreach timing,$(VIEW_TIMINGS_$(1)),$(foreach corner,$(VIEW_CORNERS),$(call flat_view_session,flow/views_flat.tcl,$(2),$(3),$(3)/logs,$(call view_log,$(timing),$(corner))_flat,DESIGN_NAME=$(1) LSF_VIEW_CORNER=$(corner) LSF_VIEW_TIMING=$(timing) LSF_VIEW_SDC=$(call view_sdc,$(1),$(timing))) &&)) true)
	$(foreach mode,$(VIEW_MODES),$(call view_session,$(1),flow/view_constraints.tcl,$(2),$(3),$(3)/logs,constraints_$(mode),LSF_VIEW_MODE=$(mode)) &&) true
	cp $(2)/6_final.v $(3)/$(1).v
	cp $(2)/6_final.gds $(3)/$(1).gds
endef

# the views of a level, file by file
view_files = $(1).lef $(1).gds $(1).v $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
	$(foreach timing,$(filter-out func,$(VIEW_TIMINGS_$(1))),$(foreach corner,$(VIEW_CORNERS),$(1)_$(timing)_$(corner).lib)) \
	$(foreach mode,$(VIEW_MODES),$(1)_$(mode).sdc)

.PHONY: stripe-view-files top-views top-view-files views-check views-check-stripe views-check-top \
	views-check-damaged handoff

stripe-view-files:
	$(call write_views,lsf_stripe,$(STRIPE_VIEW_RESULTS),$(STRIPE_VIEWS))

top-views: $(TOP_LAYOUT)
	$(MAKE) top-view-files

top-view-files:
	$(call write_views,larch_lsf,$(TOP_VIEW_RESULTS),$(TOP_VIEWS))

# Each level's views against its layout and timing: the sessions of scripts/views_check.tcl write the
# layout's own figures, and scripts/views_check.py compares. A session that fails leaves its figures
# out, and the comparison then fails.
VIEWS_CHECK := $(CHECKS)/views
VIEWS_CHECK_PARTS ?= lef netlist gds spef liberty sdc
VIEWS_CHECK_CORNERS ?= $(VIEW_CORNERS)
VIEWS_CHECK_MODES ?= $(VIEW_MODES)
# the timing modes of the Liberty views checked, all of the level's unless given
VIEWS_CHECK_TIMINGS ?=

# check_views LEVEL RESULTS VIEWS WORK
define check_views
	rm -rf $(4)
	mkdir -p $(4)
	-for corner in $(VIEWS_CHECK_CORNERS); do \
		$(call view_session,$(1),scripts/views_check.tcl,$(2),$(3),$(4),check_$$corner,LSF_VIEW_CORNER=$$corner LSF_VIEW_SDC=$(call view_sdc,$(1),func) LSF_CHECK_WORK=$(abspath $(4)) LSF_VIEW_FLAT=$(VIEW_FLAT_$(1))) > /dev/null; \
	done
	-$(if $(filter liberty,$(VIEWS_CHECK_PARTS)),$(if $(filter 1,$(VIEW_FLAT_$(1))),\
	$(foreach timing,$(or $(VIEWS_CHECK_TIMINGS),$(VIEW_TIMINGS_$(1))),for corner in $(VIEWS_CHECK_CORNERS); do \
		$(call flat_view_session,scripts/views_check.tcl,$(2),$(3),$(4),check_flat_$(timing)_$$corner,DESIGN_NAME=$(1) LSF_VIEW_CORNER=$$corner LSF_VIEW_TIMING=$(timing) LSF_VIEW_SDC=$(call view_sdc,$(1),$(timing)) LSF_CHECK_WORK=$(abspath $(4)) LSF_CHECK_FLAT=1); \
	done;),\
	$(foreach timing,$(filter-out func,$(or $(VIEWS_CHECK_TIMINGS),$(VIEW_TIMINGS_$(1)))),for corner in $(VIEWS_CHECK_CORNERS); do \
		$(call view_session,$(1),scripts/views_check.tcl,$(2),$(3),$(4),check_$(timing)_$$corner,LSF_VIEW_CORNER=$$corner LSF_VIEW_TIMING=$(timing) LSF_VIEW_SDC=$(call view_sdc,$(1),$(timing)) LSF_CHECK_WORK=$(abspath $(4)) LSF_VIEW_FLAT=0) > /dev/null; \
	done;)))
	-$(if $(filter sdc,$(VIEWS_CHECK_PARTS)),for mode in $(VIEWS_CHECK_MODES); do for source in signoff handoff; do \
		$(call view_session,$(1),scripts/views_check.tcl,$(2),$(3),$(4),check_$${mode}_$$source,LSF_VIEW_MODE=$$mode LSF_CHECK_SOURCE=$$source LSF_CHECK_WORK=$(abspath $(4))) > /dev/null; \
	done; done)
	$(PYTHON) scripts/views_check.py --level $(1) --views $(3) --results $(2) --work $(4) \
		--parts $(VIEWS_CHECK_PARTS) --corners $(VIEWS_CHECK_CORNERS) --modes $(VIEWS_CHECK_MODES) \
		--timings $(or $(VIEWS_CHECK_TIMINGS),$(VIEW_TIMINGS_$(1))) $(if $(filter 1,$(VIEW_FLAT_$(1))),--flat)
endef

views-check:
	@status=0; for level in stripe top; do $(MAKE) --no-print-directory views-check-$$level || status=1; done; exit $$status

views-check-stripe:
	$(call check_views,lsf_stripe,$(STRIPE_VIEW_RESULTS),$(STRIPE_VIEWS),$(VIEWS_CHECK)/lsf_stripe)

views-check-top:
	$(call check_views,larch_lsf,$(TOP_VIEW_RESULTS),$(TOP_VIEWS),$(VIEWS_CHECK)/larch_lsf)

# The top's views check once on each kind of damaged view, which it must fail; a folder of links to
# the good views with one file replaced stands for each. This target passes when every one fails.
VIEWS_DAMAGED := $(CHECKS)/damaged/views
views_damaged_folder = rm -rf $(VIEWS_DAMAGED)/$(1) && mkdir -p $(VIEWS_DAMAGED)/$(1) && \
	for file in $(call view_files,larch_lsf); do ln -s $(abspath $(TOP_VIEWS))/$$file $(VIEWS_DAMAGED)/$(1)/$$file; done && \
	rm $(VIEWS_DAMAGED)/$(1)/$(2)
views_damaged_check = ! $(MAKE) --no-print-directory views-check-top TOP_VIEWS=$(VIEWS_DAMAGED)/$(1) \
	VIEWS_CHECK=$(VIEWS_DAMAGED)/$(1)/check VIEWS_CHECK_PARTS="$(2)" VIEWS_CHECK_CORNERS="$(3)" \
	VIEWS_CHECK_TIMINGS=$(or $(4),func)

views-check-damaged:
	@echo "== the first pin of the LEF moved by one track"
	$(call views_damaged_folder,lef,larch_lsf.lef)
	awk '/^  PIN / && !seen { pin = 1; seen = 1 } pin && /^ *RECT / { $$3 = $$3 + 0.048; $$5 = $$5 + 0.048; pin = 0; print "        RECT  " $$2 " " $$3 " " $$4 " " $$5 " ;"; next } { print }' \
		$(TOP_VIEWS)/larch_lsf.lef > $(VIEWS_DAMAGED)/lef/larch_lsf.lef
	$(call views_damaged_check,lef,lef,typical)
	@echo "== the netlist without its first spine register"
	$(call views_damaged_folder,netlist,larch_lsf.v)
	awk '/^ SDFH/ && !done { skip = 1; done = 1 } !skip { print } skip && /\);$$/ { skip = 0 }' \
		$(TOP_VIEWS)/larch_lsf.v > $(VIEWS_DAMAGED)/netlist/larch_lsf.v
	$(call views_damaged_check,netlist,lef netlist,typical)
	@echo "== the stripe's GDS in place of the top's"
	$(call views_damaged_folder,gds,larch_lsf.gds)
	cp $(STRIPE_VIEWS)/lsf_stripe.gds $(VIEWS_DAMAGED)/gds/larch_lsf.gds
	$(call views_damaged_check,gds,lef gds,typical)
	@echo "== the slow SPEF cut after half of its nets"
	$(call views_damaged_folder,spef,larch_lsf_slow.spef)
	awk -v half=$$(( $$(grep -c '^\*D_NET' $(TOP_VIEWS)/larch_lsf_slow.spef) / 2 )) '/^\*D_NET/ { count++ } count > half { exit } { print }' \
		$(TOP_VIEWS)/larch_lsf_slow.spef > $(VIEWS_DAMAGED)/spef/larch_lsf_slow.spef
	$(call views_damaged_check,spef,lef spef,typical slow)
	@echo "== a fast view with the slow view's arcs, as several corners in one session give"
	$(call views_damaged_folder,liberty_corners,larch_lsf_fast.lib)
	sed 's/larch_lsf_slow/larch_lsf_fast/; s/nom_temperature *: .*/nom_temperature : 0.0;/; s/nom_voltage *: .*/nom_voltage : 0.77;/' \
		$(TOP_VIEWS)/larch_lsf_slow.lib > $(VIEWS_DAMAGED)/liberty_corners/larch_lsf_fast.lib
	$(call views_damaged_check,liberty_corners,lef liberty,typical fast)
	@echo "== a slow view written with a driving cell on clk"
	$(call views_damaged_folder,liberty_clock,larch_lsf_slow.lib)
	(cat flow/larch_lsf/views.sdc; echo "set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]") \
		> $(VIEWS_DAMAGED)/liberty_clock/views.sdc
	mkdir -p $(VIEWS_DAMAGED)/liberty_clock/written
	ln -s $(abspath $(TOP_VIEWS))/larch_lsf_slow.spef $(abspath $(TOP_VIEWS))/larch_lsf.lef $(VIEWS_DAMAGED)/liberty_clock/written/
	$(call flat_view_session,flow/views_flat.tcl,$(TOP_VIEW_RESULTS),$(VIEWS_DAMAGED)/liberty_clock/written,$(VIEWS_DAMAGED)/liberty_clock/written,views_slow_flat,DESIGN_NAME=larch_lsf LSF_VIEW_CORNER=slow LSF_VIEW_SDC=$(abspath $(VIEWS_DAMAGED))/liberty_clock/views.sdc)
	cp $(VIEWS_DAMAGED)/liberty_clock/written/larch_lsf_slow.lib $(VIEWS_DAMAGED)/liberty_clock/larch_lsf_slow.lib
	$(call views_damaged_check,liberty_clock,lef liberty,typical slow)
	@echo "== a slow shift view written with the func views' SDC"
	$(call views_damaged_folder,liberty_shift,larch_lsf_shift_slow.lib)
	mkdir -p $(VIEWS_DAMAGED)/liberty_shift/written
	ln -s $(abspath $(TOP_VIEWS))/larch_lsf_slow.spef $(abspath $(TOP_VIEWS))/larch_lsf.lef $(VIEWS_DAMAGED)/liberty_shift/written/
	$(call flat_view_session,flow/views_flat.tcl,$(TOP_VIEW_RESULTS),$(VIEWS_DAMAGED)/liberty_shift/written,$(VIEWS_DAMAGED)/liberty_shift/written,views_shift_slow_flat,DESIGN_NAME=larch_lsf LSF_VIEW_CORNER=slow LSF_VIEW_TIMING=shift LSF_VIEW_SDC=$(call view_sdc,larch_lsf,func))
	cp $(VIEWS_DAMAGED)/liberty_shift/written/larch_lsf_shift_slow.lib $(VIEWS_DAMAGED)/liberty_shift/larch_lsf_shift_slow.lib
	$(call views_damaged_check,liberty_shift,lef liberty,typical slow,shift)
	@echo "== a slow view written with the stripes as black boxes, its clock tree path ending at their clk pins"
	$(call views_damaged_folder,liberty_black_box,larch_lsf_slow.lib)
	$(call view_session,larch_lsf,flow/views.tcl,$(TOP_VIEW_RESULTS),$(VIEWS_DAMAGED)/liberty_black_box/written,$(VIEWS_DAMAGED)/liberty_black_box/written,views_slow,LSF_VIEW_CORNER=slow LSF_VIEW_SDC=$(call view_sdc,larch_lsf,func) LSF_VIEW_FLAT=0) > /dev/null
	cp $(VIEWS_DAMAGED)/liberty_black_box/written/larch_lsf_slow.lib $(VIEWS_DAMAGED)/liberty_black_box/larch_lsf_slow.lib
	$(call views_damaged_check,liberty_black_box,lef liberty,typical slow)
	@echo "== a slow view with its longest clock tree path 2% longer"
	$(call views_damaged_folder,liberty_tree,larch_lsf_slow.lib)
	awk '/timing_type : max_clock_tree_path;/ { tree = 1 } tree && /values\("/ { split($$0, part, "\""); \
		sub(/"[^"]*"/, sprintf("\"%.5f\"", part[2] * 1.02)) } /^      }$$/ { tree = 0 } { print }' \
		$(TOP_VIEWS)/larch_lsf_slow.lib > $(VIEWS_DAMAGED)/liberty_tree/larch_lsf_slow.lib
	! cmp -s $(TOP_VIEWS)/larch_lsf_slow.lib $(VIEWS_DAMAGED)/liberty_tree/larch_lsf_slow.lib
	$(call views_damaged_check,liberty_tree,lef liberty,typical slow)
	@echo "== the hand-off SDC of func with the level link's input budget at 350 ps"
	$(call views_damaged_folder,sdc,larch_lsf_func.sdc)
	sed 's/-max 450 \[get_ports {lk_valid lk_data\[\*\]}\]/-max 350 [get_ports {lk_valid lk_data[*]}]/' \
		$(TOP_VIEWS)/larch_lsf_func.sdc > $(VIEWS_DAMAGED)/sdc/larch_lsf_func.sdc
	! cmp -s $(TOP_VIEWS)/larch_lsf_func.sdc $(VIEWS_DAMAGED)/sdc/larch_lsf_func.sdc
	$(call views_damaged_check,sdc,lef sdc,typical) VIEWS_CHECK_MODES=func
	@echo "== the stripe's LEF with its obstructions ending 1 um short of the layout's top"
	rm -rf $(VIEWS_DAMAGED)/stripe_lef && mkdir -p $(VIEWS_DAMAGED)/stripe_lef && \
	for file in $(call view_files,lsf_stripe); do ln -s $(abspath $(STRIPE_VIEWS))/$$file $(VIEWS_DAMAGED)/stripe_lef/$$file; done && \
	rm $(VIEWS_DAMAGED)/stripe_lef/lsf_stripe.lef
	awk '/^  OBS/ { obs = 1 } obs && /^ *RECT / { $$5 = $$5 - 1.0; print "     RECT  " $$2 " " $$3 " " $$4 " " $$5 " ;"; next } { print }' \
		$(STRIPE_VIEWS)/lsf_stripe.lef > $(VIEWS_DAMAGED)/stripe_lef/lsf_stripe.lef
	! $(MAKE) --no-print-directory views-check-stripe STRIPE_VIEWS=$(VIEWS_DAMAGED)/stripe_lef \
		VIEWS_CHECK=$(VIEWS_DAMAGED)/stripe_lef/check VIEWS_CHECK_PARTS=lef VIEWS_CHECK_CORNERS=typical \
		> $(VIEWS_DAMAGED)/stripe_lef/check.log 2>&1
	grep "lef layout" $(VIEWS_DAMAGED)/stripe_lef/check.log
	grep -q "outside the LEF's" $(VIEWS_DAMAGED)/stripe_lef/check.log
	@echo "VIEWS CHECK DAMAGED: every damaged view failed"

# Both levels' views in one folder, a sub-folder a level, with a list of every file's name, size and
# sha256. A missing or empty view fails the target.
HANDOFF ?= build/handoff
handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/lsf_stripe $(HANDOFF)/larch_lsf
	@status=0; \
	for file in $(call view_files,lsf_stripe); do \
		if [ -s $(STRIPE_VIEWS)/$$file ]; then cp $(STRIPE_VIEWS)/$$file $(HANDOFF)/lsf_stripe/; \
		else echo "missing view $(STRIPE_VIEWS)/$$file"; status=1; fi; \
	done; \
	for file in $(call view_files,larch_lsf); do \
		if [ -s $(TOP_VIEWS)/$$file ]; then cp $(TOP_VIEWS)/$$file $(HANDOFF)/larch_lsf/; \
		else echo "missing view $(TOP_VIEWS)/$$file"; status=1; fi; \
	done; \
	exit $$status
	cd $(HANDOFF) && find lsf_stripe larch_lsf -type f | sort | while read file; do \
		printf '%s %s %s\n' "$$file" "$$(stat -c %s $$file)" "$$(sha256sum $$file | cut -d ' ' -f 1)"; \
	done > MANIFEST
	@echo "hand-off: $$(wc -l < $(HANDOFF)/MANIFEST) files in $(HANDOFF), listed in $(HANDOFF)/MANIFEST"
