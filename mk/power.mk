# Power of a built release: sign-off's power check over the workload's pixel band, the power
# tables grouped by unit, the registers' activity in the band and leakage at SS. POWER_BUILD is
# the build root that holds flow/ and signoff/ of the release, and POWER_COMMIT its commit.
# Release 1.2 is measured with POWER_BUILD at the build of run signoff_5, POWER_COMMIT=93d2069
# and POWER_NAME=release_1.2. The working tree's own build is measured with POWER_BUILD=build
# and POWER_COMMIT=HEAD.

POWER_BUILD ?= build
POWER_COMMIT ?= HEAD
POWER_NAME ?= current
POWER_JOBS ?= 3
POWER_OUT := $(abspath build/power/$(POWER_NAME))
POWER_TREE := $(POWER_OUT)/tree
POWER_UNITS := $(POWER_OUT)/units
POWER_LEVELS := lsf_stripe larch_lsf

# the band's times, as the band configurations give them
POWER_FROM_NS = $(shell sed -n 's/^from_ns = //p' signoff/lsf_stripe_band.toml)
POWER_TO_NS = $(shell sed -n 's/^to_ns = //p' signoff/lsf_stripe_band.toml)

# power_need FILES: stop on the first input that is missing or empty
power_need = @for file in $(1); do test -s $$file || { echo "power: missing $$file"; exit 1; }; done

# The working tree's own build is measured from the working tree, uncommitted changes included,
# which an archive of HEAD would leave out. Any other build is measured from an archive of
# POWER_COMMIT.
POWER_OWN := $(filter $(realpath build),$(realpath $(POWER_BUILD)))
POWER_ROOT := $(if $(POWER_OWN),$(CURDIR),$(POWER_TREE))
power_root_own = test "$(POWER_COMMIT)" = HEAD || { echo "power: POWER_BUILD is the working tree's own build, so POWER_COMMIT must be HEAD"; exit 1; }
power_root_tree = test "$$(cat $(POWER_OUT)/tree.commit 2>/dev/null)" = "$$(git rev-parse $(POWER_COMMIT))" || $(MAKE) --no-print-directory power-tree
power_root = $(if $(POWER_OWN),$(power_root_own),$(power_root_tree))

power_final = $(POWER_BUILD)/flow/$(1)/results/6_final.v
power_lef = $(if $(filter larch_lsf,$(1)),--lef $(POWER_BUILD)/flow/lsf_stripe/views/lsf_stripe.lef)

.PHONY: power-baseline power-tree power-band power-units register-activity leakage-ss power-damaged \
	release-1.2-power power-target power-target-damaged

power-baseline: power-units register-activity leakage-ss

# A checkout of POWER_COMMIT whose build/flow is that of POWER_BUILD, so that the level
# configurations read the release's databases. Sign-off writes only into its --out folder.
power-tree:
	$(call power_need,$(foreach level,$(POWER_LEVELS),$(POWER_BUILD)/flow/$(level)/results/6_final.odb))
	rm -rf $(POWER_TREE) $(POWER_OUT)/root
	mkdir -p $(POWER_TREE) $(POWER_OUT)/root
	git archive $(POWER_COMMIT) | tar -x -C $(POWER_TREE)
	cp signoff/lsf_stripe_band.toml signoff/larch_lsf_band.toml $(POWER_TREE)/signoff/
	ln -s $(abspath $(POWER_BUILD))/flow $(POWER_OUT)/root/flow
	ln -s $(POWER_OUT)/root $(POWER_TREE)/build
	git rev-parse $(POWER_COMMIT) > $(POWER_OUT)/tree.commit

# the band at both levels, by sign-off's power check with the band's window
power-band: $(foreach level,$(POWER_LEVELS),$(POWER_OUT)/$(level)_band/power/instances.tsv)

$(POWER_OUT)/larch_lsf_band/power/instances.tsv: | $(POWER_OUT)/lsf_stripe_band/power/instances.tsv

$(POWER_OUT)/%_band/power/instances.tsv: $(POWER_BUILD)/flow/%/results/6_final.odb
	$(power_root)
	mkdir -p $(POWER_OUT)
	cd $(POWER_ROOT) && signoff run signoff/$*_band.toml --only power -j $(POWER_JOBS) --out $(POWER_OUT)/$*_band \
		> $(POWER_OUT)/$*_band.log 2>&1 || { cat $(POWER_OUT)/$*_band.log; exit 1; }
	cat $(POWER_OUT)/$*_band.log
	grep -q "^PASS  power" $(POWER_OUT)/$*_band.log

