# sign-off of every level, and the project's own checks that the signoff command does not make

CHECKS := build/checks
STA_JOBS ?= 3
SIGNOFF_JOBS ?= 3

# the hand-off views of the final stripe and the final top; point them at other copies for development
export LSF_STRIPE_NETLIST ?= $(LSF_ROOT)/build/flow/lsf_stripe/views/lsf_stripe.v
export LSF_STRIPE_SPEF ?= $(LSF_ROOT)/build/flow/lsf_stripe/views/lsf_stripe.spef
export LSF_TOP_NETLIST ?= $(LSF_ROOT)/build/flow/larch_lsf/results/6_final.v
export LSF_TOP_SPEF ?= $(LSF_ROOT)/build/flow/larch_lsf/results/6_final.spef

# --no-top-spef times the top without its parasitics, for development only
FLAT_OPTIONS ?=
FLAT_LEVEL ?= top
MEMORY_LEVEL ?= top
CLOCK_LEVELS ?= stripe top

STA_SESSIONS = $(PYTHON) scripts/sta_sessions.py --jobs $(STA_JOBS)

.PHONY: flat-timing input-hold-paths memory-paths clock-report vt-share signoff top-development-inputs \
	flat-timing-damaged input-hold-paths-damaged memory-paths-damaged clock-report-damaged vt-share-damaged

# both levels flat, in every mode at the slow and the fast corner; FLAT_LEVEL=stripe gives the stripe alone
flat-timing:
	$(STA_SESSIONS) --script scripts/flat_timing.tcl --check "FLAT TIMING" --level $(FLAT_LEVEL) \
		--modes func bist shift --corners slow fast --out $(CHECKS)/flat_timing/$(FLAT_LEVEL) $(FLAT_OPTIONS)

# A listing, not a check: each input port behind a hold buffer of the top, with its worst flat setup
# and hold slack in every mode at the slow and the fast corner. It fails only where it cannot list.
input-hold-paths:
	$(STA_SESSIONS) --script scripts/input_hold_paths.tcl --check "INPUT HOLD PATHS" --level top \
		--modes func bist shift --corners slow fast --out $(CHECKS)/input_hold_paths

# slack into and out of every macro in the function, flat at the slow corner; MEMORY_LEVEL=stripe
# gives the stripe alone
memory-paths:
	$(STA_SESSIONS) --script scripts/memory_paths.tcl --check "MEMORY PATHS" --level $(MEMORY_LEVEL) \
		--modes func --corners slow --out $(CHECKS)/memory_paths/$(MEMORY_LEVEL) $(FLAT_OPTIONS)

# clock slew, arrival and skew on each level's final layout, in every mode and corner
clock-report:
	@status=0; for level in $(CLOCK_LEVELS); do \
		$(STA_SESSIONS) --script scripts/clock_report.tcl --check "CLOCK REPORT" --level $$level \
			--modes func bist shift --corners slow typical fast --out $(CHECKS)/clock_report/$$level \
			$(FLAT_OPTIONS) || status=1; \
	done; exit $$status

vt-share:
	@status=0; for netlist in $(LSF_STRIPE_NETLIST) $(LSF_TOP_NETLIST); do \
		echo "$$netlist"; $(PYTHON) scripts/vt_share.py $$netlist || status=1; \
	done; exit $$status

# Every level is built to GDS, then signed off, then judged by the project's own checks. The stripe's
# sign-off runs beside the top's flow, and the own checks beside the top's sign-off, which needs the
# stripe's, and the power targets last, on both levels' sign-off reports. A failed step does not stop the
# others, so that one run reports every miss.
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS := views-check stripe-lef-kept top-pins-kept unloaded-cells flat-timing memory-paths clock-report scan-check \
	four-state vt-share bist-demo gate-activity
signoff:
	@mkdir -p build/signoff; status=0; failed=""; \
	fail() { status=1; failed="$$failed $$1"; }; \
	$(MAKE) stripe-views || fail stripe-views; \
	signoff run signoff/lsf_stripe.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/lsf_stripe \
		> build/signoff/lsf_stripe.log 2>&1 & stripe=$$!; \
	$(MAKE) top-views || fail top-views; \
	wait $$stripe || fail signoff:lsf_stripe; \
	signoff run signoff/larch_lsf.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/larch_lsf \
		> build/signoff/larch_lsf.log 2>&1 & top=$$!; \
	for check in $(SIGNOFF_CHECKS); do \
		$(MAKE) $$check || fail $$check; \
	done; \
	wait $$top || fail signoff:larch_lsf; \
	$(MAKE) power-target || fail power-target; \
	$(MAKE) handoff || fail handoff; \
	tail -n 3 build/signoff/lsf_stripe.log build/signoff/larch_lsf.log; \
	if [ $$status -eq 0 ]; then echo "MAKE SIGNOFF PASS"; else echo "MAKE SIGNOFF FAIL:$$failed"; fi; \
	exit $$status

