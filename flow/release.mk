# RELEASE 1.5
# The mended function, that is the RTL after ECO 1's and ECO 2's patches in build/eco2/source, synthesized and laid
# out at 709 ps in the frozen outlines, with the top's pins of release 1.3 and spare clusters placed before the
# clock tree at both levels. Every build of the release lives under RELEASE, beside the folders that releases 1.0
# to 1.3 used.
RELEASE := $(BUILD)/release
RELEASE_RTL := $(ECO2_RTL)
RELEASE_BENCH := $(ECO2_BENCH)

RELEASE_BANK_SYNTH := $(RELEASE)/synth/pce_bank
RELEASE_BANK_FLOW := $(RELEASE)/flow/pce_bank
RELEASE_BANK_CONFIG := flow/pce_bank_release/config.mk
RELEASE_BANK_RESULTS := $(call flow_results,$(RELEASE_BANK_CONFIG),$(RELEASE_BANK_FLOW))
RELEASE_BANK_VIEWS := $(RELEASE)/views/pce_bank
RELEASE_BANK_FUNC := constraints/pce_bank_func.sdc
RELEASE_BANK_HOOKS := $(BANK_CONFIG) $(RELEASE_BANK_CONFIG) flow/spares_before_tree.tcl flow/spares_after_tree.tcl \
	flow/spares_clusters.tcl

RELEASE_TOP_SYNTH := $(RELEASE)/synth/pce_top
RELEASE_TOP_FLOW := $(RELEASE)/flow/pce_top
RELEASE_TOP_CONFIG := flow/pce_top_release/config.mk
RELEASE_TOP_RESULTS := $(call flow_results,$(RELEASE_TOP_CONFIG),$(RELEASE_TOP_FLOW))
RELEASE_TOP_ECO_RESULTS = $(patsubst %/base,%/eco,$(RELEASE_TOP_RESULTS))
RELEASE_TOP_VIEWS := $(RELEASE)/views/pce_top
RELEASE_TOP_FUNC := constraints/pce_top_func.sdc
RELEASE_TOP_HOOKS := $(TOP_CONFIG) $(RELEASE_TOP_CONFIG) flow/spares_before_tree.tcl flow/spares_after_tree.tcl \
	flow/spares_clusters.tcl
RELEASE_TOP_LIBS := $(RELEASE_BANK_VIEWS)/pce_bank_slow.lib $(RELEASE_BANK_VIEWS)/pce_bank_fast.lib
RELEASE_TOP_BANK_VIEWS := $(RELEASE_BANK_VIEWS)/pce_bank.lef $(RELEASE_TOP_LIBS) \
	$(RELEASE_BANK_VIEWS)/pce_bank_slow.clock $(RELEASE_BANK_VIEWS)/pce_bank_fast.clock

$(RELEASE)/synth/pce_bank/% $(RELEASE)/flow/pce_bank/% $(RELEASE)/views/pce_bank/%: THREADS = $(BANK_THREADS)
$(RELEASE)/synth/pce_top/% $(RELEASE)/flow/pce_top/% $(RELEASE)/views/pce_top/%: THREADS = $(TOP_THREADS)

.PHONY: release release-source synth-bank-release place-bank-release final-bank-release abstract-bank-release \
	synth-top-release place-top-release cts-top-release grt-top-release final-top-release abstract-top-release
release: $(RELEASE_TOP_VIEWS)/pce_top.lef
release-source: eco2-source
synth-bank-release: $(RELEASE_BANK_SYNTH)/synth.v
place-bank-release: $(RELEASE_BANK_RESULTS)/3_place.odb
final-bank-release: $(RELEASE_BANK_FLOW)/final.def
abstract-bank-release: $(RELEASE_BANK_VIEWS)/pce_bank.lef
synth-top-release: $(RELEASE_TOP_SYNTH)/synth.v
place-top-release: $(RELEASE_TOP_RESULTS)/3_place.odb
cts-top-release: $(RELEASE_TOP_RESULTS)/4_cts.odb
grt-top-release: $(RELEASE_TOP_RESULTS)/5_1_grt.odb
final-top-release: $(RELEASE_TOP_FLOW)/final.def
abstract-top-release: $(RELEASE_TOP_VIEWS)/pce_top.lef