# power_units LEVEL RUN NAME: one power table of a level grouped by unit, with the run's figures
define power_units
	$(call power_need,$(2)/power/instances.tsv $(2)/power/clocks.log $(2)/report.json $(call power_final,$(1)))
	$(PYTHON) scripts/power_units.py $(2)/power/instances.tsv $(call power_final,$(1)) $(call power_lef,$(1)) \
		--report $(2)/report.json --title "$(3)" --out $(POWER_UNITS)/$(1)_$(3).tsv > $(POWER_UNITS)/$(1)_$(3).txt
	cat $(POWER_UNITS)/$(1)_$(3).txt
endef

# the whole run from sign-off's own tables, and the band
power-units: power-band
	mkdir -p $(POWER_UNITS)
	$(call power_units,lsf_stripe,$(POWER_BUILD)/signoff/lsf_stripe,whole)
	$(call power_units,lsf_stripe,$(POWER_OUT)/lsf_stripe_band,band)
	$(call power_units,larch_lsf,$(POWER_BUILD)/signoff/larch_lsf,whole)
	$(call power_units,larch_lsf,$(POWER_OUT)/larch_lsf_band,band)

# each named register of the final netlist with its clock gate
$(POWER_UNITS)/%_registers.tsv:
	$(call power_need,$(POWER_BUILD)/signoff/$*/power/instances.tsv $(POWER_BUILD)/signoff/$*/power/clocks.log $(call power_final,$*))
	mkdir -p $(POWER_UNITS)
	$(PYTHON) scripts/power_units.py $(POWER_BUILD)/signoff/$*/power/instances.tsv $(call power_final,$*) $(call power_lef,$*) \
		--registers $@ > /dev/null

# share of the band's cycles in which each register group takes a new value, on the RTL of POWER_COMMIT
register-activity: $(POWER_UNITS)/lsf_stripe_registers.tsv $(POWER_UNITS)/larch_lsf_registers.tsv
	$(power_root)
	cd $(POWER_ROOT) && $(PYTHON) $(CURDIR)/tests/power/register_activity.py \
		--stripe $(POWER_UNITS)/lsf_stripe_registers.tsv --top $(POWER_UNITS)/larch_lsf_registers.tsv \
		--from-ns $(POWER_FROM_NS) --to-ns $(POWER_TO_NS) --jobs $(POWER_JOBS) --build $(POWER_OUT)/registers \
		--out $(POWER_OUT)/registers_band.tsv > $(POWER_OUT)/registers_band.txt
	cat $(POWER_OUT)/registers_band.txt

# The kit's SS views are characterized at 0.63 V and 100 C. The fakeram macros have one view only,
# at 0.7 V and 25 C, so their leakage stays at that figure.
POWER_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
POWER_SS_LIBS := $(foreach family,AO INVBUF OA SEQ SIMPLE,$(foreach flavour,RVT LVT SLVT, \
	$(wildcard $(POWER_NLDM)/asap7sc7p5t_$(family)_$(flavour)_SS_nldm_*.lib*))) \
	$(POWER_NLDM)/fakeram_256x128.lib $(POWER_NLDM)/fakeram_256x64.lib
power_ss_libs = $(POWER_SS_LIBS) $(if $(filter larch_lsf,$(1)),$(POWER_BUILD)/flow/lsf_stripe/views/lsf_stripe_slow.lib)

# power_leakage LEVEL LIBRARIES TABLE: every instance's leakage from the level's final database
define power_leakage
	LEAKAGE_LIBS="$(2)" LEAKAGE_DB=$(POWER_BUILD)/flow/$(1)/results/6_final.odb LEAKAGE_TABLE=$(3) \
		openroad -no_init -no_splash -threads 1 -exit scripts/power_leakage.tcl > $(3:.tsv=.log) 2>&1 \
		|| { tail -5 $(3:.tsv=.log); exit 1; }
endef

# power_leakage_units LEVEL: the leakage table grouped by unit, with sign-off's classes of cells
define power_leakage_units
	$(call power_need,$(POWER_BUILD)/signoff/$(1)/power/clocks.log)
	$(PYTHON) scripts/power_units.py $(POWER_OUT)/leakage/$(1).tsv $(call power_final,$(1)) $(call power_lef,$(1)) \
		--categories $(POWER_BUILD)/signoff/$(1)/power/clocks.log --title "leakage at SS" \
		--out $(POWER_UNITS)/$(1)_leakage_ss.tsv > $(POWER_UNITS)/$(1)_leakage_ss.txt
	cat $(POWER_UNITS)/$(1)_leakage_ss.txt