# Development only: a netlist of the top as far as it is built, and a SPEF estimated from its placement,
# both from one copy of the database, for the checks before the top is routed and extracted.
TOP_DEVELOPMENT_ODB ?= build/flow/larch_lsf/results/5_1_grt.odb
DEVELOPMENT := $(CHECKS)/development
top-development-inputs:
	mkdir -p $(DEVELOPMENT)
	cp $(TOP_DEVELOPMENT_ODB) $(DEVELOPMENT)/larch_lsf.odb
	echo "read_liberty $(LSF_STRIPE_NETLIST:.v=_slow.lib)" > $(DEVELOPMENT)/write_inputs.tcl
	echo "read_db $(DEVELOPMENT)/larch_lsf.odb" >> $(DEVELOPMENT)/write_inputs.tcl
	echo "write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R} $(DEVELOPMENT)/larch_lsf.v" >> $(DEVELOPMENT)/write_inputs.tcl
	echo "source $(FLOW_HOME)/platforms/asap7/setRC.tcl" >> $(DEVELOPMENT)/write_inputs.tcl
	echo "estimate_parasitics -placement -spef_file $(DEVELOPMENT)/larch_lsf_estimate.spef" >> $(DEVELOPMENT)/write_inputs.tcl
	openroad -no_init -exit -threads 1 $(DEVELOPMENT)/write_inputs.tcl > $(DEVELOPMENT)/write_inputs.log

# Each check once on a damaged input, which it must fail. These targets pass when the check fails.
DAMAGED := $(CHECKS)/damaged

# every capacitance of the stripe's SPEF four times larger, and the SPEF cut after half of its nets
flat-timing-damaged:
	mkdir -p $(DAMAGED)
	awk '/^\*CAP/ { cap = 1; print; next } /^\*(RES|END)/ { cap = 0 } cap && NF >= 3 { $$NF = $$NF * 4 } { print }' \
		$(LSF_STRIPE_SPEF) > $(DAMAGED)/lsf_stripe_heavy.spef
	awk -v half=$$(( $$(grep -c '^\*D_NET' $(LSF_STRIPE_SPEF)) / 2 )) '/^\*D_NET/ { count++ } count > half { exit } { print }' \
		$(LSF_STRIPE_SPEF) > $(DAMAGED)/lsf_stripe_half.spef
	! LSF_STRIPE_SPEF=$(abspath $(DAMAGED))/lsf_stripe_heavy.spef $(STA_SESSIONS) \
		--script scripts/flat_timing.tcl --check "FLAT TIMING" --level stripe --modes func --corners slow \
		--out $(DAMAGED)/flat_timing_heavy
	! LSF_STRIPE_SPEF=$(abspath $(DAMAGED))/lsf_stripe_half.spef $(STA_SESSIONS) \
		--script scripts/flat_timing.tcl --check "FLAT TIMING" --level stripe --modes func --corners slow \
		--out $(DAMAGED)/flat_timing_half

# every hold buffer of the top renamed in its netlist and SPEF, so that the list finds none
input-hold-paths-damaged:
	mkdir -p $(DAMAGED)
	sed -E 's/\bhold([0-9]+)\b/delay\1/g' $(LSF_TOP_NETLIST) > $(DAMAGED)/larch_lsf_no_hold.v
	sed -E 's/\bhold([0-9]+)\b/delay\1/g' $(LSF_TOP_SPEF) > $(DAMAGED)/larch_lsf_no_hold.spef
	! LSF_TOP_NETLIST=$(abspath $(DAMAGED))/larch_lsf_no_hold.v LSF_TOP_SPEF=$(abspath $(DAMAGED))/larch_lsf_no_hold.spef \
		$(STA_SESSIONS) --script scripts/input_hold_paths.tcl --check "INPUT HOLD PATHS" --level top --modes func \
		--corners slow --out $(DAMAGED)/input_hold_paths
	grep -q "FAIL: no input port behind a hold buffer" $(DAMAGED)/input_hold_paths/input_hold_paths_top_func_slow.log

# the first 256x64 macro deleted from the stripe's netlist
memory-paths-damaged:
	mkdir -p $(DAMAGED)
	awk '/^ fakeram_256x64 / && !done { skip = 1; done = 1 } !skip { print } skip && /\);$$/ { skip = 0 }' \
		$(LSF_STRIPE_NETLIST) > $(DAMAGED)/lsf_stripe_macro_removed.v
	! LSF_STRIPE_NETLIST=$(abspath $(DAMAGED))/lsf_stripe_macro_removed.v $(STA_SESSIONS) \
		--script scripts/memory_paths.tcl --check "MEMORY PATHS" --level stripe --modes func --corners slow \
		--out $(DAMAGED)/memory_paths

# the clock tree's root buffer replaced by the weakest buffer of the kit
clock-report-damaged:
	mkdir -p $(DAMAGED)
	sed -E 's/^ BUF[A-Za-z0-9]*_ASAP7_75t_[LRS]+ clkbuf_0_clk \(/ HB1xp67_ASAP7_75t_R clkbuf_0_clk (/' \
		$(LSF_STRIPE_NETLIST) > $(DAMAGED)/lsf_stripe_weak_root.v
	! LSF_STRIPE_NETLIST=$(abspath $(DAMAGED))/lsf_stripe_weak_root.v $(STA_SESSIONS) \
		--script scripts/clock_report.tcl --check "CLOCK REPORT" --level stripe --modes func --corners typical \
		--out $(DAMAGED)/clock_report

# every LVT and RVT cell of the top's netlist renamed to its SLVT flavour
vt-share-damaged:
	mkdir -p $(DAMAGED)
	sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /g; s/_ASAP7_75t_R /_ASAP7_75t_SL /g' $(LSF_TOP_NETLIST) > $(DAMAGED)/larch_lsf_all_slvt.v
	! $(PYTHON) scripts/vt_share.py $(DAMAGED)/larch_lsf_all_slvt.v
