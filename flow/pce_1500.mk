# RELEASE 1.4: THE 1,500 MHz GRADE
# Release 1.3's function, that is the RTL after ECO 1's and ECO 2's patches in build/eco2/source, synthesized afresh
# at 666 ps and laid out in release 1.3's outlines, with spare clusters placed before the clock tree at both
# levels. Every build of the grade lives under GRADE, so that release 1.0 to 1.3 keep their own folders.
GRADE := $(BUILD)/pce_1500
GRADE_RTL := $(ECO2_RTL)

# The grade's testbench is ECO 2's with one patch (eco/grade_bench.patch): the watchdog reads the stimulus's
# length once it is built, where ECO 2's waits on the generator's members, which the top's bench builds of whole
# sign-off runs evaluated before the generator existed (runs R27 and R28).
GRADE_SOURCE := $(GRADE)/source
GRADE_BENCH := $(GRADE_SOURCE)/tb/pce_model.sv $(GRADE_SOURCE)/tb/pce_tb.sv

GRADE_BANK_SYNTH := $(GRADE)/synth/pce_bank
GRADE_BANK_FLOW := $(GRADE)/flow/pce_bank
GRADE_BANK_CONFIG := flow/pce_bank_1500/config.mk
GRADE_BANK_RESULTS := $(call flow_results,$(GRADE_BANK_CONFIG),$(GRADE_BANK_FLOW))
GRADE_BANK_VIEWS := $(GRADE)/views/pce_bank
GRADE_BANK_FUNC := constraints/pce_bank_1500_func.sdc
GRADE_BANK_SDC := constraints/pce_bank.sdc constraints/pce_bank_1500.sdc constraints/pce_bank_1500_func.sdc \
	constraints/pce_bank_1500_shift.sdc constraints/signoff_helper.tcl $(SIGNOFF_SDC_HELPER)
GRADE_BANK_HOOKS := $(BANK_CONFIG) $(GRADE_BANK_CONFIG) flow/spares_before_tree.tcl flow/spares_after_tree.tcl \
	flow/spares_clusters.tcl

GRADE_TOP_SYNTH := $(GRADE)/synth/pce_top
GRADE_TOP_FLOW := $(GRADE)/flow/pce_top
GRADE_TOP_CONFIG := flow/pce_top_1500/config.mk
GRADE_TOP_RESULTS := $(call flow_results,$(GRADE_TOP_CONFIG),$(GRADE_TOP_FLOW))
GRADE_TOP_ECO_RESULTS = $(patsubst %/base,%/eco,$(GRADE_TOP_RESULTS))
GRADE_TOP_VIEWS := $(GRADE)/views/pce_top
GRADE_TOP_FUNC := constraints/pce_top_1500_func.sdc
GRADE_TOP_SDC := constraints/pce_top.sdc constraints/pce_top_1500.sdc constraints/pce_top_1500_func.sdc \
	constraints/pce_top_1500_shift.sdc constraints/signoff_helper.tcl $(SIGNOFF_SDC_HELPER)
GRADE_TOP_HOOKS := $(TOP_CONFIG) $(GRADE_TOP_CONFIG) flow/spares_before_tree.tcl flow/spares_after_tree.tcl \
	flow/spares_clusters.tcl
GRADE_TOP_LIBS := $(GRADE_BANK_VIEWS)/pce_bank_slow.lib $(GRADE_BANK_VIEWS)/pce_bank_fast.lib
GRADE_TOP_BANK_VIEWS := $(GRADE_BANK_VIEWS)/pce_bank.lef $(GRADE_TOP_LIBS) $(GRADE_BANK_VIEWS)/pce_bank_slow.clock \
	$(GRADE_BANK_VIEWS)/pce_bank_fast.clock

$(GRADE)/synth/pce_bank/% $(GRADE)/flow/pce_bank/% $(GRADE)/views/pce_bank/%: THREADS = $(BANK_THREADS)
$(GRADE)/synth/pce_top/% $(GRADE)/flow/pce_top/% $(GRADE)/views/pce_top/%: THREADS = $(TOP_THREADS)

