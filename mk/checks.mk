# the project's own checks on the built levels

SCAN_WORK ?= build/checks/scan
STRIPE_SCAN_ODB ?= build/flow/lsf_stripe/results/6_final.odb
STRIPE_SCAN_CHAINS ?= build/flow/lsf_stripe/reports/scan_chains.txt
SCAN_MODELS := --model tb/lsf_tb_pkg.sv --model tb/models/fakeram_array.sv --model tb/models/fakeram_256x128.sv --model tb/models/fakeram_256x64.sv

.PHONY: scan-check stripe-scan-check top-scan-check top-scan-check-damaged top-scan-check-swapped

# both levels; a failure of one does not stop the other
scan-check:
	@status=0; for check in stripe-scan-check top-scan-check; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; exit $$status

# a shift through every chain of the stripe's final database, failing on a wrong bit
stripe-scan-check:
	mkdir -p $(SCAN_WORK)
	echo "read_db $(STRIPE_SCAN_ODB)" > $(SCAN_WORK)/write_netlist.tcl
	echo "write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $(SCAN_WORK)/lsf_stripe.v" >> $(SCAN_WORK)/write_netlist.tcl
	openroad -no_init -exit $(SCAN_WORK)/write_netlist.tcl > $(SCAN_WORK)/write_netlist.log
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_WORK)/lsf_stripe.v --top lsf_stripe \
		--chains-report $(STRIPE_SCAN_CHAINS) \
		--enable scan_en --scan-in scan_in --scan-out scan_out $(SCAN_MODELS) --work $(SCAN_WORK)

TOP_SCAN_WORK ?= build/checks/top_scan
TOP_SCAN_NETLIST ?= build/flow/larch_lsf/results/6_final.v
TOP_SCAN_STRIPE_NETLIST ?= build/flow/lsf_stripe/views/lsf_stripe.v
TOP_SCAN_CHAINS ?= build/flow/larch_lsf/reports/scan_chains.txt

# Stripe s carries the top's scan ports 12s to 12s+11 through u_stripe<s>, as the interface document
# gives them; the spine's report numbers its own four chains.
STRIPE_SCAN_FIRST := u_stripe0=0 u_stripe1=12 u_stripe2=24 u_stripe3=36

# top_scan_shift NETLIST WORK: the top in shift mode with the four stripes' netlists
define top_scan_shift
	$(PYTHON) scripts/scan_shift.py --netlist $(1) --netlist $(TOP_SCAN_STRIPE_NETLIST) --top larch_lsf \
		--chains-report $(TOP_SCAN_CHAINS) \
		$(foreach stripe,$(STRIPE_SCAN_FIRST),--block-chains $(STRIPE_SCAN_CHAINS) $(subst =, ,$(stripe))) \
		--clock scan_clk --hold "clk=1'b0" --hold "tst_mode=1'b1" \
		--enable tst_scan_en --scan-in tst_si --scan-out tst_so $(SCAN_MODELS) --work $(2)
endef

# a shift through all 52 chains of the top's final netlist, from tst_si to tst_so
top-scan-check:
	mkdir -p $(TOP_SCAN_WORK)
	$(call top_scan_shift,$(TOP_SCAN_NETLIST),$(TOP_SCAN_WORK))

# The top's netlist with the last scan output of u_stripe2 left open, so that tst_so[35] loses its
# driver. The target passes only when the check runs and reports wrong bits.
top-scan-check-damaged:
	mkdir -p $(TOP_SCAN_WORK)_damaged
	awk '/^ lsf_stripe u_stripe2 / { print " wire scan_out_cut;"; inside = 1 } \
		inside && sub(/\.scan_out\(\{[^,]*,/, ".scan_out({scan_out_cut,") { inside = 0; cut = 1 } \
		{ print } END { exit !cut }' $(TOP_SCAN_NETLIST) > $(TOP_SCAN_WORK)_damaged/larch_lsf_cut.v
	! $(call top_scan_shift,$(TOP_SCAN_WORK)_damaged/larch_lsf_cut.v,$(TOP_SCAN_WORK)_damaged) \
		> $(TOP_SCAN_WORK)_damaged/scan_shift.log 2>&1
	cat $(TOP_SCAN_WORK)_damaged/scan_shift.log
	grep -q "^SCAN SHIFT FAIL" $(TOP_SCAN_WORK)_damaged/scan_shift.log

# The top's netlist with the scan inputs and outputs of u_stripe1 and u_stripe2 exchanged, so that
# chains 12 to 23 pass u_stripe2 and chains 24 to 35 pass u_stripe1. The shift passes, because the
# stripes' chains have equal lengths, and the target passes only when the trace fails.
top-scan-check-swapped:
	mkdir -p $(TOP_SCAN_WORK)_swapped
	perl -0777 -ne '$$swapped = s/(lsf_stripe u_stripe1 [^;]*?\.scan_in\()(\{[^}]*\})([^;]*?\.scan_out\()(\{[^}]*\})(.*?lsf_stripe u_stripe2 [^;]*?\.scan_in\()(\{[^}]*\})([^;]*?\.scan_out\()(\{[^}]*\})/$$1$$6$$3$$8$$5$$2$$7$$4/s; \
		print; exit !$$swapped' $(TOP_SCAN_NETLIST) > $(TOP_SCAN_WORK)_swapped/larch_lsf_swapped.v
	! $(call top_scan_shift,$(TOP_SCAN_WORK)_swapped/larch_lsf_swapped.v,$(TOP_SCAN_WORK)_swapped) \
		> $(TOP_SCAN_WORK)_swapped/scan_shift.log 2>&1
	cat $(TOP_SCAN_WORK)_swapped/scan_shift.log
	grep -q "^SCAN TRACE FAIL" $(TOP_SCAN_WORK)_swapped/scan_shift.log
	grep -q "^SCAN SHIFT PASS" $(TOP_SCAN_WORK)_swapped/scan_shift.log