# STAGES
# Each stage of either level is redone when its inputs' content changes, and writes its constraints beside its
# database.
# $(call release_stage,LEVEL,STAGE,TARGET,PREVIOUS,INPUTS,SETTINGS,REMOVED), LEVEL being BANK or TOP. The stage's
# databases, REMOVED, go first, since the flow's own make goes by dates.
define release_stage
$(eval $(call stamp,$(RELEASE_$(1)_FLOW)/$(2).sha256,$(RELEASE_$(1)_RESULTS)/$(4).odb \
	$(RELEASE_$(1)_RESULTS)/$(4).sdc $(5),$(6)))
$(RELEASE_$(1)_RESULTS)/$(3).odb: $(RELEASE_$(1)_FLOW)/$(2).sha256
	rm -f $(addprefix $(RELEASE_$(1)_RESULTS)/,$(7))
	$$(call flow,$(RELEASE_$(1)_CONFIG),$(RELEASE_$(1)_FLOW),$(RELEASE_$(1)_SYNTH)/synth.v,$(2)) \
	  > $(RELEASE_$(1)_FLOW)/$(2).log 2>&1
$(RELEASE_$(1)_RESULTS)/$(3).sdc: $(RELEASE_$(1)_RESULTS)/$(3).odb ;
endef

# BANK
$(eval $(call stamp,$(RELEASE_BANK_SYNTH)/inputs.sha256,$(RELEASE_RTL) $(BANK_SDC) tools/synth.tcl tools/tools.mk, \
	$(TOOL_VERSIONS)))
$(RELEASE_BANK_SYNTH)/synth.v: $(RELEASE_BANK_SYNTH)/inputs.sha256
	$(call synthesize,pce_bank,$(RELEASE_RTL),$(RELEASE_BANK_FUNC),$@,$(RELEASE_BANK_SYNTH),)

$(eval $(call stamp,$(RELEASE_BANK_FLOW)/floorplan.sha256,$(RELEASE_BANK_SYNTH)/synth.v $(RELEASE_BANK_CONFIG) \
	$(BANK_CONFIG) \
	$(BANK_SDC) flow/pce_bank/outline.tcl flow/pce_bank/floorplan.tcl flow/pce_bank/scan_swap.tcl \
	flow/pce_bank/pdn.tcl tools/tools.mk,$(BANK_SETTINGS)))
$(RELEASE_BANK_RESULTS)/2_floorplan.odb: $(RELEASE_BANK_FLOW)/floorplan.sha256
	rm -rf $(addprefix $(RELEASE_BANK_FLOW)/,results logs reports objects)
	$(call flow_start,$(RELEASE_BANK_CONFIG),$(RELEASE_BANK_FLOW),$(RELEASE_BANK_SYNTH)/synth.v,$(RELEASE_BANK_FUNC))
	$(call flow,$(RELEASE_BANK_CONFIG),$(RELEASE_BANK_FLOW),$(RELEASE_BANK_SYNTH)/synth.v,floorplan) \
	  > $(RELEASE_BANK_FLOW)/floorplan.log 2>&1
$(RELEASE_BANK_RESULTS)/2_floorplan.sdc: $(RELEASE_BANK_RESULTS)/2_floorplan.odb ;

$(eval $(call release_stage,BANK,place,3_place,2_floorplan,$(RELEASE_BANK_CONFIG) $(BANK_CONFIG) \
	flow/pce_bank/scan_stitch.tcl tools/tools.mk,$(BANK_SETTINGS),3_*))
$(eval $(call release_stage,BANK,cts,4_cts,3_place,$(RELEASE_BANK_HOOKS) $(BANK_SDC) \
	flow/pce_bank/cts_prepare.tcl flow/pce_bank/cts_repair.tcl tools/tools.mk,$(BANK_SETTINGS),4_*))
$(eval $(call release_stage,BANK,grt,5_1_grt,4_cts,$(RELEASE_BANK_HOOKS) tools/tools.mk,$(BANK_SETTINGS), \
	5_1_* route.guide))
$(eval $(call release_stage,BANK,route,5_route,5_1_grt,$(RELEASE_BANK_HOOKS) tools/tools.mk,$(BANK_SETTINGS), \
	5_2_* 5_3_* 5_route.*))