.PHONY: grade grade-source synth-bank-1500 place-bank-1500 final-bank-1500 abstract-bank-1500 synth-top-1500 place-top-1500 \
	cts-top-1500 grt-top-1500 final-top-1500 abstract-top-1500
grade: $(GRADE_TOP_VIEWS)/pce_top.lef $(GRADE_SOURCE)/tb.applied
grade-source: $(GRADE_SOURCE)/tb.applied
synth-bank-1500: $(GRADE_BANK_SYNTH)/synth.v
place-bank-1500: $(GRADE_BANK_RESULTS)/3_place.odb
final-bank-1500: $(GRADE_BANK_FLOW)/final.def
abstract-bank-1500: $(GRADE_BANK_VIEWS)/pce_bank.lef
synth-top-1500: $(GRADE_TOP_SYNTH)/synth.v
place-top-1500: $(GRADE_TOP_RESULTS)/3_place.odb
cts-top-1500: $(GRADE_TOP_RESULTS)/4_cts.odb
grt-top-1500: $(GRADE_TOP_RESULTS)/5_1_grt.odb
final-top-1500: $(GRADE_TOP_FLOW)/final.def
abstract-top-1500: $(GRADE_TOP_VIEWS)/pce_top.lef

# TESTBENCH
$(eval $(call stamp,$(GRADE_SOURCE)/tb.sha256,$(ECO2_BENCH) eco/grade_bench.patch,))
$(GRADE_SOURCE)/tb.applied: $(GRADE_SOURCE)/tb.sha256
	rm -rf $(GRADE_SOURCE)/tb && mkdir -p $(GRADE_SOURCE) && cp -r $(ECO2_SOURCE)/tb $(GRADE_SOURCE)/ && \
	  patch --forward --no-backup-if-mismatch --reject-file=- -p1 -d $(GRADE_SOURCE) < eco/grade_bench.patch
	touch $@
$(GRADE_BENCH): $(GRADE_SOURCE)/tb.applied

# STAGES
# Each stage of either level is redone when its inputs' content changes, and writes its constraints beside its
# database.
# $(call grade_stage,LEVEL,STAGE,TARGET,PREVIOUS,INPUTS,SETTINGS,REMOVED), LEVEL being BANK or TOP. The stage's
# databases, REMOVED, go first, since the flow's own make goes by dates.
define grade_stage
$(eval $(call stamp,$(GRADE_$(1)_FLOW)/$(2).sha256,$(GRADE_$(1)_RESULTS)/$(4).odb $(GRADE_$(1)_RESULTS)/$(4).sdc \
	$(5),$(6)))
$(GRADE_$(1)_RESULTS)/$(3).odb: $(GRADE_$(1)_FLOW)/$(2).sha256
	rm -f $(addprefix $(GRADE_$(1)_RESULTS)/,$(7))
	$$(call flow,$(GRADE_$(1)_CONFIG),$(GRADE_$(1)_FLOW),$(GRADE_$(1)_SYNTH)/synth.v,$(2)) \
	  > $(GRADE_$(1)_FLOW)/$(2).log 2>&1
$(GRADE_$(1)_RESULTS)/$(3).sdc: $(GRADE_$(1)_RESULTS)/$(3).odb ;
endef

# BANK
$(eval $(call stamp,$(GRADE_BANK_SYNTH)/inputs.sha256,$(GRADE_RTL) $(GRADE_BANK_SDC) tools/synth.tcl tools/tools.mk, \
	$(TOOL_VERSIONS)))
$(GRADE_BANK_SYNTH)/synth.v: $(GRADE_BANK_SYNTH)/inputs.sha256
	$(call synthesize,pce_bank,$(GRADE_RTL),$(GRADE_BANK_FUNC),$@,$(GRADE_BANK_SYNTH),)

$(eval $(call stamp,$(GRADE_BANK_FLOW)/floorplan.sha256,$(GRADE_BANK_SYNTH)/synth.v $(GRADE_BANK_CONFIG) \
	$(BANK_CONFIG) \
	$(GRADE_BANK_SDC) flow/pce_bank/outline.tcl flow/pce_bank/floorplan.tcl flow/pce_bank/scan_swap.tcl \
	flow/pce_bank/pdn.tcl tools/tools.mk,$(BANK_SETTINGS)))
