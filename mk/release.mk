# release 1.1 rebuilt from its synthesized netlists in release/1.1, against the databases of run signoff_3,
# in the checkout of release 1.2 below

RELEASE_1_1 := $(LSF_ROOT)/release/1.1
RELEASE_1_1_COMMIT := 20e9f99
RELEASE_1_1_BUILD = $(RELEASE_1_2_BUILD)/release_1.1
RELEASE_1_1_CHECKSUMS := $(RELEASE_1_1)/signoff_3.sha256

# Run signoff_3 ran every step on 8 threads, and the multi-threaded steps can only repeat it at the
# same count, so the release is built on 8 whatever NUM_CORES says.
RELEASE_1_1_CORES := 8

# the files that the checksums cover, by level: what synthesis hands to the later steps, the final
# databases and the hand-off views
release_1_1_level_files = $(1)/floorplan.mk $(1)/floorplan.tcl $(1)/results/1_2_yosys.v $(1)/results/1_2_yosys.sdc \
	$(addprefix $(1)/results/6_final.,odb v def spef gds) $(addprefix $(1)/views/,$(call view_files,$(1)))
RELEASE_1_1_FILES = $(call release_1_1_level_files,lsf_stripe) lsf_stripe/views/lsf_stripe.spef \
	larch_lsf/lsf_stripe_stub.v $(call release_1_1_level_files,larch_lsf)

RELEASE_1_1_CHECK_ROOT ?= $(RELEASE_1_1_BUILD)
RELEASE_1_1_DAMAGED := $(RELEASE_1_1_BUILD)/damaged

# the synthesis of commit 20e9f99 in a checkout of its own, whose netlists replace those in release/1.1
RELEASE_1_1_CHECKOUT ?= /tmp/larch_lsf_release_1.1
RELEASE_1_1_NETLISTS ?= $(RELEASE_1_1)

# The checkout's Makefile sets its paths and RTL only where the environment leaves them unset, so the
# variables that this Makefile exports are removed before it runs.
release_1_1_checkout_make = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u LSF_ROOT -u LSF_BUILD -u LSF_STRIPE_RTL \
	-u LSF_TOP_RTL -u LSF_STRIPE_VIEWS $(MAKE) --no-print-directory -C $(RELEASE_1_1_CHECKOUT) \
	NUM_CORES=$(RELEASE_1_1_CORES)

.PHONY: release-1.1 release-1.1-check release-1.1-check-damaged release-1.1-checksums release-1.1-netlists

release-1.1-check:
	$(PYTHON) scripts/release_checksums.py check --root $(RELEASE_1_1_CHECK_ROOT) --list $(RELEASE_1_1_CHECKSUMS) \
		--label "RELEASE 1.1 CHECK"

# The check once on a build whose top database has one byte changed, which it must fail and name. A
# folder of links to the rebuilt files, with that one file replaced, stands for the build.
RELEASE_1_1_DAMAGED_FILE := larch_lsf/results/6_final.odb
release-1.1-check-damaged:
	rm -rf $(RELEASE_1_1_DAMAGED)
	for file in $(RELEASE_1_1_FILES); do \
		mkdir -p $(RELEASE_1_1_DAMAGED)/$$(dirname $$file) && ln -s $(RELEASE_1_1_BUILD)/$$file $(RELEASE_1_1_DAMAGED)/$$file; \
	done
	rm $(RELEASE_1_1_DAMAGED)/$(RELEASE_1_1_DAMAGED_FILE)
	$(PYTHON) -c "import sys; data = bytearray(open(sys.argv[1], 'rb').read()); data[len(data) // 2] ^= 1; open(sys.argv[2], 'wb').write(data)" \
		$(RELEASE_1_1_BUILD)/$(RELEASE_1_1_DAMAGED_FILE) $(RELEASE_1_1_DAMAGED)/$(RELEASE_1_1_DAMAGED_FILE)
	! cmp -s $(RELEASE_1_1_BUILD)/$(RELEASE_1_1_DAMAGED_FILE) $(RELEASE_1_1_DAMAGED)/$(RELEASE_1_1_DAMAGED_FILE)
	! $(MAKE) --no-print-directory release-1.1-check RELEASE_1_1_CHECK_ROOT=$(RELEASE_1_1_DAMAGED) > $(RELEASE_1_1_DAMAGED)/check.log
	cat $(RELEASE_1_1_DAMAGED)/check.log
	grep -q "^differs *$(RELEASE_1_1_DAMAGED_FILE)$$" $(RELEASE_1_1_DAMAGED)/check.log
	@echo "RELEASE 1.1 CHECK DAMAGED: the check failed on $(RELEASE_1_1_DAMAGED_FILE) with one byte changed"