# The final database, its DEF, netlist and GDS.
$(eval $(call stamp,$(RELEASE_BANK_FLOW)/final.sha256,$(RELEASE_BANK_RESULTS)/5_route.odb \
	$(RELEASE_BANK_RESULTS)/5_route.sdc $(RELEASE_BANK_HOOKS) tools/tools.mk,$(BANK_SETTINGS)))
$(RELEASE_BANK_FLOW)/final.def: $(RELEASE_BANK_FLOW)/final.sha256
	rm -f $(RELEASE_BANK_RESULTS)/6_* $(addprefix $(RELEASE_BANK_FLOW)/final.,def gds v)
	$(call flow,$(RELEASE_BANK_CONFIG),$(RELEASE_BANK_FLOW),$(RELEASE_BANK_SYNTH)/synth.v,finish) \
	  > $(RELEASE_BANK_FLOW)/final.log 2>&1
	cp $(RELEASE_BANK_RESULTS)/6_final.gds $(RELEASE_BANK_FLOW)/final.gds
	cp $(RELEASE_BANK_RESULTS)/6_final.v $(RELEASE_BANK_FLOW)/final.v
	cp $(RELEASE_BANK_RESULTS)/6_final.def $@
$(RELEASE_BANK_RESULTS)/6_final.odb $(RELEASE_BANK_FLOW)/final.gds $(RELEASE_BANK_FLOW)/final.v: \
	$(RELEASE_BANK_FLOW)/final.def ;

# Each corner's timing view in a session of its own, from the routed bank.
$(eval $(call stamp,$(RELEASE_BANK_VIEWS)/inputs.sha256,$(RELEASE_BANK_FLOW)/final.def \
	$(RELEASE_BANK_RESULTS)/6_final.odb $(RELEASE_BANK_HOOKS) $(BANK_SDC) flow/pce_bank/abstract.tcl tools/tools.mk, \
	$(BANK_SETTINGS)))
$(RELEASE_BANK_VIEWS)/pce_bank.lef: $(RELEASE_BANK_VIEWS)/inputs.sha256
	rm -f $(RELEASE_BANK_VIEWS)/pce_bank*
	mkdir -p $(RELEASE_BANK_VIEWS)
	for corner in slow fast typical; do \
	  $(call flow,$(RELEASE_BANK_CONFIG),$(RELEASE_BANK_FLOW),$(RELEASE_BANK_SYNTH)/synth.v,run) \
	    RUN_SCRIPT=$(CURDIR)/flow/pce_bank/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    VIEW_CORNER=$$corner VIEW_SOURCE=6_final.odb VIEW_DIR=$(CURDIR)/$(RELEASE_BANK_VIEWS) \
	    > $(RELEASE_BANK_VIEWS)/abstract_$$corner.log 2>&1 || exit 1; \
	done
$(filter-out %.lef,$(RELEASE_TOP_BANK_VIEWS)) $(RELEASE_BANK_VIEWS)/pce_bank_typical.lib: \
	$(RELEASE_BANK_VIEWS)/pce_bank.lef ;

# TOP
# Synthesis reads the release's bank by its slow timing view.
$(eval $(call stamp,$(RELEASE_TOP_SYNTH)/inputs.sha256,$(RELEASE_RTL) $(TOP_SDC) $(RELEASE_BANK_VIEWS)/pce_bank.lef \
	$(RELEASE_BANK_VIEWS)/pce_bank_slow.lib tools/synth.tcl tools/tools.mk,$(TOP_SETTINGS)))
$(RELEASE_TOP_SYNTH)/synth.v: $(RELEASE_TOP_SYNTH)/inputs.sha256
	$(call synthesize,pce_top,$(RELEASE_RTL),$(RELEASE_TOP_FUNC),$@,$(RELEASE_TOP_SYNTH), \
	  $(RELEASE_BANK_VIEWS)/pce_bank_slow.lib)

$(eval $(call stamp,$(RELEASE_TOP_FLOW)/floorplan.sha256,$(RELEASE_TOP_SYNTH)/synth.v $(RELEASE_TOP_CONFIG) \
	$(TOP_CONFIG) $(TOP_SDC) $(RELEASE_TOP_BANK_VIEWS) flow/pce_top/floorplan.tcl flow/pce_top_release/floorplan.tcl \
	flow/pce_top_release/pins.txt flow/pce_top_release/scan_swap.tcl \
	flow/pce_top/pdn.tcl flow/pce_top/rows.tcl tools/router_top.tcl tools/tools.mk,$(TOP_SETTINGS)))