$(GRADE_BANK_RESULTS)/2_floorplan.odb: $(GRADE_BANK_FLOW)/floorplan.sha256
	rm -rf $(GRADE_BANK_FLOW)/results $(GRADE_BANK_FLOW)/logs $(GRADE_BANK_FLOW)/reports $(GRADE_BANK_FLOW)/objects
	$(call flow_start,$(GRADE_BANK_CONFIG),$(GRADE_BANK_FLOW),$(GRADE_BANK_SYNTH)/synth.v,$(GRADE_BANK_FUNC))
	$(call flow,$(GRADE_BANK_CONFIG),$(GRADE_BANK_FLOW),$(GRADE_BANK_SYNTH)/synth.v,floorplan) \
	  > $(GRADE_BANK_FLOW)/floorplan.log 2>&1
$(GRADE_BANK_RESULTS)/2_floorplan.sdc: $(GRADE_BANK_RESULTS)/2_floorplan.odb ;

$(eval $(call grade_stage,BANK,place,3_place,2_floorplan,$(GRADE_BANK_CONFIG) $(BANK_CONFIG) \
	flow/pce_bank/scan_stitch.tcl tools/tools.mk,$(BANK_SETTINGS),3_*))
$(eval $(call grade_stage,BANK,cts,4_cts,3_place,$(GRADE_BANK_HOOKS) $(GRADE_BANK_SDC) \
	flow/pce_bank/cts_prepare.tcl flow/pce_bank/cts_repair.tcl tools/tools.mk,$(BANK_SETTINGS),4_*))
$(eval $(call grade_stage,BANK,grt,5_1_grt,4_cts,$(GRADE_BANK_HOOKS) tools/tools.mk,$(BANK_SETTINGS),5_1_* route.guide))
$(eval $(call grade_stage,BANK,route,5_route,5_1_grt,$(GRADE_BANK_HOOKS) tools/tools.mk,$(BANK_SETTINGS), \
	5_2_* 5_3_* 5_route.*))

# The final database, its DEF, netlist and GDS.
$(eval $(call stamp,$(GRADE_BANK_FLOW)/final.sha256,$(GRADE_BANK_RESULTS)/5_route.odb \
	$(GRADE_BANK_RESULTS)/5_route.sdc $(GRADE_BANK_HOOKS) tools/tools.mk,$(BANK_SETTINGS)))
$(GRADE_BANK_FLOW)/final.def: $(GRADE_BANK_FLOW)/final.sha256
	rm -f $(GRADE_BANK_RESULTS)/6_* $(addprefix $(GRADE_BANK_FLOW)/final.,def gds v)
	$(call flow,$(GRADE_BANK_CONFIG),$(GRADE_BANK_FLOW),$(GRADE_BANK_SYNTH)/synth.v,finish) \
	  > $(GRADE_BANK_FLOW)/final.log 2>&1
	cp $(GRADE_BANK_RESULTS)/6_final.gds $(GRADE_BANK_FLOW)/final.gds
	cp $(GRADE_BANK_RESULTS)/6_final.v $(GRADE_BANK_FLOW)/final.v
	cp $(GRADE_BANK_RESULTS)/6_final.def $@
$(GRADE_BANK_RESULTS)/6_final.odb $(GRADE_BANK_FLOW)/final.gds $(GRADE_BANK_FLOW)/final.v: \
	$(GRADE_BANK_FLOW)/final.def ;

# Each corner's timing view in a session of its own, from the routed bank.
$(eval $(call stamp,$(GRADE_BANK_VIEWS)/inputs.sha256,$(GRADE_BANK_FLOW)/final.def $(GRADE_BANK_RESULTS)/6_final.odb \
	$(GRADE_BANK_HOOKS) $(GRADE_BANK_SDC) flow/pce_bank/abstract.tcl tools/tools.mk,$(BANK_SETTINGS)))
