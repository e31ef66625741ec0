# ECO 2
# The RTL patch applies to the RTL after ECO 1, and the testbench patch to the testbench after ECO 1, in copies
# under build/eco2. The patched top is synthesized with the frozen design's script and settings, against the
# bank's views after spares.
ECO2 := $(BUILD)/eco2
ECO2_SOURCE := $(ECO2)/source
ECO2_RTL := $(patsubst rtl/%,$(ECO2_SOURCE)/rtl/%,$(RTL))
ECO2_BENCH := $(ECO2_SOURCE)/tb/pce_model.sv $(ECO2_SOURCE)/tb/pce_tb.sv
ECO2_SYNTH := $(ECO2)/synth

.PHONY: eco2-source synth-eco2
eco2-source: $(ECO2_SOURCE)/rtl.applied $(ECO2_SOURCE)/tb.applied
synth-eco2: $(ECO2_SYNTH)/synth.v

# PATCHED SOURCES
# $(call eco2_apply,FOLDER,PATCH)
eco2_apply = rm -rf $(ECO2_SOURCE)/$(1) && mkdir -p $(ECO2_SOURCE) && cp -r $(ECO1_SOURCE)/$(1) $(ECO2_SOURCE)/ && \
	patch --forward --no-backup-if-mismatch --reject-file=- -p1 -d $(ECO2_SOURCE) < $(2)

$(eval $(call stamp,$(ECO2_SOURCE)/rtl.sha256,$(ECO1_RTL) eco/eco2_rtl.patch,))
$(ECO2_SOURCE)/rtl.applied: $(ECO2_SOURCE)/rtl.sha256
	$(call eco2_apply,rtl,eco/eco2_rtl.patch)
	touch $@

$(eval $(call stamp,$(ECO2_SOURCE)/tb.sha256,$(ECO1_BENCH) eco/eco2_bench.patch,))
$(ECO2_SOURCE)/tb.applied: $(ECO2_SOURCE)/tb.sha256
	$(call eco2_apply,tb,eco/eco2_bench.patch)
	touch $@

$(ECO2_RTL): $(ECO2_SOURCE)/rtl.applied
$(ECO2_BENCH): $(ECO2_SOURCE)/tb.applied

# SYNTHESIS
$(ECO2_SYNTH)/%: THREADS = $(TOP_THREADS)

$(eval $(call stamp,$(ECO2_SYNTH)/inputs.sha256,$(ECO2_RTL) $(TOP_SDC) $(SPARES_BANK_VIEWS)/pce_bank.lef \
	$(SPARES_BANK_VIEWS)/pce_bank_slow.lib tools/synth.tcl tools/tools.mk,$(TOP_SETTINGS)))
$(ECO2_SYNTH)/synth.v: $(ECO2_SYNTH)/inputs.sha256
	$(call synthesize,pce_top,$(ECO2_RTL),constraints/pce_top_func.sdc,$@,$(ECO2_SYNTH),$(SPARES_BANK_VIEWS)/pce_bank_slow.lib)

# LAYOUT
# ECO 2 runs on the routed top after spares and changes metal and vias alone. The connection table puts spare
# pins on existing and new nets, and only the changed nets route again. The outputs go to ECO2_OUT, which a trial
# can move away from the build.
ECO2_OUT ?= $(ECO2)
ECO2_WORK = $(ECO2_OUT)/flow
ECO2_RESULTS = $(ECO2_WORK)/results/asap7/pce_top/eco2
ECO2_DATABASE = $(ECO2_RESULTS)/6_final.odb
ECO2_CONNECTIONS ?= eco/eco2_connections.tsv
ECO2_THREADS := 6
$(ECO2_OUT)/%: THREADS = $(ECO2_THREADS)
ECO2_SETTINGS = $(TOOL_VERSIONS) threads $(ECO2_THREADS)

.PHONY: eco2
eco2: $(ECO2_OUT)/final.def

$(eval $(call stamp,$(ECO2_OUT)/layout.sha256,$(SPARES_TOP_DATABASE) $(SPARES_TOP)/final.def $(SPARES_TOP)/final.spef \
	$(ECO2_SYNTH)/synth.v $(SPARES_TOP_BANK_VIEWS) $(SPARES_BANK)/final.gds $(TOP_CONFIG) $(TOP_SDC) \
	$(ECO2_CONNECTIONS) flow/eco2.tcl scripts/clock_wires.py scripts/flat_extract.tcl tools/tools.mk,$(ECO2_SETTINGS)))