$(RELEASE_TOP_RESULTS)/2_floorplan.odb: $(RELEASE_TOP_FLOW)/floorplan.sha256
	rm -rf $(addprefix $(RELEASE_TOP_FLOW)/,results logs reports objects)
	$(call flow_start,$(RELEASE_TOP_CONFIG),$(RELEASE_TOP_FLOW),$(RELEASE_TOP_SYNTH)/synth.v,$(RELEASE_TOP_FUNC))
	$(call flow,$(RELEASE_TOP_CONFIG),$(RELEASE_TOP_FLOW),$(RELEASE_TOP_SYNTH)/synth.v,floorplan) \
	  > $(RELEASE_TOP_FLOW)/floorplan.log 2>&1
$(RELEASE_TOP_RESULTS)/2_floorplan.sdc: $(RELEASE_TOP_RESULTS)/2_floorplan.odb ;

$(eval $(call release_stage,TOP,place,3_place,2_floorplan,$(RELEASE_TOP_CONFIG) $(TOP_CONFIG) $(RELEASE_TOP_LIBS) \
	flow/pce_top/scan_stitch.tcl flow/pce_top_release/scan_polarity.tcl flow/pce_top/data_cells.tcl tools/tools.mk, \
	$(TOP_SETTINGS),3_*))
$(eval $(call release_stage,TOP,cts,4_cts,3_place,$(RELEASE_TOP_HOOKS) $(TOP_SDC) $(RELEASE_TOP_BANK_VIEWS) \
	flow/pce_top/clock_trunk.tcl flow/pce_top/cts_repair.tcl flow/pce_top/clock_groups.tcl \
	flow/pce_top/data_cells.tcl tools/tools.mk,$(TOP_SETTINGS),4_*))
$(eval $(call release_stage,TOP,grt,5_1_grt,4_cts,$(RELEASE_TOP_HOOKS) $(TOP_SDC) $(RELEASE_TOP_LIBS) \
	flow/pce_top/route_constraints.tcl flow/pce_top_release/route_constraints.tcl flow/pce_top_release/long_nets.tcl \
	flow/pce_top/data_cells.tcl tools/tools.mk,$(TOP_SETTINGS),5_1_* route.guide))
$(eval $(call release_stage,TOP,route,5_route,5_1_grt,$(RELEASE_TOP_HOOKS) $(RELEASE_TOP_LIBS) tools/tools.mk, \
	$(TOP_SETTINGS),5_2_* 5_3_* 5_route.*))

# The final database: the clock tree trimmed on the routed wires as sign-off extracts them, and both corners timed
# on the extracted wires.
RELEASE_TOP_EXTRACT_LEFS = $(filter-out $(BANK_VIEWS)/pce_bank.lef,$(TOP_EXTRACT_LEFS)) \
	$(RELEASE_BANK_VIEWS)/pce_bank.lef

$(eval $(call stamp,$(RELEASE_TOP_FLOW)/final.sha256,$(RELEASE_TOP_RESULTS)/5_route.odb \
	$(RELEASE_TOP_RESULTS)/5_route.sdc $(RELEASE_BANK_FLOW)/final.gds $(RELEASE_TOP_HOOKS) $(TOP_SDC) \
	$(RELEASE_TOP_BANK_VIEWS) flow/export_def.tcl \
	scripts/flat_extract.tcl flow/pce_top/clock_trim.tcl flow/pce_top/clock_groups.tcl \
	flow/pce_top/final_report.tcl flow/pce_top/final_timing.tcl tools/tools.mk,$(TOP_SETTINGS)))
$(RELEASE_TOP_RESULTS)/6_final.odb: $(RELEASE_TOP_FLOW)/final.sha256
	rm -f $(RELEASE_TOP_RESULTS)/6_* $(RELEASE_TOP_FLOW)/route.def $(RELEASE_TOP_FLOW)/route.spef
	LAYOUT_DB=$(RELEASE_TOP_RESULTS)/5_route.odb LAYOUT_DEF=$(RELEASE_TOP_FLOW)/route.def \
	  $(call layout_script,flow/export_def.tcl,$(RELEASE_TOP_FLOW)/route_def.log)
	FLOW_HOME=$(FLOW_HOME) FLAT_LEFS="$(RELEASE_TOP_EXTRACT_LEFS)" FLAT_DEF=$(RELEASE_TOP_FLOW)/route.def \
	  FLAT_SPEF=$(RELEASE_TOP_FLOW)/route.spef \
	  $(call extract,scripts/flat_extract.tcl,$(RELEASE_TOP_FLOW)/route_extract.log)
	$(call flow,$(RELEASE_TOP_CONFIG),$(RELEASE_TOP_FLOW),$(RELEASE_TOP_SYNTH)/synth.v,finish) \
	  CLOCK_TRIM_SPEF=$(CURDIR)/$(RELEASE_TOP_FLOW)/route.spef > $(RELEASE_TOP_FLOW)/final.log 2>&1