$(GRADE_BANK_VIEWS)/pce_bank.lef: $(GRADE_BANK_VIEWS)/inputs.sha256
	rm -f $(GRADE_BANK_VIEWS)/pce_bank*
	mkdir -p $(GRADE_BANK_VIEWS)
	for corner in slow fast typical; do \
	  $(call flow,$(GRADE_BANK_CONFIG),$(GRADE_BANK_FLOW),$(GRADE_BANK_SYNTH)/synth.v,run) \
	    RUN_SCRIPT=$(CURDIR)/flow/pce_bank/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    VIEW_CORNER=$$corner VIEW_SOURCE=6_final.odb VIEW_DIR=$(CURDIR)/$(GRADE_BANK_VIEWS) \
	    > $(GRADE_BANK_VIEWS)/abstract_$$corner.log 2>&1 || exit 1; \
	done
$(filter-out %.lef,$(GRADE_TOP_BANK_VIEWS)) $(GRADE_BANK_VIEWS)/pce_bank_typical.lib: $(GRADE_BANK_VIEWS)/pce_bank.lef ;

# TOP
# Synthesis reads the grade's bank by its slow timing view.
$(eval $(call stamp,$(GRADE_TOP_SYNTH)/inputs.sha256,$(GRADE_RTL) $(GRADE_TOP_SDC) $(GRADE_BANK_VIEWS)/pce_bank.lef \
	$(GRADE_BANK_VIEWS)/pce_bank_slow.lib tools/synth.tcl tools/tools.mk,$(TOP_SETTINGS)))
$(GRADE_TOP_SYNTH)/synth.v: $(GRADE_TOP_SYNTH)/inputs.sha256
	$(call synthesize,pce_top,$(GRADE_RTL),$(GRADE_TOP_FUNC),$@,$(GRADE_TOP_SYNTH),$(GRADE_BANK_VIEWS)/pce_bank_slow.lib)

$(eval $(call stamp,$(GRADE_TOP_FLOW)/floorplan.sha256,$(GRADE_TOP_SYNTH)/synth.v $(GRADE_TOP_CONFIG) $(TOP_CONFIG) \
	$(GRADE_TOP_SDC) $(GRADE_TOP_BANK_VIEWS) flow/pce_top/floorplan.tcl flow/pce_top_1500/floorplan.tcl \
	flow/pce_top_1500/pins.txt flow/pce_bank/scan_swap.tcl \
	flow/pce_top/pdn.tcl flow/pce_top/rows.tcl tools/router_top.tcl tools/tools.mk,$(TOP_SETTINGS)))
$(GRADE_TOP_RESULTS)/2_floorplan.odb: $(GRADE_TOP_FLOW)/floorplan.sha256
	rm -rf $(GRADE_TOP_FLOW)/results $(GRADE_TOP_FLOW)/logs $(GRADE_TOP_FLOW)/reports $(GRADE_TOP_FLOW)/objects
	$(call flow_start,$(GRADE_TOP_CONFIG),$(GRADE_TOP_FLOW),$(GRADE_TOP_SYNTH)/synth.v,$(GRADE_TOP_FUNC))
	$(call flow,$(GRADE_TOP_CONFIG),$(GRADE_TOP_FLOW),$(GRADE_TOP_SYNTH)/synth.v,floorplan) \
	  > $(GRADE_TOP_FLOW)/floorplan.log 2>&1
$(GRADE_TOP_RESULTS)/2_floorplan.sdc: $(GRADE_TOP_RESULTS)/2_floorplan.odb ;

$(eval $(call grade_stage,TOP,place,3_place,2_floorplan,$(GRADE_TOP_CONFIG) $(TOP_CONFIG) $(GRADE_TOP_LIBS) \
	flow/pce_top/scan_stitch.tcl flow/pce_top_1500/scan_polarity.tcl flow/pce_top/data_cells.tcl tools/tools.mk, \
	$(TOP_SETTINGS),3_*))
$(eval $(call grade_stage,TOP,cts,4_cts,3_place,$(GRADE_TOP_HOOKS) $(GRADE_TOP_SDC) $(GRADE_TOP_BANK_VIEWS) \
	flow/pce_top/clock_trunk.tcl flow/pce_top/cts_repair.tcl flow/pce_top/clock_groups.tcl \
	flow/pce_top/data_cells.tcl tools/tools.mk,$(TOP_SETTINGS),4_*))