# the checksum list from the build folder of run signoff_3, given as RELEASE_1_1_REFERENCE
release-1.1-checksums:
	test -d "$(RELEASE_1_1_REFERENCE)"
	$(PYTHON) scripts/release_checksums.py write --root $(RELEASE_1_1_REFERENCE) $(RELEASE_1_1_FILES) > $(RELEASE_1_1_CHECKSUMS).new
	mv $(RELEASE_1_1_CHECKSUMS).new $(RELEASE_1_1_CHECKSUMS)

# The top's synthesis reads the stripe's hand-off netlist for its ports and its abstract and timing
# views for the database, so the stripe's views of the release are built first.
release-1.1-netlists:
	test -f $(RELEASE_1_1_BUILD)/lsf_stripe/views/lsf_stripe.v
	rm -rf $(RELEASE_1_1_CHECKOUT)
	mkdir -p $(RELEASE_1_1_CHECKOUT)
	git archive $(RELEASE_1_1_COMMIT) | tar -x -C $(RELEASE_1_1_CHECKOUT)
	$(release_1_1_checkout_make) stripe-synth
	$(release_1_1_checkout_make) top-synth LSF_STRIPE_VIEWS=$(RELEASE_1_1_BUILD)/lsf_stripe/views
	mkdir -p $(RELEASE_1_1_NETLISTS)
	cp $(RELEASE_1_1_CHECKOUT)/build/flow/lsf_stripe/results/1_2_yosys.v $(RELEASE_1_1_NETLISTS)/lsf_stripe.v
	cp $(RELEASE_1_1_CHECKOUT)/build/flow/larch_lsf/results/1_2_yosys.v $(RELEASE_1_1_NETLISTS)/larch_lsf.v

# Release 1.2 rebuilt in a checkout of its commit, which holds the flows of release 1.1 and its ECO as
# they ran. The checkout's own release-1.1 target rebuilds release 1.1 there, so both releases keep
# the scripts that built them whatever later releases change.
RELEASE_1_2_COMMIT := 93d2069eb6ad312bfd9550b094abc07348257b0f
RELEASE_1_2 := $(LSF_ROOT)/release/1.2
RELEASE_1_2_CHECKOUT ?= $(LSF_ROOT)/build/release_1.2
RELEASE_1_2_BUILD := $(RELEASE_1_2_CHECKOUT)/build/flow
RELEASE_1_2_CHECKSUMS := $(RELEASE_1_2)/signoff_5.sha256
RELEASE_1_2_CORES := 8

release_1_2_checkout_make = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u LSF_ROOT -u LSF_BUILD -u LSF_STRIPE_RTL \
	-u LSF_TOP_RTL -u LSF_STRIPE_VIEWS -u LSF_STRIPE_NETLIST -u LSF_STRIPE_SPEF -u LSF_TOP_NETLIST -u LSF_TOP_SPEF \
	$(MAKE) --no-print-directory -C $(RELEASE_1_2_CHECKOUT) NUM_CORES=$(RELEASE_1_2_CORES)

