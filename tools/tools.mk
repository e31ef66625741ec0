# Tools of the flow. The Makefile names no tool: every command comes from here.

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4

# SYNTHESIS
# $(call synthesize,TOP,SOURCES,SDC,NETLIST,REPORT_DIR,BLOCK_LIBS)
SYNTH_VT = L R SL
synthesize = FLOW_HOME=$(FLOW_HOME) SYNTH_TOP=$(1) SYNTH_SOURCES="$(2)" SYNTH_SDC=$(3) SYNTH_NETLIST=$(4) \
	SYNTH_REPORTS=$(5) SYNTH_BLOCK_LIBS="$(6)" SYNTH_THREADS=$(THREADS) SYNTH_VT="$(SYNTH_VT)" \
	gatesyn $(CURDIR)/tools/synth.tcl > $(5)/synth.log 2>&1

# PLACE AND ROUTE
# The stock flow runs on the router with the project's hooks. Synthesis is done outside it, so the flow takes the
# netlist as given and -o keeps make from running its own synthesis for a newer source.
# $(call flow,CONFIG,WORK_HOME,NETLIST,TARGETS)
OPENROAD_EXE = /usr/local/bin/laypnr
flow_results = $(2)/results/asap7/$(notdir $(patsubst %/,%,$(dir $(1))))/base
flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(1) \
	WORK_HOME=$(CURDIR)/$(2) FLOW_VARIANT=base OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(3) \
	-o $(CURDIR)/$(call flow_results,$(1),$(2))/1_2_yosys.v -o $(CURDIR)/$(call flow_results,$(1),$(2))/1_2_yosys.sdc $(4)

# The flow's own synthesis step is replaced by the netlist and a file that sources the repository's constraints.
# $(call flow_start,CONFIG,WORK_HOME,NETLIST,SDC)
flow_start = mkdir -p $(call flow_results,$(1),$(2)) && cp $(3) $(call flow_results,$(1),$(2))/1_2_yosys.v && \
	echo 'source $(CURDIR)/$(4)' > $(call flow_results,$(1),$(2))/1_2_yosys.sdc

# A layout script of the project's own, in a session of its own.
# $(call layout_script,SCRIPT,LOG)
layout_script = $(OPENROAD_EXE) -exit -no_init -no_splash -threads $(THREADS) $(1) > $(2) 2>&1

# PICTURES
# The router draws no picture, so the open tool draws it from a DEF.
# $(call picture,SCRIPT,LOG)
picture = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS) $(1) > $(2) 2>&1

# Highlights are drawn only in the window, which the offscreen platform opens unseen.
# $(call picture_window,SCRIPT,LOG)
picture_window = QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init -no_splash -threads $(THREADS) $(1) > $(2) 2>&1

# EXTRACTION
# Sign-off extracts in OpenROAD, which lumps a long wire where laypnr's extractor spreads it over many
# segments, and so reads 28 ps more mean clock latency at the top's slow corner. The project's own extraction
# runs in OpenROAD too, so that its timing compares with sign-off's.
# $(call extract,SCRIPT,LOG)
extract = openroad -exit -no_init -no_splash -threads $(THREADS) $(1) > $(2) 2>&1

# SIMULATION
SIMULATE = poppy sim

# The project's own simulations run in four states from an unknown start, with zero delay and a pinned thread
# count, so that every run repeats exactly.
# $(call simulate,TOP,SOURCES AND PLUSARGS,LOG)
simulate = $(SIMULATE) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --repeat -nospecify --top $(1) $(2) \
	> $(3) 2>&1

# EQUIVALENCE
# The checker refuses a path through a link and inputs in its working folder, so it runs in the real folder of
# WORK, with the reference, the netlist and the synthesis stages one folder below. The scan outputs are taken off
# both designs, because the chains are stitched in layout, and scan_en is held low. Only exit 0 is a pass.
# $(call equivalence,TOP,SOURCES,NETLIST,STAGES,WORK,BLACKBOXES)
EQUIVALENCE = eqcheck
comma := ,
EQUIVALENCE_LIBS = $(foreach vt,$(SYNTH_VT),$(foreach group,INVBUF SIMPLE AO OA, \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_2*.lib*)) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
equivalence = rm -rf $(5) && mkdir -p $(5)/in && \
	gatesyn ref --top $(1) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) $(addprefix --blackbox ,$(6)) \
	  --remove-port scan_out --findings $(5)/in/findings.txt -o $(5)/in/reference.v $(2) > $(5)/reference.log 2>&1 && \
	python3 $(CURDIR)/tools/drop_outputs.py $(3) $(5)/in/netlist.v scan_out && \
	cp -r $(4) $(5)/in/stages && \
	sed -e 's|@TOP@|$(1)|' -e 's|@THREADS@|$(THREADS)|' \
	  -e "s|@LIBS@|$(subst ' ','$(comma) ',$(patsubst %,'%',$(EQUIVALENCE_LIBS)))|" \
	  tools/equivalence.yaml > $(5)/job.yaml && \
	cd $$(realpath $(5)) && /usr/bin/time -f 'equivalence: %e s' $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1

# VERSIONS
# Part of every stage's stamp, so a new tool redoes the stages.
TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1; $(OPENROAD_EXE) -version 2>&1 | tail -1)