$(eval $(call grade_stage,TOP,grt,5_1_grt,4_cts,$(GRADE_TOP_HOOKS) $(GRADE_TOP_SDC) $(GRADE_TOP_LIBS) \
	flow/pce_top/route_constraints.tcl flow/pce_top_1500/route_constraints.tcl flow/pce_top/data_cells.tcl \
	tools/tools.mk,$(TOP_SETTINGS),5_1_* route.guide))
$(eval $(call grade_stage,TOP,route,5_route,5_1_grt,$(GRADE_TOP_HOOKS) $(GRADE_TOP_LIBS) tools/tools.mk, \
	$(TOP_SETTINGS),5_2_* 5_3_* 5_route.*))

# The final database: the clock tree trimmed on the routed wires as sign-off extracts them, and both corners timed
# on the extracted wires.
GRADE_TOP_EXTRACT_LEFS = $(filter-out $(BANK_VIEWS)/pce_bank.lef,$(TOP_EXTRACT_LEFS)) $(GRADE_BANK_VIEWS)/pce_bank.lef

$(eval $(call stamp,$(GRADE_TOP_FLOW)/final.sha256,$(GRADE_TOP_RESULTS)/5_route.odb $(GRADE_TOP_RESULTS)/5_route.sdc \
	$(GRADE_BANK_FLOW)/final.gds $(GRADE_TOP_HOOKS) $(GRADE_TOP_SDC) $(GRADE_TOP_BANK_VIEWS) flow/export_def.tcl \
	scripts/flat_extract.tcl flow/pce_top/clock_trim.tcl flow/pce_top/clock_groups.tcl \
	flow/pce_top/final_report.tcl flow/pce_top/final_timing.tcl tools/tools.mk,$(TOP_SETTINGS)))
$(GRADE_TOP_RESULTS)/6_final.odb: $(GRADE_TOP_FLOW)/final.sha256
	rm -f $(GRADE_TOP_RESULTS)/6_* $(GRADE_TOP_FLOW)/route.def $(GRADE_TOP_FLOW)/route.spef
	LAYOUT_DB=$(GRADE_TOP_RESULTS)/5_route.odb LAYOUT_DEF=$(GRADE_TOP_FLOW)/route.def \
	  $(call layout_script,flow/export_def.tcl,$(GRADE_TOP_FLOW)/route_def.log)
	FLOW_HOME=$(FLOW_HOME) FLAT_LEFS="$(GRADE_TOP_EXTRACT_LEFS)" FLAT_DEF=$(GRADE_TOP_FLOW)/route.def \
	  FLAT_SPEF=$(GRADE_TOP_FLOW)/route.spef $(call extract,scripts/flat_extract.tcl,$(GRADE_TOP_FLOW)/route_extract.log)
	$(call flow,$(GRADE_TOP_CONFIG),$(GRADE_TOP_FLOW),$(GRADE_TOP_SYNTH)/synth.v,finish) \
	  CLOCK_TRIM_SPEF=$(CURDIR)/$(GRADE_TOP_FLOW)/route.spef > $(GRADE_TOP_FLOW)/final.log 2>&1
$(GRADE_TOP_RESULTS)/6_final.sdc: $(GRADE_TOP_RESULTS)/6_final.odb ;

# ECO
# The ts_south chains are repaired on the same extracted wires by changes of threshold voltage alone, each against
# a floor for setup and for hold at both corners (flow/pce_top_1500/eco.tcl). The DEF, netlist and GDS, with the
# grade's bank merged, come from a flow variant of their own.
$(eval $(call stamp,$(GRADE_TOP_FLOW)/eco.sha256,$(GRADE_TOP_RESULTS)/6_final.odb $(GRADE_TOP_RESULTS)/6_final.sdc \
	$(GRADE_TOP_FLOW)/final.sha256 $(GRADE_BANK_FLOW)/final.gds $(GRADE_TOP_HOOKS) $(GRADE_TOP_SDC) \
	$(GRADE_TOP_BANK_VIEWS) flow/pce_top_1500/eco.tcl tools/tools.mk,$(TOP_SETTINGS)))