$(ECO2_OUT)/final.def: $(ECO2_OUT)/layout.sha256
	rm -rf $(ECO2_WORK) $(ECO2_OUT)/final.* $(ECO2_OUT)/*.txt
	mkdir -p $(ECO2_RESULTS) $(subst /results/,/logs/,$(ECO2_RESULTS))
	$(call flow,$(TOP_CONFIG),$(ECO2_WORK),$(ECO2_SYNTH)/synth.v,run) FLOW_VARIANT=eco2 $(SPARES_TOP_FLOW_SETTINGS) \
	  RUN_SCRIPT=$(CURDIR)/flow/eco2.tcl RUN_LOG_NAME_STEM=eco2 ECO2_START=$(CURDIR)/$(SPARES_TOP_DATABASE) \
	  ECO2_CONNECTIONS=$(CURDIR)/$(ECO2_CONNECTIONS) ECO2_RESULTS=$(CURDIR)/$(ECO2_RESULTS) > $(ECO2_OUT)/eco2.log 2>&1
	python3 scripts/clock_wires.py $(SPARES_TOP)/final.def $(ECO2_RESULTS)/6_final.def \
	  --changed $(ECO2_RESULTS)/eco2_rerouted.txt > $(ECO2_OUT)/clock_wires.txt
	$(call spares_extract,$(ECO2_RESULTS)/6_final.def,$(SPARES_TOP_LEFS),$(ECO2_OUT)/final.spef, \
	  $(ECO2_OUT)/final_extract.log)
	$(call flow,$(TOP_CONFIG),$(ECO2_WORK),$(ECO2_SYNTH)/synth.v,do-gds) FLOW_VARIANT=eco2 \
	  $(SPARES_TOP_FLOW_SETTINGS) > $(ECO2_OUT)/gds.log 2>&1
	cp $(ECO2_RESULTS)/6_final.gds $(ECO2_OUT)/final.gds
	cp $(ECO2_RESULTS)/6_final.v $(ECO2_OUT)/final.v
	cp $(ECO2_RESULTS)/eco2_used.txt $(ECO2_OUT)/used.txt
	cp $(ECO2_RESULTS)/eco2_rerouted.txt $(ECO2_OUT)/rerouted.txt
	cp $(ECO2_RESULTS)/6_final.def $@

$(ECO2_DATABASE) $(ECO2_OUT)/final.gds $(ECO2_OUT)/final.v $(ECO2_OUT)/final.spef $(ECO2_OUT)/used.txt: \
	$(ECO2_OUT)/final.def ;

# TIMING OF THE CHANGE
# The endpoints behind every tapped net, and the new endpoints, at each corner before and after ECO 2.
ECO2_TIMING_REPORTS = $(foreach layout,start final,$(foreach corner,slow fast,$(ECO2_OUT)/timing/$(layout)_$(corner).txt))

.PHONY: eco2-timing
eco2-timing: $(ECO2_TIMING_REPORTS)

# $(call eco2_timing,LIBS,DB,SPEF,REPORT)
eco2_timing = mkdir -p $(@D) && ECO2_TIMING_LIBS="$(strip $(1))" ECO2_TIMING_DB=$(strip $(2)) \
	ECO2_TIMING_SPEF=$(strip $(3)) ECO2_TIMING_SDC=constraints/pce_top_func.sdc ECO2_CONNECTIONS=$(ECO2_CONNECTIONS) \
	ECO2_TIMING_REPORT=$(strip $(4)) $(call layout_script,flow/eco2_timing.tcl,$(strip $(4:.txt=.log)))

$(eval $(call stamp,$(ECO2_OUT)/timing/inputs.sha256,$(ECO2_OUT)/final.def $(SPARES_TOP)/final.def \
	$(SPARES_TOP_BANK_VIEWS) $(TOP_SDC) $(ECO2_CONNECTIONS) flow/eco2_timing.tcl tools/tools.mk,$(ECO2_SETTINGS)))
$(ECO2_OUT)/timing/start_slow.txt: $(ECO2_OUT)/timing/inputs.sha256
	$(call eco2_timing,$(call spares_top_liberty,SS,slow),$(SPARES_TOP_DATABASE),$(SPARES_TOP)/final.spef,$@)
$(ECO2_OUT)/timing/start_fast.txt: $(ECO2_OUT)/timing/inputs.sha256
	$(call eco2_timing,$(call spares_top_liberty,FF,fast),$(SPARES_TOP_DATABASE),$(SPARES_TOP)/final.spef,$@)
$(ECO2_OUT)/timing/final_slow.txt: $(ECO2_OUT)/timing/inputs.sha256
	$(call eco2_timing,$(call spares_top_liberty,SS,slow),$(ECO2_DATABASE),$(ECO2_OUT)/final.spef,$@)
$(ECO2_OUT)/timing/final_fast.txt: $(ECO2_OUT)/timing/inputs.sha256
	$(call eco2_timing,$(call spares_top_liberty,FF,fast),$(ECO2_DATABASE),$(ECO2_OUT)/final.spef,$@)

# PICTURE
# ECO 2's region, with the used spares and their wires highlighted, at 0.03 um a pixel.
ECO2_PICTURE ?= $(PICTURES)/pce_top_eco2.png

.PHONY: eco2-picture
eco2-picture: $(ECO2_PICTURE)

$(eval $(call stamp,$(ECO2_PICTURE:.png=.sha256),$(ECO2_OUT)/final.def $(ECO2_CONNECTIONS) \
	$(SPARES_BANK_VIEWS)/pce_bank.lef flow/eco2_picture.tcl tools/tools.mk,$(TOOL_VERSIONS)))
$(ECO2_PICTURE): THREADS = $(ECO2_THREADS)
$(ECO2_PICTURE): $(ECO2_PICTURE:.png=.sha256)
	mkdir -p $(@D)
	PICTURE_LEFS="$(PICTURE_LEFS) $(SPARES_BANK_VIEWS)/pce_bank.lef" PICTURE_DEF=$(ECO2_OUT)/final.def \
	  PICTURE_CONNECTIONS=$(ECO2_CONNECTIONS) PICTURE_PNG=$@ \
	  $(call picture_window,flow/eco2_picture.tcl,$(@:.png=.log))

# VIEWS
# The LEF and each corner's timing view of the top after ECO 2, each corner in a session of its own, with the
# bank's views after spares. The LEF must equal the top's after spares, which is an input, so that a clean build
# makes it first.
ECO2_VIEWS = $(ECO2_OUT)/views

.PHONY: abstract-eco2
abstract-eco2: $(ECO2_VIEWS)/pce_top.lef

$(eval $(call stamp,$(ECO2_VIEWS)/inputs.sha256,$(ECO2_OUT)/final.def $(ECO2_DATABASE) $(TOP_CONFIG) $(TOP_SDC) \
	$(SPARES_TOP_BANK_VIEWS) $(SPARES_BANK_VIEWS)/pce_bank_typical.lib $(SPARES_TOP_VIEWS)/pce_top.lef flow/views.tcl \
	tools/tools.mk, \
	$(TOOL_VERSIONS)))
$(ECO2_VIEWS)/pce_top.lef: $(ECO2_VIEWS)/inputs.sha256
	rm -f $(ECO2_VIEWS)/pce_top*
	mkdir -p $(ECO2_VIEWS)
	for view in "slow SS" "fast FF" "typical TT"; do \
	  set -- $$view; \
	  case $$1 in \
	    slow) libs="$(call spares_top_liberty,SS,slow)";; \
	    fast) libs="$(call spares_top_liberty,FF,fast)";; \
	    typical) libs="$(call spares_top_liberty,TT,typical)";; \
	  esac; \
	  $(call flow,$(TOP_CONFIG),$(ECO2_WORK),$(ECO2_SYNTH)/synth.v,run) FLOW_VARIANT=eco2 \
	    $(SPARES_TOP_FLOW_SETTINGS) RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$1 \
	    VIEW_NAME=pce_top VIEW_CORNER=$$1 VIEW_LIBS="$$libs" VIEW_DB=$(CURDIR)/$(ECO2_DATABASE) \
	    VIEW_DIR=$(CURDIR)/$(ECO2_VIEWS) > $(ECO2_VIEWS)/views_$$1.log 2>&1 || exit 1; \
	done
	cmp $(ECO2_VIEWS)/pce_top.lef $(SPARES_TOP_VIEWS)/pce_top.lef || \
	  { echo "the top's LEF after ECO 2 differs from the top's after spares"; rm -f $@; exit 1; }

$(foreach view,slow fast typical,$(ECO2_VIEWS)/pce_top_$(view).lib): $(ECO2_VIEWS)/pce_top.lef ;

# CHECKS OF THE TOP AFTER ECO 2
# The project's own scripts run on the top after ECO 2 with the bank after spares, with results in folders of
# their own. The spares check, the floorplan check and the scan shift learn the used spares from the connection
# table. The simulations take ECO 2's patched RTL and testbench.
ECO2_CHECK_DIR = $(ECO2)/checks
ECO2_SIM ?= $(ECO2)/sim
ECO2_FLAT = $(ECO2)/flat
ECO2_TOP_SETTINGS = TOP_SPARES_USED=$(ECO2_CONNECTIONS)
ECO2_SIM_SETTINGS = SIM_TOP_NETLIST=$(ECO2)/final.v SIM_BANK_NETLIST=$(SPARES_BANK)/final.v SIM_DIR=$(ECO2_SIM)
ECO2_FLAT_SETTINGS = FLAT_DIR=$(ECO2_FLAT) FLAT_TOP_NETLIST=$(ECO2)/final.v FLAT_TOP_DEF=$(ECO2)/final.def \
	FLAT_BANK_NETLIST=$(SPARES_BANK)/final.v FLAT_BANK_DEF=$(SPARES_BANK)/final.def \
	FLAT_BANK_LEF=$(SPARES_BANK_VIEWS)/pce_bank.lef

.PHONY: eco2-checks eco2-floorplan eco2-vt eco2-scan eco2-xcheck eco2-latency eco2-flat eco2-budgets \
	eco2-spares eco2-clock-wires equiv-eco2

eco2-checks: eco2-floorplan eco2-vt check-power-sources eco2-scan eco2-xcheck eco2-latency eco2-flat eco2-budgets \
	eco2-spares eco2-clock-wires equiv-eco2 eco2-long-netlist

eco2-floorplan:
	$(ECO2_CHECK_MAKE) check-floorplan-top TOP_DEF=$(ECO2)/final.def TOP_MACRO_LEFS=$(SPARES_BANK_VIEWS)/pce_bank.lef \
		CHECKS_DIR=$(ECO2_CHECK_DIR) $(ECO2_TOP_SETTINGS)

eco2-vt:
	$(ECO2_CHECK_MAKE) check-vt-top TOP_VT_INPUT=$(ECO2)/final.def

eco2-spares:
	$(ECO2_CHECK_MAKE) check-spares-top SPARES_TOP_DATABASE=$(ECO2_DATABASE) SPARES_CHECKS=$(ECO2_CHECK_DIR) \
		$(ECO2_TOP_SETTINGS)

# Every clock net keeps its wiring, since ECO 2 gives none of them a new pin.
eco2-clock-wires:
	mkdir -p $(ECO2_CHECK_DIR)
	: > $(ECO2_CHECK_DIR)/no_changed_clock_nets.txt
	python3 scripts/clock_wires.py $(SPARES_TOP)/final.def $(ECO2)/final.def \
		--changed $(ECO2_CHECK_DIR)/no_changed_clock_nets.txt

eco2-scan:
	$(ECO2_CHECK_MAKE) sim-scan-top $(ECO2_SIM_SETTINGS) $(ECO2_TOP_SETTINGS)

eco2-xcheck: $(ECO2_SOURCE)/rtl.applied
	$(ECO2_CHECK_MAKE) sim-xcheck $(ECO2_SIM_SETTINGS) SIM_RTL="$(ECO2_RTL)"

eco2-latency: $(ECO2_SOURCE)/tb.applied
	$(ECO2_CHECK_MAKE) sim-latency-netlist $(ECO2_SIM_SETTINGS) SIM_BENCH="$(ECO2_BENCH)"

eco2-flat:
	$(ECO2_CHECK_MAKE) flat-timing $(ECO2_FLAT_SETTINGS)

eco2-budgets: eco2-flat
	$(ECO2_CHECK_MAKE) check-budgets $(ECO2_FLAT_SETTINGS) BUDGET_DIR=$(ECO2)/budgets

# EQUIVALENCE
# The routed top after ECO 2 against ECO 2's patched RTL, with the stages of its synthesis as hints.
equiv-eco2: $(EQUIV)/pce_top_eco2/passed

$(eval $(call stamp,$(EQUIV)/pce_top_eco2.sha256,$(ECO2_RTL) $(ECO2_SYNTH)/synth.v $(ECO2_SYNTH)/inputs.sha256 \
	$(ECO2)/final.def $(ECO2)/final.v $(EQUIV_TOOLS),$(TOOL_VERSIONS) threads $(EQUIV_THREADS)))
$(EQUIV)/pce_top_eco2/passed: $(EQUIV)/pce_top_eco2.sha256
	$(call equivalence,pce_top,$(ECO2_RTL),$(ECO2)/final.v,$(ECO2_SYNTH)/stages,$(EQUIV)/pce_top_eco2,pce_bank)
	touch $@

# SCAN SELF-TEST
# The stage run again with a table that joins the flag flop to its chain without the inverter must give a layout
# whose chain inverts end to end, and the scan shift must fail it.
ECO2_CASES = $(ECO2)/cases

.PHONY: eco2-scan-selftest
eco2-scan-selftest: CHECKS_DIR = $(ECO2_CASES)
eco2-scan-selftest:
	$(call expect_failure,eco2_no_inverter,FAIL scan_polarity, \
		$(ECO2_CHECK_MAKE) eco2 ECO2_OUT=$(ECO2_CASES)/no_inverter ECO2_CONNECTIONS=tests/cases/eco2_no_inverter.tsv \
		&& $(ECO2_CHECK_MAKE) sim-scan-top SIM_TOP_NETLIST=$(ECO2_CASES)/no_inverter/final.v \
		SIM_BANK_NETLIST=$(SPARES_BANK)/final.v SIM_DIR=$(ECO2_CASES)/no_inverter/sim \
		TOP_SPARES_USED=tests/cases/eco2_no_inverter.tsv)
