# SPARE CELLS
# Release 1.2 adds clusters of spare cells to the routed bank of release 1.0 and to the routed top after ECO 1.
# Each level's stage has folders of its own, so that release 1.0 and ECO 1 keep building on release 1.0's bank.
# The outputs go to SPARES_OUT, which a trial can move away from the build.
SPARES_OUT ?= $(BUILD)/spares
SPARES_THREADS := 6
$(SPARES_OUT)/%: THREADS = $(SPARES_THREADS)

# Clusters are planned 26 um from every cell they serve, so that legalization leaves them within 30 um.
SPARES_REACH := 26
SPARES_PITCH_pce_bank := 24
SPARES_PITCH_pce_top := 30
SPARES_SETTINGS = $(TOOL_VERSIONS) threads $(SPARES_THREADS) reach $(SPARES_REACH)

# $(call spares_stage,LEVEL,CONFIG,WORK,NETLIST,START,RESULTS,EXTRA)
spares_stage = $(call flow,$(2),$(3),$(4),run) FLOW_VARIANT=spares RUN_SCRIPT=$(CURDIR)/flow/spares.tcl \
	RUN_LOG_NAME_STEM=spares SPARES_LEVEL=$(1) SPARES_START=$(CURDIR)/$(strip $(5)) SPARES_RESULTS=$(CURDIR)/$(strip $(6)) \
	SPARES_PITCH=$(SPARES_PITCH_$(1)) SPARES_REACH=$(SPARES_REACH) $(7)

# $(call spares_extract,DEF,LEFS,SPEF,LOG)
spares_extract = FLOW_HOME=$(FLOW_HOME) FLAT_LEFS="$(2)" FLAT_DEF=$(strip $(1)) FLAT_SPEF=$(strip $(3)) \
	$(call extract,scripts/flat_extract.tcl,$(strip $(4)))

# $(call spares_skew,LIBS,DB,SPEF,SDC,LEAVES,REPORT,LOG)
spares_skew = SKEW_LIBS="$(strip $(1))" SKEW_DB=$(strip $(2)) SKEW_SPEF=$(strip $(3)) SKEW_SDC=$(strip $(4)) \
	SKEW_LEAVES=$(strip $(5)) SKEW_REPORT=$(strip $(6)) $(call layout_script,flow/spares_skew.tcl,$(strip $(7)))

# BANK
SPARES_BANK := $(SPARES_OUT)/pce_bank
SPARES_BANK_WORK = $(SPARES_BANK)/flow
SPARES_BANK_RESULTS = $(SPARES_BANK_WORK)/results/asap7/pce_bank/spares
SPARES_BANK_DATABASE = $(SPARES_BANK_RESULTS)/6_final.odb
SPARES_BANK_VIEWS = $(SPARES_BANK)/views
SPARES_BANK_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef
SPARES_BANK_SLOW_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(VIEW_PLATFORM)/asap7sc7p5t_, \
	AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
	SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz)) $(VIEW_PLATFORM)/fakeram_256x64.lib

.PHONY: spares spares-bank spares-top abstract-spares-bank abstract-spares-top
spares: spares-bank spares-top
spares-bank: $(SPARES_BANK)/final.def
abstract-spares-bank: $(SPARES_BANK_VIEWS)/pce_bank.lef

$(eval $(call stamp,$(SPARES_BANK)/layout.sha256,$(BANK_RESULTS)/6_final.odb $(BANK_FLOW)/final.def $(BANK_CONFIG) \
	$(BANK_SDC) flow/spares.tcl flow/spares_clusters.tcl flow/spares_skew.tcl scripts/clock_wires.py \
	scripts/flat_extract.tcl tools/tools.mk,$(SPARES_SETTINGS) pitch $(SPARES_PITCH_pce_bank)))