endef

leakage-ss:
	test $(words $(POWER_SS_LIBS)) -eq 17
	$(call power_need,$(POWER_SS_LIBS) $(foreach level,$(POWER_LEVELS),$(POWER_BUILD)/flow/$(level)/results/6_final.odb))
	mkdir -p $(POWER_OUT)/leakage $(POWER_UNITS)
	$(call power_leakage,lsf_stripe,$(call power_ss_libs,lsf_stripe),$(POWER_OUT)/leakage/lsf_stripe.tsv)
	$(call power_leakage_units,lsf_stripe)
	$(call power_leakage,larch_lsf,$(call power_ss_libs,larch_lsf),$(POWER_OUT)/leakage/larch_lsf.tsv)
	$(call power_leakage_units,larch_lsf)

# The grouping, the activity count and the leakage run on damaged inputs: a table against the
# other level's netlist, a table with an unreadable figure, one with an instance missing, a
# register that the design does not hold, and the SS views without the sequential cells. The
# target passes only when each of them fails with its own message.
POWER_DAMAGED := $(POWER_OUT)/damaged
POWER_STRIPE_TABLE := $(POWER_BUILD)/signoff/lsf_stripe/power/instances.tsv

power-damaged: $(POWER_UNITS)/lsf_stripe_registers.tsv $(POWER_UNITS)/larch_lsf_registers.tsv
	$(call power_need,$(POWER_STRIPE_TABLE) $(call power_final,lsf_stripe) $(call power_final,larch_lsf))
	mkdir -p $(POWER_DAMAGED)
	! $(PYTHON) scripts/power_units.py $(POWER_STRIPE_TABLE) $(call power_final,larch_lsf) $(call power_lef,larch_lsf) \
		--categories $(dir $(POWER_STRIPE_TABLE))clocks.log > $(POWER_DAMAGED)/other_level.log 2>&1
	grep -q "the table and .* differ" $(POWER_DAMAGED)/other_level.log
	cp $(dir $(POWER_STRIPE_TABLE))clocks.log $(POWER_DAMAGED)/clocks.log
	awk -F'\t' 'BEGIN { OFS = "\t" } NR == 100 { $$5 = "1.0e-9x" } { print }' $(POWER_STRIPE_TABLE) > $(POWER_DAMAGED)/unread.tsv
	! $(PYTHON) scripts/power_units.py $(POWER_DAMAGED)/unread.tsv $(call power_final,lsf_stripe) > $(POWER_DAMAGED)/unread.log 2>&1
	grep -q "line 100: not an instance with four powers" $(POWER_DAMAGED)/unread.log
	awk -F'\t' '$$1 !~ /^_[0-9]+_$$/ || ++count != 7' $(POWER_STRIPE_TABLE) > $(POWER_DAMAGED)/missing.tsv
	! $(PYTHON) scripts/power_units.py $(POWER_DAMAGED)/missing.tsv $(call power_final,lsf_stripe) > $(POWER_DAMAGED)/missing.log 2>&1
	grep -q "1 only in the netlist" $(POWER_DAMAGED)/missing.log
	sed '2s/\t[^\t]*\t/\tu_config.shadow_spare\t/' $(POWER_UNITS)/lsf_stripe_registers.tsv > $(POWER_DAMAGED)/registers.tsv
	$(power_root)
	! (cd $(POWER_ROOT) && $(PYTHON) $(CURDIR)/tests/power/register_activity.py --stripe $(POWER_DAMAGED)/registers.tsv \
		--top $(POWER_UNITS)/larch_lsf_registers.tsv --from-ns $(POWER_FROM_NS) --to-ns $(POWER_TO_NS) --jobs $(POWER_JOBS) \
		--build $(POWER_DAMAGED)/registers) > $(POWER_DAMAGED)/registers.log 2>&1
	grep -q "no signal of 1 registers' variables, among them .*u_config.shadow_spare" $(POWER_DAMAGED)/registers.log
	! $(call power_leakage,lsf_stripe,$(filter-out $(POWER_NLDM)/asap7sc7p5t_SEQ_%,$(POWER_SS_LIBS)),$(POWER_DAMAGED)/leakage.tsv) \
		> /dev/null 2>&1
	grep -q "no Liberty of this corner gives" $(POWER_DAMAGED)/leakage.log
	@echo "power-damaged: each damaged input failed"

