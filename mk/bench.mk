BENCH_DIR := build/bench
BENCH_TOP := larch_lsf_tb
BENCH_JOBS ?= 4
PYTHON ?= python3
VERILATOR ?= verilator

BENCH_PACKAGES := rtl/lsf_pkg.sv
BENCH_UNITS = $(filter-out $(BENCH_PACKAGES),$(sort $(wildcard rtl/*.sv)))
BENCH_SOURCES := tb/lsf_tb_pkg.sv tb/models/fakeram_array.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
	tb/larch_lsf_tb.sv
BENCH_CASES := $(wildcard tests/cases/*.hex)
BENCH_RUNS := test=workload,seed=1 test=boundaries,seed=1 test=stall,seed=1 \
	test=stall,seed=2 test=bist,seed=1 test=bist_fault,seed=1 test=bist_fault,seed=2 \
	test=config,seed=1 test=reset,seed=1 test=reset,seed=2 test=reset,seed=3 test=edges,seed=1 \
	test=bist_stall,seed=1
BENCH_LANES := 9 10

# kit cells behind the clock wrappers, read from the installed kit
BENCH_CELLS := $(addprefix -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
	AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
BENCH_FLAGS := --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	--top-module $(BENCH_TOP)

.PHONY: cases bench bench-lanes bench-one test-model

cases:
	$(PYTHON) model/lsf_cases.py

test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

# build one bench: $(1) folder, $(2) RTL folder
define bench_build
	mkdir -p $(1)
	$(VERILATOR) $(BENCH_FLAGS) -Mdir $(1)/obj $(2)/lsf_pkg.sv \
		$(filter-out $(2)/lsf_pkg.sv,$(sort $(wildcard $(2)/*.sv))) $(BENCH_SOURCES) $(BENCH_CELLS) \
		> $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; exit 1)
endef

# run every run of one bench and fail unless each ends with BENCH PASS, before
# the simulator's own closing report
define bench_run
	@status=0; for run in $(BENCH_RUNS); do \
		args=$$(echo $$run | sed 's/^/+/; s/,/ +/g'); \
		log=$(1)/$$(echo $$run | tr '=,' '-_').log; \
		timeout 120 $(1)/obj/V$(BENCH_TOP) $$args +period_ns=1.0 > $$log 2>&1; \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		if [ "$$last" = "BENCH PASS" ]; then result=pass; else result=FAIL; status=1; fi; \
		printf '%-28s %-4s %s\n' "$$run" "$$result" "$$(grep '^FIGURE' $$log | grep -v cycles | tr '\n' ' ')"; \
	done; exit $$status
endef

bench: $(BENCH_CASES)
	$(call bench_build,$(BENCH_DIR)/lanes8,rtl)
	$(call bench_run,$(BENCH_DIR)/lanes8)

bench-lanes: $(BENCH_CASES)
	@status=0; for lanes in $(BENCH_LANES); do \
		dir=$(BENCH_DIR)/lanes$$lanes; \
		rm -rf $$dir/rtl; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
		sed -i "s/localparam int LANES = [0-9]*;/localparam int LANES = $$lanes;/" $$dir/rtl/lsf_pkg.sv; \
		grep -q "localparam int LANES = $$lanes;" $$dir/rtl/lsf_pkg.sv || { echo "LANES not set in $$dir"; exit 1; }; \
		echo "LANES = $$lanes"; \
		$(MAKE) --no-print-directory bench-one BENCH_ONE=$$dir BENCH_RTL=$$dir/rtl || status=1; \
	done; exit $$status

bench-one:
	$(call bench_build,$(BENCH_ONE),$(BENCH_RTL))
	$(call bench_run,$(BENCH_ONE))