FOUR_STATE_WORK := build/checks/four_state
FOUR_STATE_NETLISTS ?= build/flow/lsf_stripe/results/1_2_yosys.v build/flow/larch_lsf/results/1_2_yosys.v

.PHONY: four-state

# Icarus on the synthesized netlists of both levels, from reset with every input at 0:
# no control output may be unknown. The RTL is not used, because its if statements
# would hide an unknown.
four-state:
	mkdir -p $(FOUR_STATE_WORK)
	$(PYTHON) scripts/kit_cells.py $(FOUR_STATE_WORK)/cells.v
	iverilog -g2012 -o $(FOUR_STATE_WORK)/four_state.vvp -s four_state_tb \
		tb/lsf_tb_pkg.sv tb/models/fakeram_array.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
		$(FOUR_STATE_WORK)/cells.v $(FOUR_STATE_NETLISTS) tests/four_state/four_state_tb.sv
	vvp -n $(FOUR_STATE_WORK)/four_state.vvp | tee $(FOUR_STATE_WORK)/four_state.log
	grep -q "^FOUR STATE PASS" $(FOUR_STATE_WORK)/four_state.log

VERILATOR ?= verilator
BIST_DEMO_WORK ?= build/checks/bist_demo
BIST_DEMO_JOBS ?= 4
BIST_DEMO_TOP_NETLIST ?= build/flow/larch_lsf/results/6_final.v
BIST_DEMO_STRIPE_NETLIST ?= build/flow/lsf_stripe/views/lsf_stripe.v
BIST_DEMO_MODELS := tb/lsf_tb_pkg.sv tb/models/fakeram_array.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv
BIST_DEMO_FLAGS := --binary --timing -j $(BIST_DEMO_JOBS) -Wno-fatal -Wno-lint -Wno-style --top-module bist_demo_tb

# one read bit stuck, in kernel macro 3 of stripe 2 (east) and in level macro 7 of stripe 0 (west)
BIST_DEMO_KERNEL_FAULT := +fault_stripe=2 +fault_macro=3 +stuck_bit=77 +stuck_value=1
BIST_DEMO_LEVEL_FAULT := +fault_stripe=0 +fault_macro=7 +stuck_bit=5 +stuck_value=0

.PHONY: bist-demo bist-demo-damaged

# bist_demo_build FOLDER DESIGN: the bench on the RTL or on the netlists, with the kit cells in every flavour
# The kit's flip-flop primitives update at once under Verilator, so a flop that drives a clock gate's
# enable would reach the other flops at the same edge. The cells are written with nonblocking flops.
define bist_demo_build
	mkdir -p $(1)
	$(PYTHON) scripts/kit_cells.py --nonblocking $(1)/cells.v
	$(VERILATOR) $(BIST_DEMO_FLAGS) -Mdir $(1)/obj $(BIST_DEMO_MODELS) $(2) -v $(1)/cells.v \
		tests/bist_demo/bist_demo_tb.sv > $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; exit 1)
endef

# bist_demo_run FOLDER NAME ARGUMENTS: passes when the run ends with BIST DEMO PASS
define bist_demo_run
	( timeout 1800 $(1)/obj/Vbist_demo_tb $(3) > $(1)/$(2).log 2>&1; \
	grep -E '^(fault|FIGURE|BIST_FAIL|stripe|ERROR)' $(1)/$(2).log; \
	test "$$(grep -v '^- ' $(1)/$(2).log | tail -n 1)" = "BIST DEMO PASS" )
endef

# A BIST run with one stuck bit, on the RTL and on the top's final netlist with the stripes' final
# netlists: the run ends within 40,000 cycles and only the faulted macro's flag reads as failing.
bist-demo:
	$(call bist_demo_build,$(BIST_DEMO_WORK)/rtl,$(RTL_FILES))
	@echo "RTL"
	@$(call bist_demo_run,$(BIST_DEMO_WORK)/rtl,kernel_fault,$(BIST_DEMO_KERNEL_FAULT))
	@$(call bist_demo_run,$(BIST_DEMO_WORK)/rtl,level_fault,$(BIST_DEMO_LEVEL_FAULT))
	$(call bist_demo_build,$(BIST_DEMO_WORK)/netlist,$(BIST_DEMO_TOP_NETLIST) $(BIST_DEMO_STRIPE_NETLIST))
	@echo "final netlists"
	@$(call bist_demo_run,$(BIST_DEMO_WORK)/netlist,kernel_fault,$(BIST_DEMO_KERNEL_FAULT))
	@$(call bist_demo_run,$(BIST_DEMO_WORK)/netlist,level_fault,$(BIST_DEMO_LEVEL_FAULT))

# The RTL run twice more, expecting the flag in stripe 1 rather than stripe 2, and with a limit of
# 20,000 cycles, below the run's length. Each must fail.
bist-demo-damaged:
	$(call bist_demo_build,$(BIST_DEMO_WORK)/rtl,$(RTL_FILES))
	@! $(call bist_demo_run,$(BIST_DEMO_WORK)/rtl,wrong_macro,$(BIST_DEMO_KERNEL_FAULT) +expect_stripe=1)
	grep -q "macro 3 of stripe 1 reads pass, expected fail" $(BIST_DEMO_WORK)/rtl/wrong_macro.log
	@! $(call bist_demo_run,$(BIST_DEMO_WORK)/rtl,short_limit,$(BIST_DEMO_KERNEL_FAULT) +cycle_limit=20000)
	grep -q "over the limit of 20000" $(BIST_DEMO_WORK)/rtl/short_limit.log
