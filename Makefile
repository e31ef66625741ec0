include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all bank top synth-bank floorplan-bank place-bank cts-bank grt-bank route-bank final-bank abstract-bank \
	abstract-bank-place equiv-bank synth-top floorplan-top place-top equiv-top pictures clean FORCE

all: handoff release-pictures

RTL := rtl/pce_pkg.sv $(filter-out rtl/pce_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD := build

# CONTENT STAMPS
# A stamp holds the checksums of a stage's inputs and settings, and is rewritten only when they change, so a
# stage is redone for a change of content and never for a date. Each make writes its own temporary file (named
# with the shell's process number) and renames it, so that makes running side by side may check one stamp.
# $(call stamp,STAMP,FILES,SETTINGS)
define stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; { sha256sum $(2); echo '$(3)'; } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# BANK
BANK_SYNTH := $(BUILD)/synth/pce_bank
BANK_FLOW := $(BUILD)/flow/pce_bank
BANK_CONFIG := flow/pce_bank/config.mk
BANK_RESULTS := $(call flow_results,$(BANK_CONFIG),$(BANK_FLOW))
BANK_VIEWS := $(BUILD)/views/pce_bank
# The constraints source the sign-off command's SDC helper, so it is stamped with them.
SIGNOFF_SDC_HELPER ?= /opt/signoff/sdc.tcl
BANK_SDC := constraints/pce_bank.sdc constraints/pce_bank_func.sdc constraints/pce_bank_shift.sdc \
	constraints/signoff_helper.tcl $(SIGNOFF_SDC_HELPER)

# The layout steps give the same result only at the same thread count, so the bank's count is fixed and stamped.
BANK_THREADS := 6
$(BANK_SYNTH)/% $(BANK_FLOW)/% $(BANK_VIEWS)/%: THREADS = $(BANK_THREADS)
BANK_SETTINGS = $(TOOL_VERSIONS) threads $(BANK_THREADS)

synth-bank: $(BANK_SYNTH)/synth.v
floorplan-bank: $(BANK_RESULTS)/2_floorplan.odb
place-bank: $(BANK_RESULTS)/3_place.odb
cts-bank: $(BANK_RESULTS)/4_cts.odb
grt-bank: $(BANK_RESULTS)/5_1_grt.odb
route-bank: $(BANK_RESULTS)/5_route.odb
final-bank: $(BANK_FLOW)/final.def
abstract-bank: $(BANK_VIEWS)/pce_bank.lef
abstract-bank-place: $(BANK_VIEWS)/place/pce_bank.lef

$(eval $(call stamp,$(BANK_SYNTH)/inputs.sha256,$(RTL) $(BANK_SDC) tools/synth.tcl tools/tools.mk, \
	$(TOOL_VERSIONS)))
$(BANK_SYNTH)/synth.v: $(BANK_SYNTH)/inputs.sha256
	$(call synthesize,pce_bank,$(RTL),constraints/pce_bank_func.sdc,$@,$(BANK_SYNTH),)

# The flow starts from the netlist, with the constraints sourced from the repository.
$(eval $(call stamp,$(BANK_FLOW)/floorplan.sha256,$(BANK_SYNTH)/synth.v $(BANK_CONFIG) $(BANK_SDC) \
	flow/pce_bank/outline.tcl flow/pce_bank/floorplan.tcl flow/pce_bank/scan_swap.tcl flow/pce_bank/pdn.tcl \
	tools/tools.mk,$(BANK_SETTINGS)))
$(BANK_RESULTS)/2_floorplan.odb: $(BANK_FLOW)/floorplan.sha256
	rm -rf $(BANK_FLOW)/results $(BANK_FLOW)/logs $(BANK_FLOW)/reports $(BANK_FLOW)/objects
	$(call flow_start,$(BANK_CONFIG),$(BANK_FLOW),$(BANK_SYNTH)/synth.v,constraints/pce_bank_func.sdc)
	$(call flow,$(BANK_CONFIG),$(BANK_FLOW),$(BANK_SYNTH)/synth.v,floorplan) > $(BANK_FLOW)/floorplan.log 2>&1

# Each stage writes its constraints beside its database, and the next stage reads both.
$(addprefix $(BANK_RESULTS)/,2_floorplan.sdc 3_place.sdc 4_cts.sdc 5_1_grt.sdc 5_route.sdc): %.sdc: %.odb ;

$(eval $(call stamp,$(BANK_FLOW)/place.sha256,$(BANK_RESULTS)/2_floorplan.odb $(BANK_RESULTS)/2_floorplan.sdc \
	$(BANK_CONFIG) flow/pce_bank/scan_stitch.tcl tools/tools.mk,$(BANK_SETTINGS)))
$(BANK_RESULTS)/3_place.odb: $(BANK_FLOW)/place.sha256
	rm -f $(BANK_RESULTS)/3_*
	$(call flow,$(BANK_CONFIG),$(BANK_FLOW),$(BANK_SYNTH)/synth.v,place) > $(BANK_FLOW)/place.log 2>&1

$(eval $(call stamp,$(BANK_FLOW)/cts.sha256,$(BANK_RESULTS)/3_place.odb $(BANK_RESULTS)/3_place.sdc $(BANK_CONFIG) \
	$(BANK_SDC) flow/pce_bank/cts_prepare.tcl flow/pce_bank/cts_repair.tcl tools/tools.mk,$(BANK_SETTINGS)))
$(BANK_RESULTS)/4_cts.odb: $(BANK_FLOW)/cts.sha256
	rm -f $(BANK_RESULTS)/4_*
	$(call flow,$(BANK_CONFIG),$(BANK_FLOW),$(BANK_SYNTH)/synth.v,cts) > $(BANK_FLOW)/cts.log 2>&1

# Global routing is a stage of its own, so that congestion can be judged before the detailed routing.
$(eval $(call stamp,$(BANK_FLOW)/grt.sha256,$(BANK_RESULTS)/4_cts.odb $(BANK_RESULTS)/4_cts.sdc $(BANK_CONFIG) \
	tools/tools.mk,$(BANK_SETTINGS)))
$(BANK_RESULTS)/5_1_grt.odb: $(BANK_FLOW)/grt.sha256
	rm -f $(BANK_RESULTS)/5_* $(BANK_RESULTS)/route.guide
	$(call flow,$(BANK_CONFIG),$(BANK_FLOW),$(BANK_SYNTH)/synth.v,grt) > $(BANK_FLOW)/grt.log 2>&1

$(eval $(call stamp,$(BANK_FLOW)/route.sha256,$(BANK_RESULTS)/5_1_grt.odb $(BANK_RESULTS)/5_1_grt.sdc \
	$(BANK_CONFIG) tools/tools.mk,$(BANK_SETTINGS)))
$(BANK_RESULTS)/5_route.odb: $(BANK_FLOW)/route.sha256
	rm -f $(BANK_RESULTS)/5_2_* $(BANK_RESULTS)/5_3_* $(BANK_RESULTS)/5_route.*
	$(call flow,$(BANK_CONFIG),$(BANK_FLOW),$(BANK_SYNTH)/synth.v,route) > $(BANK_FLOW)/route.log 2>&1

# The final database, its DEF, netlist and GDS. Sign-off and the equivalence check take the copies beside the
# stage folders.
$(eval $(call stamp,$(BANK_FLOW)/final.sha256,$(BANK_RESULTS)/5_route.odb $(BANK_RESULTS)/5_route.sdc \
	$(BANK_CONFIG) tools/tools.mk,$(BANK_SETTINGS)))
$(BANK_FLOW)/final.def: $(BANK_FLOW)/final.sha256
	rm -f $(BANK_RESULTS)/6_* $(BANK_FLOW)/final.def $(BANK_FLOW)/final.gds $(BANK_FLOW)/final.v
	$(call flow,$(BANK_CONFIG),$(BANK_FLOW),$(BANK_SYNTH)/synth.v,finish) > $(BANK_FLOW)/final.log 2>&1
	cp $(BANK_RESULTS)/6_final.gds $(BANK_FLOW)/final.gds
	cp $(BANK_RESULTS)/6_final.v $(BANK_FLOW)/final.v
	cp $(BANK_RESULTS)/6_final.def $@

# The final database, GDS and netlist are written with the DEF, and the stamps of later stages name them.
$(BANK_RESULTS)/6_final.odb $(BANK_FLOW)/final.gds $(BANK_FLOW)/final.v: $(BANK_FLOW)/final.def ;

# Each corner's timing view is written in a session of its own. The views of the routed bank take its extracted
# wires, and the typical view serves the top's power and drop analysis. The views of the placed bank let the top
# start before the bank is routed.
# $(call bank_views,SOURCE,DIR)
define bank_views
	rm -f $(2)/pce_bank*
	mkdir -p $(2)
	for corner in slow fast typical; do \
	  $(call flow,$(BANK_CONFIG),$(BANK_FLOW),$(BANK_SYNTH)/synth.v,run) \
	    RUN_SCRIPT=$(CURDIR)/flow/pce_bank/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    VIEW_CORNER=$$corner VIEW_SOURCE=$(1) VIEW_DIR=$(CURDIR)/$(2) \
	    > $(2)/abstract_$$corner.log 2>&1 || exit 1; \
	done
endef

$(eval $(call stamp,$(BANK_VIEWS)/inputs.sha256,$(BANK_FLOW)/final.def $(BANK_RESULTS)/6_final.odb $(BANK_CONFIG) \
	$(BANK_SDC) flow/pce_bank/abstract.tcl tools/tools.mk,$(BANK_SETTINGS)))
$(BANK_VIEWS)/pce_bank.lef: $(BANK_VIEWS)/inputs.sha256
	$(call bank_views,6_final.odb,$(BANK_VIEWS))

# The timing views and clock files are written with the LEF.
$(BANK_VIEWS)/pce_bank_slow.lib $(BANK_VIEWS)/pce_bank_fast.lib $(BANK_VIEWS)/pce_bank_typical.lib \
	$(BANK_VIEWS)/pce_bank_slow.clock $(BANK_VIEWS)/pce_bank_fast.clock: $(BANK_VIEWS)/pce_bank.lef ;

$(eval $(call stamp,$(BANK_VIEWS)/place/inputs.sha256,$(BANK_RESULTS)/3_place.odb $(BANK_CONFIG) $(BANK_SDC) \
	flow/pce_bank/abstract.tcl tools/tools.mk,$(BANK_SETTINGS)))
$(BANK_VIEWS)/place/pce_bank.lef: $(BANK_VIEWS)/place/inputs.sha256
	$(call bank_views,3_place.odb,$(BANK_VIEWS)/place)

# TOP
# The top's flow scripts live in flow/pce_top and take the bank's views. Its flops take the bank's scan swap.
TOP_SYNTH := $(BUILD)/synth/pce_top
TOP_FLOW := $(BUILD)/flow/pce_top
TOP_CONFIG := flow/pce_top/config.mk
TOP_RESULTS := $(call flow_results,$(TOP_CONFIG),$(TOP_FLOW))
TOP_SDC := constraints/pce_top.sdc constraints/pce_top_func.sdc constraints/pce_top_shift.sdc \
	constraints/signoff_helper.tcl $(SIGNOFF_SDC_HELPER)
# Every layout stage reads the bank's timing views with the libraries.
TOP_BANK_LIBS := $(BANK_VIEWS)/pce_bank_slow.lib $(BANK_VIEWS)/pce_bank_fast.lib
TOP_BANK_VIEWS := $(BANK_VIEWS)/pce_bank.lef $(TOP_BANK_LIBS) $(BANK_VIEWS)/pce_bank_slow.clock \
	$(BANK_VIEWS)/pce_bank_fast.clock

TOP_THREADS := 6
$(TOP_SYNTH)/% $(TOP_FLOW)/%: THREADS = $(TOP_THREADS)
TOP_SETTINGS = $(TOOL_VERSIONS) threads $(TOP_THREADS)

.PHONY: cts-top grt-top route-top final-top eco-top
synth-top: $(TOP_SYNTH)/synth.v
floorplan-top: $(TOP_RESULTS)/2_floorplan.odb
place-top: $(TOP_RESULTS)/3_place.odb
cts-top: $(TOP_RESULTS)/4_cts.odb
grt-top: $(TOP_RESULTS)/5_1_grt.odb
route-top: $(TOP_RESULTS)/5_route.odb
final-top: $(TOP_FLOW)/final.def
eco-top: $(TOP_FLOW)/final.def

# Synthesis reads the bank's slow timing view, which can change while its LEF stays the same.
$(eval $(call stamp,$(TOP_SYNTH)/inputs.sha256,$(RTL) $(TOP_SDC) $(BANK_VIEWS)/pce_bank.lef \
	$(BANK_VIEWS)/pce_bank_slow.lib tools/synth.tcl tools/tools.mk,$(TOP_SETTINGS)))
$(TOP_SYNTH)/synth.v: $(TOP_SYNTH)/inputs.sha256
	$(call synthesize,pce_top,$(RTL),constraints/pce_top_func.sdc,$@,$(TOP_SYNTH),$(BANK_VIEWS)/pce_bank_slow.lib)

$(eval $(call stamp,$(TOP_FLOW)/floorplan.sha256,$(TOP_SYNTH)/synth.v $(TOP_CONFIG) $(TOP_SDC) $(TOP_BANK_VIEWS) \
	flow/pce_top/floorplan.tcl flow/pce_bank/scan_swap.tcl flow/pce_top/pdn.tcl flow/pce_top/rows.tcl \
	tools/router_top.tcl tools/tools.mk,$(TOP_SETTINGS)))
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_FLOW)/floorplan.sha256
	rm -rf $(TOP_FLOW)/results $(TOP_FLOW)/logs $(TOP_FLOW)/reports $(TOP_FLOW)/objects
	$(call flow_start,$(TOP_CONFIG),$(TOP_FLOW),$(TOP_SYNTH)/synth.v,constraints/pce_top_func.sdc)
	$(call flow,$(TOP_CONFIG),$(TOP_FLOW),$(TOP_SYNTH)/synth.v,floorplan) > $(TOP_FLOW)/floorplan.log 2>&1