$(RELEASE_TOP_RESULTS)/6_final.sdc: $(RELEASE_TOP_RESULTS)/6_final.odb ;

# ECO
# The ts_south chains are repaired on the same extracted wires by changes of threshold voltage alone, each against
# a floor for setup and for hold at both corners (flow/pce_top_release/eco.tcl). The DEF, netlist and GDS, with the
# release's bank merged, come from a flow variant of their own.
$(eval $(call stamp,$(RELEASE_TOP_FLOW)/eco.sha256,$(RELEASE_TOP_RESULTS)/6_final.odb \
	$(RELEASE_TOP_RESULTS)/6_final.sdc $(RELEASE_TOP_FLOW)/final.sha256 $(RELEASE_BANK_FLOW)/final.gds \
	$(RELEASE_TOP_HOOKS) $(TOP_SDC) \
	$(RELEASE_TOP_BANK_VIEWS) flow/pce_top_release/eco.tcl tools/tools.mk,$(TOP_SETTINGS)))
$(RELEASE_TOP_FLOW)/final.def: $(RELEASE_TOP_FLOW)/eco.sha256
	rm -rf $(RELEASE_TOP_ECO_RESULTS) $(subst /results/,/logs/,$(RELEASE_TOP_ECO_RESULTS)) \
	  $(RELEASE_TOP_FLOW)/final.gds $(RELEASE_TOP_FLOW)/final.v
	mkdir -p $(subst /results/,/logs/,$(RELEASE_TOP_ECO_RESULTS))
	$(call flow,$(RELEASE_TOP_CONFIG),$(RELEASE_TOP_FLOW),$(RELEASE_TOP_SYNTH)/synth.v,run) \
	  RUN_SCRIPT=$(CURDIR)/flow/pce_top_release/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_SPEF=$(CURDIR)/$(RELEASE_TOP_FLOW)/route.spef \
	  ECO_RESULTS=$(CURDIR)/$(RELEASE_TOP_ECO_RESULTS) > $(RELEASE_TOP_FLOW)/eco.log 2>&1
	$(call flow,$(RELEASE_TOP_CONFIG),$(RELEASE_TOP_FLOW),$(RELEASE_TOP_SYNTH)/synth.v,do-gds) FLOW_VARIANT=eco \
	  > $(RELEASE_TOP_FLOW)/eco_gds.log 2>&1
	cp $(RELEASE_TOP_ECO_RESULTS)/6_final.gds $(RELEASE_TOP_FLOW)/final.gds
	cp $(RELEASE_TOP_ECO_RESULTS)/6_final.v $(RELEASE_TOP_FLOW)/final.v
	cp $(RELEASE_TOP_ECO_RESULTS)/6_final.def $@
$(RELEASE_TOP_ECO_RESULTS)/6_final.odb $(RELEASE_TOP_FLOW)/final.gds $(RELEASE_TOP_FLOW)/final.v: \
	$(RELEASE_TOP_FLOW)/final.def ;

# The top's LEF and each corner's timing view, each corner in a session of its own. The LEF must equal that of the
# top after ECO 2 but for the obstructions inside the outline.
$(eval $(call stamp,$(RELEASE_TOP_VIEWS)/inputs.sha256,$(RELEASE_TOP_FLOW)/final.def \
	$(RELEASE_TOP_ECO_RESULTS)/6_final.odb $(RELEASE_TOP_HOOKS) $(TOP_SDC) $(RELEASE_TOP_BANK_VIEWS) \
	$(RELEASE_BANK_VIEWS)/pce_bank_typical.lib \
	flow/views.tcl tools/tools.mk,$(TOOL_VERSIONS)))
