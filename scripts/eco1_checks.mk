# CHECKS OF THE TOP AFTER ECO 1
# The project's own scripts run on the top after ECO 1, with its final files in place of release 1.0's and their
# results in folders of their own under build/eco1. The bank is untouched by the ECO and keeps its own results.
ECO1_NETLIST := $(ECO1)/final.v
ECO1_DEF := $(ECO1)/final.def
ECO1_DATABASE := $(ECO1)/flow/results/asap7/pce_top/eco1/6_final.odb
ECO1_SIM := $(ECO1)/sim
ECO1_FLAT := $(ECO1)/flat
ECO1_CHECK_MAKE = $(MAKE) --no-print-directory
ECO1_FLAT_SETTINGS = FLAT_DIR=$(ECO1_FLAT) FLAT_TOP_NETLIST=$(ECO1_NETLIST) FLAT_TOP_DEF=$(ECO1_DEF)

.PHONY: eco1-checks eco1-floorplan eco1-vt eco1-scan eco1-xcheck eco1-latency eco1-flat eco1-budgets equiv-eco1

eco1-checks: eco1-floorplan eco1-vt eco1-scan eco1-xcheck eco1-latency eco1-flat eco1-budgets equiv-eco1

# FLOORPLAN, SCAN CHAINS AND THRESHOLD VOLTAGES
eco1-floorplan:
	$(ECO1_CHECK_MAKE) check-floorplan-top TOP_DEF=$(ECO1_DEF) CHECKS_DIR=$(ECO1)/checks

eco1-vt:
	$(ECO1_CHECK_MAKE) check-vt-top TOP_VT_INPUT=$(ECO1_DEF)

# NETLIST SIMULATIONS
# The unknown-output runs take the patched RTL, and the latency run the patched testbench.
eco1-scan:
	$(ECO1_CHECK_MAKE) sim-scan-top SIM_TOP_NETLIST=$(ECO1_NETLIST) SIM_DIR=$(ECO1_SIM)

eco1-xcheck: $(ECO1_SOURCE)/rtl.applied
	$(ECO1_CHECK_MAKE) sim-xcheck SIM_TOP_NETLIST=$(ECO1_NETLIST) SIM_DIR=$(ECO1_SIM) SIM_RTL="$(ECO1_RTL)"

eco1-latency: $(ECO1_SOURCE)/tb.applied
	$(ECO1_CHECK_MAKE) sim-latency-netlist SIM_TOP_NETLIST=$(ECO1_NETLIST) SIM_DIR=$(ECO1_SIM) \
		SIM_BENCH="$(ECO1_BENCH)"

# FLAT TIMING AND PORT BUDGETS
eco1-flat:
	$(ECO1_CHECK_MAKE) flat-timing $(ECO1_FLAT_SETTINGS)

eco1-budgets: eco1-flat
	$(ECO1_CHECK_MAKE) check-budgets $(ECO1_FLAT_SETTINGS) BUDGET_DIR=$(ECO1)/budgets

# EQUIVALENCE
# The top after ECO 1 against the patched RTL, with the stages of the patched synthesis as hints.
equiv-eco1: $(EQUIV)/pce_top_eco1/passed

$(eval $(call stamp,$(EQUIV)/pce_top_eco1.sha256,$(ECO1_RTL) $(ECO1_SYNTH)/synth.v $(ECO1_SYNTH)/inputs.sha256 \
	$(ECO1_DEF) $(ECO1_NETLIST) \
	$(EQUIV_TOOLS),$(TOOL_VERSIONS) threads $(EQUIV_THREADS)))
$(EQUIV)/pce_top_eco1/passed: $(EQUIV)/pce_top_eco1.sha256
	$(call equivalence,pce_top,$(ECO1_RTL),$(ECO1_NETLIST),$(ECO1_SYNTH)/stages,$(EQUIV)/pce_top_eco1,pce_bank)
	touch $@

# VIEWS
# The LEF and each corner's timing view of the top after ECO 1, each corner in a session of its own, as for
# release 1.0's top.
ECO1_VIEWS := $(ECO1)/views

.PHONY: abstract-eco1
abstract-eco1: $(ECO1_VIEWS)/pce_top.lef

$(eval $(call stamp,$(ECO1_VIEWS)/inputs.sha256,$(ECO1_DEF) $(ECO1_DATABASE) $(TOP_CONFIG) $(TOP_SDC) \
	$(TOP_BANK_VIEWS) $(BANK_VIEWS)/pce_bank_typical.lib flow/views.tcl tools/tools.mk,$(TOOL_VERSIONS)))
$(ECO1_DATABASE): $(ECO1_DEF) ;
$(ECO1_VIEWS)/pce_top.lef: $(ECO1_VIEWS)/inputs.sha256
	$(call top_views,$(ECO1_DATABASE),$(ECO1_VIEWS))

# BENCH AGAINST WRONG COPIES OF ECO 1
# Each wrong copy of the patched RTL in tests/cases must fail the bench run that checks the rule it breaks: the
# count wraps, a WRITE inside a frame clears it, a WRITE between frames leaves it, a frame clear clears it, and a
# clear lands a cycle late.
ECO1_WRONG := $(ECO1)/wrong
# $(call eco1_wrong_run,CASE,RUN)
eco1_wrong_run = rm -rf $(ECO1_WRONG)/$(1) && mkdir -p $(ECO1_WRONG)/$(1) && \
	cp -r $(ECO1_SOURCE)/rtl $(ECO1_WRONG)/$(1)/ && \
	patch --forward --no-backup-if-mismatch --reject-file=- -s -p1 -d $(ECO1_WRONG)/$(1) \
	  < tests/cases/eco1_dropped_$(1).patch && \
	$(call simulate,pce_tb,$(SIM_RTL_MODELS) $(patsubst $(ECO1_SOURCE)/%,$(ECO1_WRONG)/$(1)/%,$(ECO1_RTL)) \
	  $(ECO1_BENCH) +test=$(2),$(ECO1_WRONG)/$(1)/$(2).log); \
	status=$$?; cat $(ECO1_WRONG)/$(1)/$(2).log; exit $$status

.PHONY: eco1-bench-selftest
eco1-bench-selftest: $(ECO1_SOURCE)/rtl.applied $(ECO1_SOURCE)/tb.applied
	$(call sim_expect_failure,eco1_wraps,BENCH FAIL,$(call eco1_wrong_run,wraps,registers))
	$(call sim_expect_failure,eco1_frame_write,BENCH FAIL,$(call eco1_wrong_run,frame_write,malformed))
	$(call sim_expect_failure,eco1_read_only,BENCH FAIL,$(call eco1_wrong_run,read_only,registers))
	$(call sim_expect_failure,eco1_frame_clear,BENCH FAIL,$(call eco1_wrong_run,frame_clear,malformed))
	$(call sim_expect_failure,eco1_late_clear,BENCH FAIL,$(call eco1_wrong_run,late_clear,registers))