# Release 1.2's figures for make power-target, from the power run of release 1.2 and the sign-off
# reports of RELEASE_1_2_POWER_BUILD, the build root of run signoff_5 or of make release-1.2 with
# sign-off run in it. The file is committed.
RELEASE_1_2_POWER := $(LSF_ROOT)/release/1.2/power.tsv
RELEASE_1_2_POWER_BUILD ?= $(RELEASE_1_2_CHECKOUT)/build
RELEASE_1_2_POWER_RUN ?= signoff_5
RELEASE_1_2_POWER_OUT := $(abspath build/power/release_1.2)

release-1.2-power:
	$(MAKE) --no-print-directory power-units POWER_BUILD=$(RELEASE_1_2_POWER_BUILD) POWER_COMMIT=$(RELEASE_1_2_COMMIT) POWER_NAME=release_1.2
	$(PYTHON) scripts/power_target.py reference --units $(RELEASE_1_2_POWER_OUT)/units --whole-runs $(RELEASE_1_2_POWER_BUILD)/signoff \
		--band-runs $(RELEASE_1_2_POWER_OUT) --build $(RELEASE_1_2_POWER_BUILD) --release 1.2 --target release-1.2-power \
		--source "the power run power_release_1.2 in build/power/release_1.2 and the sign-off reports of run $(RELEASE_1_2_POWER_RUN) \
		in $(abspath $(RELEASE_1_2_POWER_BUILD)), at commit $$(git rev-parse --short=7 $(RELEASE_1_2_COMMIT))" \
		> $(RELEASE_1_2_POWER).new
	mv $(RELEASE_1_2_POWER).new $(RELEASE_1_2_POWER)
	cat $(RELEASE_1_2_POWER)

# Release 1.3's power targets on POWER_BUILD against release 1.2's figures: the stripe's standard
# cells over the pixel band at least 15% below, and over the whole run sign-off's power_mw at both
# levels and the top's own standard cells not above. The judgement and the before-and-after table
# are kept in power_target.txt.
POWER_REFERENCE ?= $(RELEASE_1_2_POWER)
POWER_TABLES := $(foreach level,$(POWER_LEVELS),$(POWER_UNITS)/$(level)_whole.tsv $(POWER_UNITS)/$(level)_band.tsv)

# power_judge REFERENCE UNITS WHOLE BAND: the judgement on the tables in UNITS and the reports in
# WHOLE/LEVEL and BAND/LEVEL_band
power_judge = $(PYTHON) scripts/power_target.py judge --reference $(1) --units $(2) --whole-runs $(3) --band-runs $(4) \
	--build $(POWER_BUILD) --name $(POWER_NAME)

# The tables are removed first, so that a failed band run or grouping leaves its table missing and
# the target that reads it fails, rather than being judged on an earlier table.
power-target:
	mkdir -p $(POWER_OUT)
	rm -f $(POWER_TABLES)
	status=0; $(MAKE) --no-print-directory power-units || status=1; \
	$(call power_judge,$(POWER_REFERENCE),$(POWER_UNITS),$(POWER_BUILD)/signoff,$(POWER_OUT)) > $(POWER_OUT)/power_target.txt || status=1; \
	cat $(POWER_OUT)/power_target.txt; exit $$status

# The judgement on damaged inputs: the reference with the stripe's band figure halved, the top's
# whole-run table missing, the stripe's band table with an unreadable figure, the top's sign-off
# report of another database, the top's sign-off report counting the stripes by their Liberty, and
# the stripe's band run over another window. The target passes only when each fails with its own
# FAIL line.
POWER_TARGET_DAMAGED := $(POWER_OUT)/target_damaged

# power_target_case CASE: links to the judgement's inputs in a folder of their own, which the case
# replaces one by one
define power_target_case
	rm -rf $(POWER_TARGET_DAMAGED)/$(1)
	mkdir -p $(POWER_TARGET_DAMAGED)/$(1)/units
	ln -s $(POWER_TABLES) $(POWER_TARGET_DAMAGED)/$(1)/units/
	for level in $(POWER_LEVELS); do \
		mkdir -p $(POWER_TARGET_DAMAGED)/$(1)/whole/$$level $(POWER_TARGET_DAMAGED)/$(1)/band/$${level}_band && \
		ln -s $(abspath $(POWER_BUILD))/signoff/$$level/report.json $(POWER_TARGET_DAMAGED)/$(1)/whole/$$level/ && \
		ln -s $(POWER_OUT)/$${level}_band/report.json $(POWER_TARGET_DAMAGED)/$(1)/band/$${level}_band/ || exit 1; \
	done
	cp $(POWER_REFERENCE) $(POWER_TARGET_DAMAGED)/$(1)/reference.tsv