# Each stage writes its constraints beside its database, and the next stage reads both.
$(addprefix $(TOP_RESULTS)/,2_floorplan.sdc 3_place.sdc 4_cts.sdc 5_1_grt.sdc 5_route.sdc 6_final.sdc): %.sdc: %.odb ;

# The scan chains are stitched after global placement, by location.
$(eval $(call stamp,$(TOP_FLOW)/place.sha256,$(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc \
	$(TOP_CONFIG) $(TOP_BANK_LIBS) flow/pce_top/scan_stitch.tcl flow/pce_top/data_cells.tcl tools/tools.mk, \
	$(TOP_SETTINGS)))
$(TOP_RESULTS)/3_place.odb: $(TOP_FLOW)/place.sha256
	rm -f $(TOP_RESULTS)/3_*
	$(call flow,$(TOP_CONFIG),$(TOP_FLOW),$(TOP_SYNTH)/synth.v,place) > $(TOP_FLOW)/place.log 2>&1

# The trunk, the H-tree and the taps are built ahead of the tree builder. After it the taps are balanced on
# global routes, against the mean clock arrival of the bank's registers by its timing views, and timing is
# repaired.
$(eval $(call stamp,$(TOP_FLOW)/cts.sha256,$(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_CONFIG) \
	$(TOP_SDC) $(TOP_BANK_VIEWS) flow/pce_top/clock_trunk.tcl flow/pce_top/cts_repair.tcl \
	flow/pce_top/clock_groups.tcl flow/pce_top/data_cells.tcl tools/tools.mk,$(TOP_SETTINGS)))
$(TOP_RESULTS)/4_cts.odb: $(TOP_FLOW)/cts.sha256
	rm -f $(TOP_RESULTS)/4_*
	$(call flow,$(TOP_CONFIG),$(TOP_FLOW),$(TOP_SYNTH)/synth.v,cts) > $(TOP_FLOW)/cts.log 2>&1

# Global routing is a stage of its own, so that congestion can be judged before the detailed routing.
$(eval $(call stamp,$(TOP_FLOW)/grt.sha256,$(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(TOP_CONFIG) \
	$(TOP_SDC) $(TOP_BANK_LIBS) flow/pce_top/route_constraints.tcl flow/pce_top/data_cells.tcl tools/tools.mk, \
	$(TOP_SETTINGS)))
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_FLOW)/grt.sha256
	rm -f $(TOP_RESULTS)/5_* $(TOP_RESULTS)/route.guide
	$(call flow,$(TOP_CONFIG),$(TOP_FLOW),$(TOP_SYNTH)/synth.v,grt) > $(TOP_FLOW)/grt.log 2>&1

$(eval $(call stamp,$(TOP_FLOW)/route.sha256,$(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc $(TOP_CONFIG) \
	$(TOP_BANK_LIBS) tools/tools.mk,$(TOP_SETTINGS)))
$(TOP_RESULTS)/5_route.odb: $(TOP_FLOW)/route.sha256
	rm -f $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route.*
	$(call flow,$(TOP_CONFIG),$(TOP_FLOW),$(TOP_SYNTH)/synth.v,route) > $(TOP_FLOW)/route.log 2>&1

# The final database. The clock tree is trimmed first on the routed wires as sign-off extracts them, and the final
# report times both corners on the extracted wires.
TOP_EXTRACT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(BANK_VIEWS)/pce_bank.lef

$(eval $(call stamp,$(TOP_FLOW)/final.sha256,$(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc \
	$(BANK_FLOW)/final.gds $(TOP_CONFIG) $(TOP_SDC) $(TOP_BANK_VIEWS) flow/export_def.tcl scripts/flat_extract.tcl \
	flow/pce_top/clock_trim.tcl flow/pce_top/clock_groups.tcl flow/pce_top/final_report.tcl \
	flow/pce_top/final_timing.tcl tools/tools.mk,$(TOP_SETTINGS)))
$(TOP_RESULTS)/6_final.odb: $(TOP_FLOW)/final.sha256
	rm -f $(TOP_RESULTS)/6_* $(TOP_FLOW)/route.def $(TOP_FLOW)/route.spef
	LAYOUT_DB=$(TOP_RESULTS)/5_route.odb LAYOUT_DEF=$(TOP_FLOW)/route.def \
	  $(call layout_script,flow/export_def.tcl,$(TOP_FLOW)/route_def.log)
	FLOW_HOME=$(FLOW_HOME) FLAT_LEFS="$(TOP_EXTRACT_LEFS)" FLAT_DEF=$(TOP_FLOW)/route.def \
	  FLAT_SPEF=$(TOP_FLOW)/route.spef $(call extract,scripts/flat_extract.tcl,$(TOP_FLOW)/route_extract.log)
	$(call flow,$(TOP_CONFIG),$(TOP_FLOW),$(TOP_SYNTH)/synth.v,finish) \
	  CLOCK_TRIM_SPEF=$(CURDIR)/$(TOP_FLOW)/route.spef > $(TOP_FLOW)/final.log 2>&1

# ECO
# The final database is repaired on the same extracted wires, by changes of threshold voltage alone, and its DEF,
# netlist and GDS, with the bank's GDS merged, are written in a flow variant of their own. Sign-off takes the
# copies beside the stage folders.
TOP_ECO_RESULTS = $(patsubst %/base,%/eco,$(TOP_RESULTS))

# The repair reads the parasitics that the final stage extracts. Their file carries its date, so the final stage's
# stamp stands for it.
$(eval $(call stamp,$(TOP_FLOW)/eco.sha256,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc \
	$(TOP_FLOW)/final.sha256 $(BANK_FLOW)/final.gds $(TOP_CONFIG) $(TOP_SDC) $(TOP_BANK_VIEWS) flow/pce_top/eco.tcl \
	tools/tools.mk,$(TOP_SETTINGS)))
$(TOP_FLOW)/final.def: $(TOP_FLOW)/eco.sha256
	rm -rf $(TOP_ECO_RESULTS) $(subst /results/,/logs/,$(TOP_ECO_RESULTS)) $(TOP_FLOW)/final.gds $(TOP_FLOW)/final.v
	mkdir -p $(subst /results/,/logs/,$(TOP_ECO_RESULTS))
	$(call flow,$(TOP_CONFIG),$(TOP_FLOW),$(TOP_SYNTH)/synth.v,run) RUN_SCRIPT=$(CURDIR)/flow/pce_top/eco.tcl \
	  RUN_LOG_NAME_STEM=eco ECO_SPEF=$(CURDIR)/$(TOP_FLOW)/route.spef ECO_RESULTS=$(CURDIR)/$(TOP_ECO_RESULTS) \
	  > $(TOP_FLOW)/eco.log 2>&1
	$(call flow,$(TOP_CONFIG),$(TOP_FLOW),$(TOP_SYNTH)/synth.v,do-gds) FLOW_VARIANT=eco > $(TOP_FLOW)/eco_gds.log 2>&1
	cp $(TOP_ECO_RESULTS)/6_final.gds $(TOP_FLOW)/final.gds
	cp $(TOP_ECO_RESULTS)/6_final.v $(TOP_FLOW)/final.v
	cp $(TOP_ECO_RESULTS)/6_final.def $@

# The repaired database, GDS and netlist are written with the DEF, and the stamps of later stages name them.
$(TOP_ECO_RESULTS)/6_final.odb $(TOP_FLOW)/final.gds $(TOP_FLOW)/final.v: $(TOP_FLOW)/final.def ;

# TOP VIEWS
# The top's LEF and its timing view of each corner come from the repaired final database, each corner in a session
# of its own. scripts/handoff.mk gathers them with every other view that chip integration takes.
TOP_VIEWS := $(BUILD)/views/pce_top
VIEW_PLATFORM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
# $(call view_liberty,PROCESS_CORNER,BANK_CORNER)
view_liberty = $(foreach vt,LVT RVT SLVT,$(addprefix $(VIEW_PLATFORM)/asap7sc7p5t_, \
	AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) $(BANK_VIEWS)/pce_bank_$(2).lib

.PHONY: abstract-top
abstract-top: $(TOP_VIEWS)/pce_top.lef

# Each corner's session reads the flow settings and the bank's timing view of that corner.
$(eval $(call stamp,$(TOP_VIEWS)/inputs.sha256,$(TOP_FLOW)/final.def $(TOP_ECO_RESULTS)/6_final.odb $(TOP_CONFIG) \
	$(TOP_SDC) $(BANK_VIEWS)/pce_bank.lef $(TOP_BANK_LIBS) $(BANK_VIEWS)/pce_bank_typical.lib flow/views.tcl \
	tools/tools.mk,$(TOOL_VERSIONS)))
# $(call top_views,DATABASE,DIR)
define top_views
	rm -f $(2)/pce_top*
	mkdir -p $(2)
	for view in "slow SS" "fast FF" "typical TT"; do \
	  set -- $$view; \
	  case $$1 in \
	    slow) libs="$(call view_liberty,SS,slow)";; \
	    fast) libs="$(call view_liberty,FF,fast)";; \
	    typical) libs="$(call view_liberty,TT,typical)";; \
	  esac; \
	  $(call flow,$(TOP_CONFIG),$(TOP_FLOW),$(TOP_SYNTH)/synth.v,run) RUN_SCRIPT=$(CURDIR)/flow/views.tcl \
	    RUN_LOG_NAME_STEM=views_$$1 VIEW_NAME=pce_top VIEW_CORNER=$$1 VIEW_LIBS="$$libs" \
	    VIEW_DB=$(CURDIR)/$(1) VIEW_DIR=$(CURDIR)/$(2) > $(2)/views_$$1.log 2>&1 || exit 1; \
	done
endef

$(TOP_VIEWS)/pce_top.lef: $(TOP_VIEWS)/inputs.sha256
	$(call top_views,$(TOP_ECO_RESULTS)/6_final.odb,$(TOP_VIEWS))

# PICTURES
PICTURES := $(BUILD)/pictures
PICTURE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(SYNTH_VT), \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x64.lef

pictures: $(PICTURES)/pce_bank_place.png $(PICTURES)/pce_bank_route.png

$(eval $(call stamp,$(PICTURES)/pce_bank_place.sha256,$(BANK_RESULTS)/3_place.odb flow/picture.tcl \
	flow/export_def.tcl tools/tools.mk,$(TOOL_VERSIONS)))
$(PICTURES)/pce_bank_place.png: $(PICTURES)/pce_bank_place.sha256
	mkdir -p $(PICTURES)
	LAYOUT_DB=$(BANK_RESULTS)/3_place.odb LAYOUT_DEF=$(PICTURES)/pce_bank_place.def \
	  $(call layout_script,flow/export_def.tcl,$(PICTURES)/pce_bank_place_def.log)
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(PICTURES)/pce_bank_place.def PICTURE_PNG=$@ \
	  $(call picture,flow/picture.tcl,$(PICTURES)/pce_bank_place.log)

$(eval $(call stamp,$(PICTURES)/pce_bank_route.sha256,$(BANK_FLOW)/final.def flow/picture.tcl tools/tools.mk, \
	$(TOOL_VERSIONS)))
$(PICTURES)/pce_bank_route.png: $(PICTURES)/pce_bank_route.sha256
	mkdir -p $(PICTURES)
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(BANK_FLOW)/final.def PICTURE_PNG=$@ \
	  $(call picture,flow/picture.tcl,$(PICTURES)/pce_bank_route.log)

# The routed top is drawn at 0.5 um a pixel, about 1,200 pixels wide.
pictures: $(PICTURES)/pce_top_route.png

$(eval $(call stamp,$(PICTURES)/pce_top_route.sha256,$(TOP_FLOW)/final.def $(BANK_VIEWS)/pce_bank.lef \
	flow/picture.tcl tools/tools.mk,$(TOOL_VERSIONS)))
$(PICTURES)/pce_top_route.png: $(PICTURES)/pce_top_route.sha256
	mkdir -p $(PICTURES)
	PICTURE_LEFS="$(PICTURE_LEFS) $(BANK_VIEWS)/pce_bank.lef" PICTURE_DEF=$(TOP_FLOW)/final.def PICTURE_PNG=$@ \
	  PICTURE_RESOLUTION=0.5 $(call picture,flow/picture.tcl,$(PICTURES)/pce_top_route.log)

# The pictures kept in runs/ are these, the picture of ECO 1 and those of the spares, scaled to at most 700
# pixels wide.
.PHONY: runs-pictures
runs-pictures: pictures $(PICTURES)/pce_top_eco1.png $(PICTURES)/pce_bank_spares.png $(PICTURES)/pce_top_spares.png
	for picture in pce_bank_place pce_bank_route pce_top_route pce_top_eco1 pce_bank_spares pce_top_spares; do \
	  convert $(PICTURES)/$$picture.png -resize '700x>' runs/$$picture.png || exit 1; \
	done

# EQUIVALENCE
# The last netlist of each level's flow is proved against the RTL, with the stages of its synthesis as hints. The
# top's banks are black boxes, proved at their own level.
EQUIV := $(BUILD)/equiv
EQUIV_THREADS := 6
$(EQUIV)/%: THREADS = $(EQUIV_THREADS)
EQUIV_TOOLS := tools/equivalence.yaml tools/drop_outputs.py tools/tools.mk

equiv-bank: $(EQUIV)/pce_bank/passed
equiv-top: $(EQUIV)/pce_top/passed

# The stages of synthesis are written with its netlist under names that vary, so synthesis's stamp stands for them.
$(eval $(call stamp,$(EQUIV)/pce_bank.sha256,$(RTL) $(BANK_SYNTH)/synth.v $(BANK_SYNTH)/inputs.sha256 \
	$(BANK_FLOW)/final.def $(BANK_FLOW)/final.v $(EQUIV_TOOLS),$(TOOL_VERSIONS) threads $(EQUIV_THREADS)))
$(EQUIV)/pce_bank/passed: $(EQUIV)/pce_bank.sha256
	$(call equivalence,pce_bank,$(RTL),$(BANK_FLOW)/final.v,$(BANK_SYNTH)/stages,$(EQUIV)/pce_bank,)
	touch $@

$(eval $(call stamp,$(EQUIV)/pce_top.sha256,$(RTL) $(TOP_SYNTH)/synth.v $(TOP_SYNTH)/inputs.sha256 \
	$(TOP_FLOW)/final.def $(TOP_FLOW)/final.v $(EQUIV_TOOLS),$(TOOL_VERSIONS) threads $(EQUIV_THREADS)))
$(EQUIV)/pce_top/passed: $(EQUIV)/pce_top.sha256
	$(call equivalence,pce_top,$(RTL),$(TOP_FLOW)/final.v,$(TOP_SYNTH)/stages,$(EQUIV)/pce_top,pce_bank)
	touch $@

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/views $(BUILD)/equiv $(PICTURES) $(BUILD)/release

# CHECKS, SIMULATIONS AND CONTINUOUS INTEGRATION
include eco/eco1.mk
include scripts/eco1_checks.mk
include eco/spares.mk
include scripts/spares_checks.mk
include eco/eco2.mk
include scripts/eco2_checks.mk
include flow/release.mk
include scripts/release_checks.mk
include scripts/checks.mk
include scripts/reset_check.mk
include tests/sim.mk
include scripts/ci.mk
include scripts/flat.mk
include scripts/budgets.mk
include scripts/handoff.mk
