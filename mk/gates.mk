# Open cycles of the stripe's register clock gates in the bench's workload and BIST runs, each
# judged against its gate's rule by a monitor bound in from outside the locked bench. The pixel
# band is that of the power runs. The damaged case holds one gate's enable high and passes only
# when the check fails on that gate alone.
GATE_OUT := build/gate_activity
GATE_JOBS ?= 3
GATE_RUNS := workload bist
GATE_FORCED := larch_lsf_tb.dut.u_stripe2.u_config.u_shadow_gate

GATE_FLAGS := --binary --timing -j $(GATE_JOBS) --timescale 1ns/1ps --x-initial unique --x-assign unique \
	-Wno-fatal -Wno-lint -Wno-style --top-module $(BENCH_TOP)

.PHONY: gate-activity gate-activity-damaged

# gate_build FOLDER EXTRA: the bench with the monitor bound in
define gate_build
	test -n "$(POWER_FROM_NS)" -a -n "$(POWER_TO_NS)" || { echo "FAIL the pixel band is not read from signoff/lsf_stripe_band.toml"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)
	$(VERILATOR) $(GATE_FLAGS) -Mdir $(1)/obj rtl/lsf_pkg.sv $(BENCH_UNITS) $(BENCH_SOURCES) $(BENCH_CELLS) \
		tests/power/gate_monitor.sv $(2) > $(1)/build.log 2>&1 \
		|| { grep -m 10 "%Error" $(1)/build.log; echo "FAIL the bench with the gate monitor does not build; see $(1)/build.log"; exit 1; }
endef

# gate_runs FOLDER RUNS: each run with the band counted, its end left to the judgement
gate_runs = for run in $(2); do \
		timeout 600 $(1)/obj/V$(BENCH_TOP) +verilator+seed+1 +test=$$run +seed=1 +period_ns=1 \
			+gate_from_ns=$(POWER_FROM_NS) +gate_to_ns=$(POWER_TO_NS) > $(1)/$$run.log 2>&1 \
			|| echo "run $$run ended with status $$?"; \
	done

# gate_judge FOLDER RUNS
gate_judge = $(PYTHON) tests/power/gate_activity.py --from-ns $(POWER_FROM_NS) --to-ns $(POWER_TO_NS) \
	--out $(1)/gates.tsv $(foreach run,$(2),$(run)=$(1)/$(run).log) > $(1)/gate_activity.txt 2>&1

gate-activity:
	$(call gate_build,$(GATE_OUT))
	$(call gate_runs,$(GATE_OUT),$(GATE_RUNS))
	status=0; $(call gate_judge,$(GATE_OUT),$(GATE_RUNS)) || status=1; cat $(GATE_OUT)/gate_activity.txt; exit $$status

gate-activity-damaged:
	$(call gate_build,$(GATE_OUT)_damaged,-DGATE_FORCED=$(GATE_FORCED) tests/power/gate_damage.sv)
	$(call gate_runs,$(GATE_OUT)_damaged,workload)
	status=0; $(call gate_judge,$(GATE_OUT)_damaged,workload) || status=1; cat $(GATE_OUT)_damaged/gate_activity.txt; \
		test $$status = 1 || { echo "gate-activity-damaged: the check passes with $(GATE_FORCED) held open"; exit 1; }
	grep -q -F "FAIL run workload: $(GATE_FORCED) (shadow) is open in" $(GATE_OUT)_damaged/gate_activity.txt
	! grep "^FAIL" $(GATE_OUT)_damaged/gate_activity.txt | grep -v -F "$(GATE_FORCED)"
	@echo "gate-activity-damaged: the check fails on $(GATE_FORCED) alone"
