# The figures of the top's clock balance (flow/larch_lsf/post_cts.tcl), each in a file: the stripe's
# port register latency, measured on the stripe's views, and the spine's lead and each port register
# tap's shift, measured on a routed trial of the top. The trial shares the top's synthesis and
# floorplan and runs the top's flow from placement to detailed routing in a folder of its own,
# balanced with the lead TOP_TRIAL_LEAD and without tap shifts.

STRIPE_PORT_LATENCY = $(LSF_STRIPE_VIEWS)/lsf_stripe_port_latency.txt
TOP_TRIAL = $(LSF_BUILD)/larch_lsf_trial
SPINE_CLOCK_LEAD = $(TOP_TRIAL)/spine_clock_lead.txt
PORT_TAP_SHIFT = $(TOP_TRIAL)/port_tap_shift.txt
TOP_TRIAL_LEAD ?= 0
export LSF_STRIPE_PORT_LATENCY_FILE = $(STRIPE_PORT_LATENCY)
export LSF_SPINE_CLOCK_LEAD_FILE = $(SPINE_CLOCK_LEAD)
export LSF_PORT_TAP_SHIFT_FILE = $(PORT_TAP_SHIFT)

# the database, parasitics and clock tree log that the lead is measured on; point them at another
# routed top for development, where an empty TOP_TRIAL_SPEF extracts the parasitics
TOP_TRIAL_ODB = $(TOP_TRIAL)/results/5_route.odb
TOP_TRIAL_SPEF =
TOP_TRIAL_CTS_LOG = $(TOP_TRIAL)/logs/4_1_cts.log

.PHONY: stripe-port-latency top-trial top-spine-lead top-balance

stripe-port-latency: $(STRIPE_PORT_LATENCY)

$(STRIPE_PORT_LATENCY): $(addprefix $(LSF_STRIPE_VIEWS)/,lsf_stripe.v lsf_stripe_slow.spef lsf_stripe_func.sdc) \
		scripts/stripe_port_latency.tcl
	env LSF_ROOT=$(LSF_ROOT) FLOW_HOME=$(FLOW_HOME) LSF_STRIPE_VIEWS=$(abspath $(LSF_STRIPE_VIEWS)) \
		LSF_STRIPE_PORT_LATENCY_FILE=$(abspath $@) \
		sta -no_init -no_splash -threads $(NUM_CORES) -exit scripts/stripe_port_latency.tcl > $(basename $@).log 2>&1 \
		|| (tail -n 20 $(basename $@).log; rm -f $@; false)
	cat $@

# the top's flow in the trial's folder, from the floorplan copied there; the command line's last
# setting of a variable is the one that counts
trial_orfs = $(call orfs,larch_lsf,WORK_HOME=$(TOP_TRIAL) RESULTS_DIR=$(TOP_TRIAL)/results \
	LOG_DIR=$(TOP_TRIAL)/logs REPORTS_DIR=$(TOP_TRIAL)/reports OBJECTS_DIR=$(TOP_TRIAL)/objects \
	LSF_SPINE_CLOCK_LEAD_FILE=$(TOP_TRIAL)/spine_clock_lead_start.txt LSF_PORT_TAP_SHIFT_FILE=none $(1))

# A changed floorplan, stripe port latency or starting lead starts the trial again from placement.
trial_input = cmp -s $(1) $(TOP_TRIAL)/$(2) || { rm -f $(TOP_TRIAL)/results/[3-6]_*; cp $(1) $(TOP_TRIAL)/$(2); }

top-trial: top-floorplan $(STRIPE_PORT_LATENCY)
	mkdir -p $(TOP_TRIAL)/results
	printf '# the lead that the trial is balanced with (TOP_TRIAL_LEAD)\n%s\n' '$(TOP_TRIAL_LEAD)' > $(TOP_TRIAL)/spine_clock_lead_start.new
	$(call trial_input,$(TOP_TRIAL)/spine_clock_lead_start.new,spine_clock_lead_start.txt)
	$(call trial_input,$(STRIPE_PORT_LATENCY),stripe_port_latency.txt)
	$(call trial_input,$(TOP)/results/2_floorplan.odb,results/2_floorplan.odb)
	$(call trial_input,$(TOP)/results/2_floorplan.sdc,results/2_floorplan.sdc)
	$(call trial_orfs,-o $(TOP_TRIAL)/results/2_floorplan.odb -o $(TOP_TRIAL)/results/2_floorplan.sdc route)

$(SPINE_CLOCK_LEAD): $(TOP_TRIAL_ODB) $(TOP_TRIAL_CTS_LOG) $(STRIPE_PORT_LATENCY) scripts/spine_lead.tcl \
		flow/larch_lsf/clock_balance.tcl flow/mean_arrival.tcl
	mkdir -p $(TOP_TRIAL)
	rm -f $@ $(PORT_TAP_SHIFT)
	$(call trial_orfs,run RUN_SCRIPT=$(LSF_ROOT)/scripts/spine_lead.tcl RUN_LOG_NAME_STEM=spine_lead \
		LSF_TRIAL_ODB=$(abspath $(TOP_TRIAL_ODB)) LSF_TRIAL_SPEF=$(if $(TOP_TRIAL_SPEF),$(abspath $(TOP_TRIAL_SPEF))) \
		LSF_TRIAL_CTS_LOG=$(abspath $(TOP_TRIAL_CTS_LOG)) LSF_SPINE_CLOCK_LEAD_OUT=$(abspath $@) \
		LSF_PORT_TAP_SHIFT_OUT=$(abspath $(PORT_TAP_SHIFT)))
	cat $@ $(PORT_TAP_SHIFT)

$(PORT_TAP_SHIFT): $(SPINE_CLOCK_LEAD)
	test -s $@

top-spine-lead: top-trial
	$(MAKE) $(SPINE_CLOCK_LEAD)

# The top's clock tree step reads these figures. ORFS does not know them as inputs, so a figure newer
# than the top's clock tree database removes that database, and the step and those after it run again.
top-balance: top-spine-lead $(STRIPE_PORT_LATENCY)
	for figure in $(STRIPE_PORT_LATENCY) $(SPINE_CLOCK_LEAD) $(PORT_TAP_SHIFT); do \
		test ! $$figure -nt $(TOP)/results/4_1_cts.odb || rm -f $(TOP)/results/4_1_cts.odb; \
	done

top-cts: top-balance