$(GRADE_TOP_FLOW)/final.def: $(GRADE_TOP_FLOW)/eco.sha256
	rm -rf $(GRADE_TOP_ECO_RESULTS) $(subst /results/,/logs/,$(GRADE_TOP_ECO_RESULTS)) $(GRADE_TOP_FLOW)/final.gds \
	  $(GRADE_TOP_FLOW)/final.v
	mkdir -p $(subst /results/,/logs/,$(GRADE_TOP_ECO_RESULTS))
	$(call flow,$(GRADE_TOP_CONFIG),$(GRADE_TOP_FLOW),$(GRADE_TOP_SYNTH)/synth.v,run) \
	  RUN_SCRIPT=$(CURDIR)/flow/pce_top_1500/eco.tcl RUN_LOG_NAME_STEM=eco ECO_SPEF=$(CURDIR)/$(GRADE_TOP_FLOW)/route.spef \
	  ECO_RESULTS=$(CURDIR)/$(GRADE_TOP_ECO_RESULTS) > $(GRADE_TOP_FLOW)/eco.log 2>&1
	$(call flow,$(GRADE_TOP_CONFIG),$(GRADE_TOP_FLOW),$(GRADE_TOP_SYNTH)/synth.v,do-gds) FLOW_VARIANT=eco \
	  > $(GRADE_TOP_FLOW)/eco_gds.log 2>&1
	cp $(GRADE_TOP_ECO_RESULTS)/6_final.gds $(GRADE_TOP_FLOW)/final.gds
	cp $(GRADE_TOP_ECO_RESULTS)/6_final.v $(GRADE_TOP_FLOW)/final.v
	cp $(GRADE_TOP_ECO_RESULTS)/6_final.def $@
$(GRADE_TOP_ECO_RESULTS)/6_final.odb $(GRADE_TOP_FLOW)/final.gds $(GRADE_TOP_FLOW)/final.v: \
	$(GRADE_TOP_FLOW)/final.def ;

# The top's LEF and each corner's timing view, each corner in a session of its own. The LEF must equal that of the
# top after ECO 2 but for the obstructions inside the outline.
$(eval $(call stamp,$(GRADE_TOP_VIEWS)/inputs.sha256,$(GRADE_TOP_FLOW)/final.def $(GRADE_TOP_ECO_RESULTS)/6_final.odb \
	$(GRADE_TOP_HOOKS) $(GRADE_TOP_SDC) $(GRADE_TOP_BANK_VIEWS) $(GRADE_BANK_VIEWS)/pce_bank_typical.lib \
	flow/views.tcl tools/tools.mk,$(TOOL_VERSIONS)))
# $(call grade_liberty,PROCESS_CORNER,BANK_CORNER)
grade_liberty = $(filter-out %/pce_bank_$(2).lib,$(call view_liberty,$(1),$(2))) $(GRADE_BANK_VIEWS)/pce_bank_$(2).lib
$(GRADE_TOP_VIEWS)/pce_top.lef: $(GRADE_TOP_VIEWS)/inputs.sha256
	rm -f $(GRADE_TOP_VIEWS)/pce_top*
	mkdir -p $(GRADE_TOP_VIEWS)
	for view in "slow SS" "fast FF" "typical TT"; do \
	  set -- $$view; \
	  case $$1 in \
	    slow) libs="$(call grade_liberty,SS,slow)";; \
	    fast) libs="$(call grade_liberty,FF,fast)";; \
	    typical) libs="$(call grade_liberty,TT,typical)";; \
	  esac; \
	  $(call flow,$(GRADE_TOP_CONFIG),$(GRADE_TOP_FLOW),$(GRADE_TOP_SYNTH)/synth.v,run) \
	    RUN_SCRIPT=$(CURDIR)/flow/views.tcl \
	    RUN_LOG_NAME_STEM=views_$$1 VIEW_NAME=pce_top VIEW_CORNER=$$1 VIEW_LIBS="$$libs" \
	    VIEW_DB=$(CURDIR)/$(GRADE_TOP_ECO_RESULTS)/6_final.odb VIEW_DIR=$(CURDIR)/$(GRADE_TOP_VIEWS) \
	    > $(GRADE_TOP_VIEWS)/views_$$1.log 2>&1 || exit 1; \
	done
$(foreach view,slow fast typical,$(GRADE_TOP_VIEWS)/pce_top_$(view).lib): $(GRADE_TOP_VIEWS)/pce_top.lef ;