# The synthesized netlists carry the checkout's path in their src attributes and the ECO patch in its
# first line, so they are left out of the list; the databases do not carry it.
release_1_2_level_files = $(1)/floorplan.mk $(1)/floorplan.tcl $(1)/results/1_2_yosys.sdc \
	$(addprefix $(1)/results/6_final.,odb v def spef gds) $(addprefix $(1)/views/,$(call view_files,$(1)))
RELEASE_1_2_FILES = $(call release_1_2_level_files,lsf_stripe) lsf_stripe/views/lsf_stripe.spef \
	larch_lsf/lsf_stripe_stub.v $(call release_1_2_level_files,larch_lsf)

RELEASE_1_2_CHECK_ROOT ?= $(RELEASE_1_2_BUILD)
RELEASE_1_2_DAMAGED := $(RELEASE_1_2_CHECKOUT)/damaged

.PHONY: release-1.2-checkout release-1.2 release-1.2-check release-1.2-check-damaged release-1.2-checksums

release-1.2-checkout:
	test -f $(RELEASE_1_2_CHECKOUT)/Makefile || ( mkdir -p $(RELEASE_1_2_CHECKOUT) && \
		git -C $(LSF_ROOT) archive $(RELEASE_1_2_COMMIT) | tar -x -C $(RELEASE_1_2_CHECKOUT) )
	mkdir -p $(RELEASE_1_2_CHECKOUT)/build

release-1.1: release-1.2-checkout
	$(release_1_2_checkout_make) release-1.1

release-1.2: release-1.2-checkout
	$(release_1_2_checkout_make) stripe-views
	$(release_1_2_checkout_make) top-views

release-1.2-check:
	$(PYTHON) scripts/release_checksums.py check --root $(RELEASE_1_2_CHECK_ROOT) --list $(RELEASE_1_2_CHECKSUMS) \
		--label "RELEASE 1.2 CHECK"

# one byte of the stripe's final GDS changed, which the check must fail and name
RELEASE_1_2_DAMAGED_FILE := lsf_stripe/results/6_final.gds
release-1.2-check-damaged:
	rm -rf $(RELEASE_1_2_DAMAGED)
	for file in $(RELEASE_1_2_FILES); do \
		mkdir -p $(RELEASE_1_2_DAMAGED)/$$(dirname $$file) && ln -s $(RELEASE_1_2_BUILD)/$$file $(RELEASE_1_2_DAMAGED)/$$file; \
	done
	rm $(RELEASE_1_2_DAMAGED)/$(RELEASE_1_2_DAMAGED_FILE)
	$(PYTHON) -c "import sys; data = bytearray(open(sys.argv[1], 'rb').read()); data[len(data) // 2] ^= 1; open(sys.argv[2], 'wb').write(data)" \
		$(RELEASE_1_2_BUILD)/$(RELEASE_1_2_DAMAGED_FILE) $(RELEASE_1_2_DAMAGED)/$(RELEASE_1_2_DAMAGED_FILE)
	! $(MAKE) --no-print-directory release-1.2-check RELEASE_1_2_CHECK_ROOT=$(RELEASE_1_2_DAMAGED) > $(RELEASE_1_2_DAMAGED)/check.log
	cat $(RELEASE_1_2_DAMAGED)/check.log
	grep -q "^differs *$(RELEASE_1_2_DAMAGED_FILE)$$" $(RELEASE_1_2_DAMAGED)/check.log
	@echo "RELEASE 1.2 CHECK DAMAGED: the check failed on $(RELEASE_1_2_DAMAGED_FILE) with one byte changed"

# the checksum list from the build/flow folder of run signoff_5, given as RELEASE_1_2_REFERENCE
release-1.2-checksums:
	test -d "$(RELEASE_1_2_REFERENCE)"
	mkdir -p $(RELEASE_1_2)
	$(PYTHON) scripts/release_checksums.py write --root $(RELEASE_1_2_REFERENCE) $(RELEASE_1_2_FILES) > $(RELEASE_1_2_CHECKSUMS).new
	mv $(RELEASE_1_2_CHECKSUMS).new $(RELEASE_1_2_CHECKSUMS)