endef

# power_target_damaged CASE: the judgement on a case's inputs, which must fail
power_target_damaged = ! $(call power_judge,$(POWER_TARGET_DAMAGED)/$(1)/reference.tsv,$(POWER_TARGET_DAMAGED)/$(1)/units, \
	$(POWER_TARGET_DAMAGED)/$(1)/whole,$(POWER_TARGET_DAMAGED)/$(1)/band) > $(POWER_TARGET_DAMAGED)/$(1).log 2>&1

power-target-damaged:
	$(call power_need,$(POWER_REFERENCE) $(POWER_TABLES) $(foreach level,$(POWER_LEVELS),$(POWER_BUILD)/signoff/$(level)/report.json \
		$(POWER_OUT)/$(level)_band/report.json))
	$(call power_target_case,lowered)
	awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == "lsf_stripe" && $$2 == "band" && $$3 == "standard cells" { \
		for (column = 5; column <= 7; column++) $$column = sprintf("%.4f", $$column / 2); $$8 = sprintf("%.4f", $$5 + $$6 + $$7) } \
		{ print }' $(POWER_REFERENCE) > $(POWER_TARGET_DAMAGED)/lowered/reference.tsv
	$(call power_target_damaged,lowered)
	grep -q "^FAIL stripe standard cells over the band: .* release 1.2's $$(awk -F'\t' '$$1 == "lsf_stripe" && $$2 == "band" && \
		$$3 == "standard cells" { print $$8 }' $(POWER_TARGET_DAMAGED)/lowered/reference.tsv) mW" $(POWER_TARGET_DAMAGED)/lowered.log
	$(call power_target_case,missing)
	rm $(POWER_TARGET_DAMAGED)/missing/units/larch_lsf_whole.tsv
	$(call power_target_damaged,missing)
	grep -q "^FAIL top's own standard cells: cannot read .*larch_lsf_whole.tsv" $(POWER_TARGET_DAMAGED)/missing.log
	$(call power_target_case,unread)
	rm $(POWER_TARGET_DAMAGED)/unread/units/lsf_stripe_band.tsv
	awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == "tap lanes" { $$6 = $$6 "x" } { print }' $(POWER_UNITS)/lsf_stripe_band.tsv \
		> $(POWER_TARGET_DAMAGED)/unread/units/lsf_stripe_band.tsv
	$(call power_target_damaged,unread)
	grep -q "^FAIL stripe standard cells over the band: .*lsf_stripe_band.tsv line [0-9]*: '[0-9.]*x' is not a number" \
		$(POWER_TARGET_DAMAGED)/unread.log
	$(call power_target_case,database)
	rm $(POWER_TARGET_DAMAGED)/database/whole/larch_lsf/report.json
	sed 's|\(6_final.odb": "\)[0-9a-f]*|\1|' $(POWER_BUILD)/signoff/larch_lsf/report.json \
		> $(POWER_TARGET_DAMAGED)/database/whole/larch_lsf/report.json
	$(call power_target_damaged,database)
	grep -q "^FAIL sign-off power_mw of larch_lsf: .* is a run on another database" $(POWER_TARGET_DAMAGED)/database.log
	$(call power_target_case,liberty)
	rm $(POWER_TARGET_DAMAGED)/liberty/whole/larch_lsf/report.json
	sed 's|each lsf_stripe counts with the [0-9.]* mW of its own run|the power of lsf_stripe is only what Liberty states|' \
		$(POWER_BUILD)/signoff/larch_lsf/report.json > $(POWER_TARGET_DAMAGED)/liberty/whole/larch_lsf/report.json
	$(call power_target_damaged,liberty)
	grep -q "^FAIL sign-off power_mw of larch_lsf: .* counts the stripes by their Liberty" $(POWER_TARGET_DAMAGED)/liberty.log
	$(call power_target_case,window)
	rm $(POWER_TARGET_DAMAGED)/window/band/lsf_stripe_band/report.json
	sed 's|activity is counted from [0-9.]* to|activity is counted from 6845 to|' $(POWER_OUT)/lsf_stripe_band/report.json \
		> $(POWER_TARGET_DAMAGED)/window/band/lsf_stripe_band/report.json
	$(call power_target_damaged,window)
	grep -q "^FAIL stripe standard cells over the band: .* was not measured as release 1.2 was: band" $(POWER_TARGET_DAMAGED)/window.log
	@echo "power-target-damaged: each damaged input failed"