$(SPARES_BANK)/final.def: $(SPARES_BANK)/layout.sha256
	rm -rf $(SPARES_BANK_WORK) $(SPARES_BANK)/final.* $(SPARES_BANK)/start.spef $(SPARES_BANK)/*.txt
	mkdir -p $(SPARES_BANK_RESULTS) $(subst /results/,/logs/,$(SPARES_BANK_RESULTS))
	$(call spares_stage,pce_bank,$(BANK_CONFIG),$(SPARES_BANK_WORK),$(BANK_SYNTH)/synth.v, \
	  $(BANK_RESULTS)/6_final.odb,$(SPARES_BANK_RESULTS),) > $(SPARES_BANK)/spares.log 2>&1
	python3 scripts/clock_wires.py $(BANK_FLOW)/final.def $(SPARES_BANK_RESULTS)/6_final.def \
	  --changed $(SPARES_BANK_RESULTS)/spares_rerouted.txt > $(SPARES_BANK)/clock_wires.txt
	$(call spares_extract,$(BANK_FLOW)/final.def,$(SPARES_BANK_LEFS),$(SPARES_BANK)/start.spef, \
	  $(SPARES_BANK)/start_extract.log)
	$(call spares_extract,$(SPARES_BANK_RESULTS)/6_final.def,$(SPARES_BANK_LEFS),$(SPARES_BANK)/final.spef, \
	  $(SPARES_BANK)/final_extract.log)
	$(call spares_skew,$(SPARES_BANK_SLOW_LIBS),$(BANK_RESULTS)/6_final.odb,$(SPARES_BANK)/start.spef, \
	  constraints/pce_bank_func.sdc,$(SPARES_BANK_RESULTS)/spares_leaves.txt,$(SPARES_BANK)/skew_start.txt, \
	  $(SPARES_BANK)/skew_start.log)
	$(call spares_skew,$(SPARES_BANK_SLOW_LIBS),$(SPARES_BANK_DATABASE),$(SPARES_BANK)/final.spef, \
	  constraints/pce_bank_func.sdc,$(SPARES_BANK_RESULTS)/spares_leaves.txt,$(SPARES_BANK)/skew_final.txt, \
	  $(SPARES_BANK)/skew_final.log)
	$(call flow,$(BANK_CONFIG),$(SPARES_BANK_WORK),$(BANK_SYNTH)/synth.v,do-gds) FLOW_VARIANT=spares \
	  > $(SPARES_BANK)/gds.log 2>&1
	cp $(SPARES_BANK_RESULTS)/6_final.gds $(SPARES_BANK)/final.gds
	cp $(SPARES_BANK_RESULTS)/6_final.v $(SPARES_BANK)/final.v
	cp $(SPARES_BANK_RESULTS)/spares_cells.txt $(SPARES_BANK)/cells.txt
	cp $(SPARES_BANK_RESULTS)/6_final.def $@

$(SPARES_BANK_DATABASE) $(SPARES_BANK)/final.gds $(SPARES_BANK)/final.v $(SPARES_BANK)/cells.txt: \
	$(SPARES_BANK)/final.def ;

# The bank's views after spares, each corner in a session of its own. The outline and pins are release 1.0's,
# so the LEF must equal release 1.0's byte for byte.
$(eval $(call stamp,$(SPARES_BANK_VIEWS)/inputs.sha256,$(SPARES_BANK)/final.def $(SPARES_BANK_DATABASE) \
	$(BANK_VIEWS)/pce_bank.lef $(BANK_CONFIG) $(BANK_SDC) flow/pce_bank/abstract.tcl tools/tools.mk, \
	$(BANK_SETTINGS)))
$(SPARES_BANK_VIEWS)/pce_bank.lef: $(SPARES_BANK_VIEWS)/inputs.sha256
	rm -f $(SPARES_BANK_VIEWS)/pce_bank*
	mkdir -p $(SPARES_BANK_VIEWS)
	for corner in slow fast typical; do \
	  $(call flow,$(BANK_CONFIG),$(SPARES_BANK_WORK),$(BANK_SYNTH)/synth.v,run) FLOW_VARIANT=spares \
	    RUN_SCRIPT=$(CURDIR)/flow/pce_bank/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    VIEW_CORNER=$$corner VIEW_SOURCE=6_final.odb VIEW_DIR=$(CURDIR)/$(SPARES_BANK_VIEWS) \
	    > $(SPARES_BANK_VIEWS)/abstract_$$corner.log 2>&1 || exit 1; \
	done
	cmp $(SPARES_BANK_VIEWS)/pce_bank.lef $(BANK_VIEWS)/pce_bank.lef || \
	  { echo "the bank's LEF after spares differs from release 1.0's"; rm -f $@; exit 1; }

$(SPARES_BANK_VIEWS)/pce_bank_slow.lib $(SPARES_BANK_VIEWS)/pce_bank_fast.lib \
	$(SPARES_BANK_VIEWS)/pce_bank_typical.lib $(SPARES_BANK_VIEWS)/pce_bank_slow.clock \
	$(SPARES_BANK_VIEWS)/pce_bank_fast.clock: $(SPARES_BANK_VIEWS)/pce_bank.lef ;

# TOP
# The top's stage starts from the top after ECO 1 and reads the bank's views after spares in place of release
# 1.0's, whose LEF is the same.
SPARES_TOP := $(SPARES_OUT)/pce_top
SPARES_TOP_WORK = $(SPARES_TOP)/flow
SPARES_TOP_RESULTS = $(SPARES_TOP_WORK)/results/asap7/pce_top/spares
SPARES_TOP_DATABASE = $(SPARES_TOP_RESULTS)/6_final.odb
SPARES_TOP_BANK_VIEWS = $(SPARES_BANK_VIEWS)/pce_bank.lef $(SPARES_BANK_VIEWS)/pce_bank_slow.lib \
	$(SPARES_BANK_VIEWS)/pce_bank_fast.lib $(SPARES_BANK_VIEWS)/pce_bank_slow.clock \
	$(SPARES_BANK_VIEWS)/pce_bank_fast.clock
SPARES_TOP_FLOW_SETTINGS = BANK_VIEWS=$(CURDIR)/$(SPARES_BANK_VIEWS) ADDITIONAL_GDS=$(CURDIR)/$(SPARES_BANK)/final.gds
SPARES_TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(SPARES_BANK_VIEWS)/pce_bank.lef
spares_top_slow_libs = $(filter-out %/pce_bank_slow.lib,$(call view_liberty,SS,slow)) \
	$(SPARES_BANK_VIEWS)/pce_bank_slow.lib

spares-top: $(SPARES_TOP)/final.def

$(ECO1)/final.spef: $(ECO1_DEF) ;
abstract-spares-top: $(SPARES_TOP)/views/pce_top.lef

$(eval $(call stamp,$(SPARES_TOP)/layout.sha256,$(ECO1_DATABASE) $(ECO1_DEF) $(ECO1)/final.spef $(ECO1_SYNTH)/synth.v \
	$(SPARES_TOP_BANK_VIEWS) $(SPARES_BANK)/final.gds $(TOP_CONFIG) $(TOP_SDC) flow/spares.tcl flow/spares_clusters.tcl \
	flow/spares_skew.tcl scripts/clock_wires.py scripts/flat_extract.tcl \
	tools/tools.mk,$(SPARES_SETTINGS) pitch $(SPARES_PITCH_pce_top)))
$(SPARES_TOP)/final.def: $(SPARES_TOP)/layout.sha256
	rm -rf $(SPARES_TOP_WORK) $(SPARES_TOP)/final.* $(SPARES_TOP)/*.txt
	mkdir -p $(SPARES_TOP_RESULTS) $(subst /results/,/logs/,$(SPARES_TOP_RESULTS))
	$(call spares_stage,pce_top,$(TOP_CONFIG),$(SPARES_TOP_WORK),$(ECO1_SYNTH)/synth.v,$(ECO1_DATABASE), \
	  $(SPARES_TOP_RESULTS),$(SPARES_TOP_FLOW_SETTINGS)) > $(SPARES_TOP)/spares.log 2>&1
	python3 scripts/clock_wires.py $(ECO1_DEF) $(SPARES_TOP_RESULTS)/6_final.def \
	  --changed $(SPARES_TOP_RESULTS)/spares_rerouted.txt > $(SPARES_TOP)/clock_wires.txt
	$(call spares_extract,$(SPARES_TOP_RESULTS)/6_final.def,$(SPARES_TOP_LEFS),$(SPARES_TOP)/final.spef, \
	  $(SPARES_TOP)/final_extract.log)
	$(call spares_skew,$(call view_liberty,SS,slow),$(ECO1_DATABASE),$(ECO1)/final.spef,constraints/pce_top_func.sdc, \
	  $(SPARES_TOP_RESULTS)/spares_leaves.txt,$(SPARES_TOP)/skew_start.txt,$(SPARES_TOP)/skew_start.log)
	$(call spares_skew,$(spares_top_slow_libs),$(SPARES_TOP_DATABASE),$(SPARES_TOP)/final.spef, \
	  constraints/pce_top_func.sdc,$(SPARES_TOP_RESULTS)/spares_leaves.txt,$(SPARES_TOP)/skew_final.txt, \
	  $(SPARES_TOP)/skew_final.log)
	$(call flow,$(TOP_CONFIG),$(SPARES_TOP_WORK),$(ECO1_SYNTH)/synth.v,do-gds) FLOW_VARIANT=spares \
	  $(SPARES_TOP_FLOW_SETTINGS) > $(SPARES_TOP)/gds.log 2>&1
	cp $(SPARES_TOP_RESULTS)/6_final.gds $(SPARES_TOP)/final.gds
	cp $(SPARES_TOP_RESULTS)/6_final.v $(SPARES_TOP)/final.v
	cp $(SPARES_TOP_RESULTS)/spares_cells.txt $(SPARES_TOP)/cells.txt
	cp $(SPARES_TOP_RESULTS)/6_final.def $@

$(SPARES_TOP_DATABASE) $(SPARES_TOP)/final.gds $(SPARES_TOP)/final.v $(SPARES_TOP)/cells.txt: $(SPARES_TOP)/final.def ;

# TOP VIEWS
# The LEF and each corner's timing view of the top after spares, each corner in a session of its own, with the
# bank's views after spares.
SPARES_TOP_VIEWS = $(SPARES_TOP)/views
# $(call spares_top_liberty,PROCESS_CORNER,BANK_CORNER)
spares_top_liberty = $(filter-out %/pce_bank_$(2).lib,$(call view_liberty,$(1),$(2))) \
	$(SPARES_BANK_VIEWS)/pce_bank_$(2).lib

$(eval $(call stamp,$(SPARES_TOP_VIEWS)/inputs.sha256,$(SPARES_TOP)/final.def $(SPARES_TOP_DATABASE) $(TOP_CONFIG) \
	$(TOP_SDC) $(SPARES_TOP_BANK_VIEWS) $(SPARES_BANK_VIEWS)/pce_bank_typical.lib flow/views.tcl tools/tools.mk, \
	$(TOOL_VERSIONS)))
$(SPARES_TOP_VIEWS)/pce_top.lef: $(SPARES_TOP_VIEWS)/inputs.sha256
	rm -f $(SPARES_TOP_VIEWS)/pce_top*
	mkdir -p $(SPARES_TOP_VIEWS)
	for view in "slow SS" "fast FF" "typical TT"; do \
	  set -- $$view; \
	  case $$1 in \
	    slow) libs="$(call spares_top_liberty,SS,slow)";; \
	    fast) libs="$(call spares_top_liberty,FF,fast)";; \
	    typical) libs="$(call spares_top_liberty,TT,typical)";; \
	  esac; \
	  $(call flow,$(TOP_CONFIG),$(SPARES_TOP_WORK),$(ECO1_SYNTH)/synth.v,run) FLOW_VARIANT=spares \
	    $(SPARES_TOP_FLOW_SETTINGS) RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$1 \
	    VIEW_NAME=pce_top VIEW_CORNER=$$1 VIEW_LIBS="$$libs" VIEW_DB=$(CURDIR)/$(SPARES_TOP_DATABASE) \
	    VIEW_DIR=$(CURDIR)/$(SPARES_TOP_VIEWS) > $(SPARES_TOP_VIEWS)/views_$$1.log 2>&1 || exit 1; \
	done

$(foreach view,slow fast typical,$(SPARES_TOP_VIEWS)/pce_top_$(view).lib): $(SPARES_TOP_VIEWS)/pce_top.lef ;

# PICTURES
# Each level with its spares highlighted, the bank at 0.12 um a pixel and the top at 0.5 um.
.PHONY: spares-pictures
spares-pictures: $(PICTURES)/pce_bank_spares.png $(PICTURES)/pce_top_spares.png

# $(call spares_picture,LEFS,DEF,CELLS,RESOLUTION)
spares_picture = mkdir -p $(@D) && PICTURE_LEFS="$(1)" PICTURE_DEF=$(strip $(2)) PICTURE_CELLS=$(strip $(3)) \
	PICTURE_RESOLUTION=$(strip $(4)) PICTURE_PNG=$@ $(call picture_window,flow/spares_picture.tcl,$(@:.png=.log))

$(eval $(call stamp,$(PICTURES)/pce_bank_spares.sha256,$(SPARES_BANK)/final.def $(SPARES_BANK)/cells.txt \
	flow/spares_picture.tcl tools/tools.mk,$(TOOL_VERSIONS)))
$(PICTURES)/pce_bank_spares.png: THREADS = $(SPARES_THREADS)
$(PICTURES)/pce_bank_spares.png: $(PICTURES)/pce_bank_spares.sha256
	$(call spares_picture,$(PICTURE_LEFS),$(SPARES_BANK)/final.def,$(SPARES_BANK)/cells.txt,0.12)

$(eval $(call stamp,$(PICTURES)/pce_top_spares.sha256,$(SPARES_TOP)/final.def $(SPARES_TOP)/cells.txt \
	$(SPARES_BANK_VIEWS)/pce_bank.lef flow/spares_picture.tcl tools/tools.mk,$(TOOL_VERSIONS)))
$(PICTURES)/pce_top_spares.png: THREADS = $(SPARES_THREADS)
$(PICTURES)/pce_top_spares.png: $(PICTURES)/pce_top_spares.sha256
	$(call spares_picture,$(PICTURE_LEFS) $(SPARES_BANK_VIEWS)/pce_bank.lef,$(SPARES_TOP)/final.def, \
	  $(SPARES_TOP)/cells.txt,0.5)

# CHECKS OF THE LEVELS AFTER SPARES
# The project's own scripts run on both levels after spares, with their final files in place of release 1.0's and
# ECO 1's and their results under SPARES_OUT. The top's simulations take the patched RTL and testbench of ECO 1.
SPARES_CHECK_MAKE = $(MAKE) --no-print-directory
SPARES_SIM = $(SPARES_OUT)/sim
SPARES_FLAT = $(SPARES_OUT)/flat
SPARES_SIM_SETTINGS = SIM_TOP_NETLIST=$(SPARES_TOP)/final.v SIM_BANK_NETLIST=$(SPARES_BANK)/final.v \
	SIM_DIR=$(SPARES_SIM)
SPARES_FLAT_SETTINGS = FLAT_DIR=$(SPARES_FLAT) FLAT_TOP_NETLIST=$(SPARES_TOP)/final.v \
	FLAT_TOP_DEF=$(SPARES_TOP)/final.def FLAT_BANK_NETLIST=$(SPARES_BANK)/final.v \
	FLAT_BANK_DEF=$(SPARES_BANK)/final.def FLAT_BANK_LEF=$(SPARES_BANK_VIEWS)/pce_bank.lef

.PHONY: spares-checks spares-floorplan spares-vt spares-scan spares-xcheck spares-latency spares-flat \
	spares-budgets equiv-spares-bank equiv-spares-top

spares-checks: spares-floorplan spares-vt spares-scan spares-xcheck spares-latency spares-flat spares-budgets \
	equiv-spares-bank equiv-spares-top check-spares-bank check-spares-top

spares-floorplan:
	$(SPARES_CHECK_MAKE) check-floorplan-bank BANK_DEF=$(SPARES_BANK)/final.def CHECKS_DIR=$(SPARES_OUT)/checks
	$(SPARES_CHECK_MAKE) check-floorplan-top TOP_DEF=$(SPARES_TOP)/final.def \
		TOP_MACRO_LEFS=$(SPARES_BANK_VIEWS)/pce_bank.lef CHECKS_DIR=$(SPARES_OUT)/checks

spares-vt:
	$(SPARES_CHECK_MAKE) check-vt-bank BANK_VT_INPUT=$(SPARES_BANK)/final.def
	$(SPARES_CHECK_MAKE) check-vt-top TOP_VT_INPUT=$(SPARES_TOP)/final.def

spares-scan:
	$(SPARES_CHECK_MAKE) sim-scan-bank $(SPARES_SIM_SETTINGS)
	$(SPARES_CHECK_MAKE) sim-scan-top $(SPARES_SIM_SETTINGS)

spares-xcheck: $(ECO1_SOURCE)/rtl.applied
	$(SPARES_CHECK_MAKE) sim-xcheck $(SPARES_SIM_SETTINGS) SIM_RTL="$(ECO1_RTL)"

spares-latency: $(ECO1_SOURCE)/tb.applied
	$(SPARES_CHECK_MAKE) sim-latency-netlist $(SPARES_SIM_SETTINGS) SIM_BENCH="$(ECO1_BENCH)"

spares-flat:
	$(SPARES_CHECK_MAKE) flat-timing $(SPARES_FLAT_SETTINGS)

spares-budgets: spares-flat
	$(SPARES_CHECK_MAKE) check-budgets $(SPARES_FLAT_SETTINGS) BUDGET_DIR=$(SPARES_OUT)/budgets

# EQUIVALENCE
# Each level after spares against its RTL, the top's against the patched RTL of ECO 1, with the stages of the
# level's synthesis as hints.
equiv-spares-bank: $(EQUIV)/pce_bank_spares/passed
equiv-spares-top: $(EQUIV)/pce_top_spares/passed

$(eval $(call stamp,$(EQUIV)/pce_bank_spares.sha256,$(RTL) $(BANK_SYNTH)/synth.v $(BANK_SYNTH)/inputs.sha256 \
	$(SPARES_BANK)/final.def $(SPARES_BANK)/final.v $(EQUIV_TOOLS),$(TOOL_VERSIONS) threads $(EQUIV_THREADS)))
$(EQUIV)/pce_bank_spares/passed: $(EQUIV)/pce_bank_spares.sha256
	$(call equivalence,pce_bank,$(RTL),$(SPARES_BANK)/final.v,$(BANK_SYNTH)/stages,$(EQUIV)/pce_bank_spares,)
	touch $@

$(eval $(call stamp,$(EQUIV)/pce_top_spares.sha256,$(ECO1_RTL) $(ECO1_SYNTH)/synth.v $(ECO1_SYNTH)/inputs.sha256 \
	$(SPARES_TOP)/final.def $(SPARES_TOP)/final.v $(EQUIV_TOOLS),$(TOOL_VERSIONS) threads $(EQUIV_THREADS)))
$(EQUIV)/pce_top_spares/passed: $(EQUIV)/pce_top_spares.sha256
	$(call equivalence,pce_top,$(ECO1_RTL),$(SPARES_TOP)/final.v,$(ECO1_SYNTH)/stages,$(EQUIV)/pce_top_spares,pce_bank)
	touch $@