# $(call release_liberty,PROCESS_CORNER,BANK_CORNER)
release_liberty = $(filter-out %/pce_bank_$(2).lib,$(call view_liberty,$(1),$(2))) \
	$(RELEASE_BANK_VIEWS)/pce_bank_$(2).lib
$(RELEASE_TOP_VIEWS)/pce_top.lef: $(RELEASE_TOP_VIEWS)/inputs.sha256
	rm -f $(RELEASE_TOP_VIEWS)/pce_top*
	mkdir -p $(RELEASE_TOP_VIEWS)
	for view in "slow SS" "fast FF" "typical TT"; do \
	  set -- $$view; \
	  case $$1 in \
	    slow) libs="$(call release_liberty,SS,slow)";; \
	    fast) libs="$(call release_liberty,FF,fast)";; \
	    typical) libs="$(call release_liberty,TT,typical)";; \
	  esac; \
	  $(call flow,$(RELEASE_TOP_CONFIG),$(RELEASE_TOP_FLOW),$(RELEASE_TOP_SYNTH)/synth.v,run) \
	    RUN_SCRIPT=$(CURDIR)/flow/views.tcl \
	    RUN_LOG_NAME_STEM=views_$$1 VIEW_NAME=pce_top VIEW_CORNER=$$1 VIEW_LIBS="$$libs" \
	    VIEW_DB=$(CURDIR)/$(RELEASE_TOP_ECO_RESULTS)/6_final.odb VIEW_DIR=$(CURDIR)/$(RELEASE_TOP_VIEWS) \
	    > $(RELEASE_TOP_VIEWS)/views_$$1.log 2>&1 || exit 1; \
	done
$(foreach view,slow fast typical,$(RELEASE_TOP_VIEWS)/pce_top_$(view).lib): $(RELEASE_TOP_VIEWS)/pce_top.lef ;

# PLACED LAYOUTS
# The early sign-off runs read each level as it was placed, with its scan chains stitched.
RELEASE_BANK_PLACED_DEF := $(RELEASE_BANK_FLOW)/placed.def
RELEASE_TOP_PLACED_DEF := $(RELEASE_TOP_FLOW)/placed.def

.PHONY: placed-def-bank-release placed-def-top-release
placed-def-bank-release: $(RELEASE_BANK_PLACED_DEF)
placed-def-top-release: $(RELEASE_TOP_PLACED_DEF)

# $(call release_placed_def,LEVEL)
define release_placed_def
$(eval $(call stamp,$(RELEASE_$(1)_FLOW)/placed_def.sha256,$(RELEASE_$(1)_RESULTS)/3_place.odb flow/export_def.tcl \
	tools/tools.mk,$(TOOL_VERSIONS)))
$(RELEASE_$(1)_PLACED_DEF): $(RELEASE_$(1)_FLOW)/placed_def.sha256
	LAYOUT_DB=$(RELEASE_$(1)_RESULTS)/3_place.odb LAYOUT_DEF=$$@ \
	  $$(call layout_script,flow/export_def.tcl,$(RELEASE_$(1)_FLOW)/placed_def.log)
endef
$(eval $(call release_placed_def,BANK))
$(eval $(call release_placed_def,TOP))

# FROZEN PINS
# The top's sign-off compares its ports, pins, pin order and outline with those of the top after ECO 2, which the
# committed pin table holds. The table is written out as a DEF of the die that the pins span, the core's lowest and
# highest rows and the pins with their ports' directions. Sign-off reads a start without cells as no design, so
# the DEF also holds the banks, unconnected at their places in the floorplan (banks.txt).
RELEASE_PIN_DEF := $(RELEASE)/frozen/pce_top_pins.def

.PHONY: release-pins-def
release-pins-def: $(RELEASE_PIN_DEF)
release: $(RELEASE_PIN_DEF)

$(eval $(call stamp,$(RELEASE)/frozen/inputs.sha256,flow/pce_top_release/pins.txt flow/pce_top_release/banks.txt \
	$(ECO2_SOURCE)/rtl/pce_top.sv scripts/pin_table.py,))
$(RELEASE_PIN_DEF): $(RELEASE)/frozen/inputs.sha256
	python3 scripts/pin_table.py def flow/pce_top_release/pins.txt $(ECO2_SOURCE)/rtl/pce_top.sv $@ \
	  --cells flow/pce_top_release/banks.txt
