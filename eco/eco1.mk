# ECO 1
# The patches apply to copies of the frozen RTL and testbench under build/, and the patched top is synthesized with
# the frozen design's script and settings.
ECO1 := $(BUILD)/eco1
ECO1_SOURCE := $(ECO1)/source
ECO1_RTL := $(patsubst rtl/%,$(ECO1_SOURCE)/rtl/%,$(RTL))
ECO1_BENCH := $(ECO1_SOURCE)/tb/pce_model.sv $(ECO1_SOURCE)/tb/pce_tb.sv
ECO1_SYNTH := $(ECO1)/synth

.PHONY: eco1-source synth-eco1
eco1-source: $(ECO1_SOURCE)/rtl.applied $(ECO1_SOURCE)/tb.applied
synth-eco1: $(ECO1_SYNTH)/synth.v

# PATCHED SOURCES
# The RTL and the testbench are patched apart, so that a change of the testbench leaves the layout alone.
# $(call eco1_apply,FOLDER,PATCH)
eco1_apply = rm -rf $(ECO1_SOURCE)/$(1) && mkdir -p $(ECO1_SOURCE) && cp -r $(1) $(ECO1_SOURCE)/ && \
	patch --forward --no-backup-if-mismatch --reject-file=- -p1 -d $(ECO1_SOURCE) < $(2)

$(eval $(call stamp,$(ECO1_SOURCE)/rtl.sha256,$(RTL) eco/eco1_rtl.patch,))
$(ECO1_SOURCE)/rtl.applied: $(ECO1_SOURCE)/rtl.sha256
	$(call eco1_apply,rtl,eco/eco1_rtl.patch)
	touch $@

$(eval $(call stamp,$(ECO1_SOURCE)/tb.sha256,tb/pce_model.sv tb/pce_tb.sv eco/eco1_bench.patch,))
$(ECO1_SOURCE)/tb.applied: $(ECO1_SOURCE)/tb.sha256
	$(call eco1_apply,tb,eco/eco1_bench.patch)
	touch $@

$(ECO1_RTL): $(ECO1_SOURCE)/rtl.applied
$(ECO1_BENCH): $(ECO1_SOURCE)/tb.applied

# SYNTHESIS
$(ECO1_SYNTH)/%: THREADS = $(TOP_THREADS)

$(eval $(call stamp,$(ECO1_SYNTH)/inputs.sha256,$(ECO1_RTL) $(TOP_SDC) $(BANK_VIEWS)/pce_bank.lef \
	$(BANK_VIEWS)/pce_bank_slow.lib tools/synth.tcl tools/tools.mk,$(TOP_SETTINGS)))
$(ECO1_SYNTH)/synth.v: $(ECO1_SYNTH)/inputs.sha256
	$(call synthesize,pce_top,$(ECO1_RTL),constraints/pce_top_func.sdc,$@,$(ECO1_SYNTH),$(BANK_VIEWS)/pce_bank_slow.lib)

# LAYOUT
# ECO 1 runs on the routed top of release 1.0. The changed registers' cones are copied from the patched synthesis,
# the old cones are swept, and the DEF, netlist and GDS, with the bank's GDS merged, come from a flow variant of
# their own. The outputs go to ECO1_OUT, which a trial can move away from the build.
ECO1_OUT ?= $(ECO1)
ECO1_WORK = $(ECO1_OUT)/flow
ECO1_RESULTS = $(ECO1_WORK)/results/asap7/pce_top/eco1
ECO1_REGISTERS := u_packet.dropped u_packet.rsp_stage_word[15:0]
ECO1_LEFS = $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(BANK_VIEWS)/pce_bank.lef
ECO1_THREADS := 6
$(ECO1_OUT)/%: THREADS = $(ECO1_THREADS)
ECO1_SETTINGS = $(TOOL_VERSIONS) threads $(ECO1_THREADS) registers $(ECO1_REGISTERS)

ECO1_PICTURE ?= $(PICTURES)/pce_top_eco1.png

.PHONY: eco1
eco1: $(ECO1_OUT)/final.def $(ECO1_PICTURE)

$(eval $(call stamp,$(ECO1_OUT)/layout.sha256,$(TOP_ECO_RESULTS)/6_final.odb $(TOP_FLOW)/final.v \
	$(ECO1_SYNTH)/synth.v $(BANK_FLOW)/final.gds $(TOP_CONFIG) $(TOP_SDC) $(TOP_BANK_VIEWS) scripts/eco1_cones.py \
	flow/pce_top/eco1.tcl flow/pce_top/data_cells.tcl flow/pce_top/eco1_timing.tcl scripts/flat_extract.tcl \
	tools/tools.mk,$(ECO1_SETTINGS)))
$(ECO1_OUT)/final.def: $(ECO1_OUT)/layout.sha256
	rm -rf $(ECO1_WORK) $(ECO1_OUT)/final.gds $(ECO1_OUT)/final.v $(ECO1_OUT)/final.spef $(ECO1_OUT)/cells.txt
	mkdir -p $(ECO1_RESULTS) $(subst /results/,/logs/,$(ECO1_RESULTS))
	python3 scripts/eco1_cones.py --netlist $(ECO1_SYNTH)/synth.v --lef $(ECO1_LEFS) --registers $(foreach name,$(ECO1_REGISTERS),'$(name)') \
	  --start-netlist $(TOP_FLOW)/final.v --output $(ECO1_WORK)/cones.tcl > $(ECO1_OUT)/cones.log 2>&1
	$(call flow,$(TOP_CONFIG),$(ECO1_WORK),$(ECO1_SYNTH)/synth.v,run) FLOW_VARIANT=eco1 \
	  RUN_SCRIPT=$(CURDIR)/flow/pce_top/eco1.tcl RUN_LOG_NAME_STEM=eco1 \
	  ECO1_START=$(CURDIR)/$(TOP_ECO_RESULTS)/6_final.odb ECO1_CONES=$(CURDIR)/$(ECO1_WORK)/cones.tcl \
	  ECO1_RESULTS=$(CURDIR)/$(ECO1_RESULTS) > $(ECO1_OUT)/eco1.log 2>&1
	FLOW_HOME=$(FLOW_HOME) FLAT_LEFS="$(TOP_EXTRACT_LEFS)" FLAT_DEF=$(ECO1_RESULTS)/6_final.def \
	  FLAT_SPEF=$(ECO1_OUT)/final.spef $(call extract,scripts/flat_extract.tcl,$(ECO1_OUT)/extract.log)
	$(call flow,$(TOP_CONFIG),$(ECO1_WORK),$(ECO1_SYNTH)/synth.v,run) FLOW_VARIANT=eco1 \
	  RUN_SCRIPT=$(CURDIR)/flow/pce_top/eco1_timing.tcl RUN_LOG_NAME_STEM=eco1_timing \
	  ECO1_CONES=$(CURDIR)/$(ECO1_WORK)/cones.tcl ECO1_RESULTS=$(CURDIR)/$(ECO1_RESULTS) \
	  ECO1_SPEF=$(CURDIR)/$(ECO1_OUT)/final.spef > $(ECO1_OUT)/timing.log 2>&1
	$(call flow,$(TOP_CONFIG),$(ECO1_WORK),$(ECO1_SYNTH)/synth.v,do-gds) FLOW_VARIANT=eco1 > $(ECO1_OUT)/gds.log 2>&1
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_OUT)/final.gds
	cp $(ECO1_RESULTS)/6_final.v $(ECO1_OUT)/final.v
	cp $(ECO1_RESULTS)/eco1_cells.txt $(ECO1_OUT)/cells.txt
	cp $(ECO1_RESULTS)/6_final.def $@

$(ECO1_OUT)/final.gds $(ECO1_OUT)/final.v $(ECO1_OUT)/cells.txt: $(ECO1_OUT)/final.def ;

# PICTURE
# The cells that the ECO added are highlighted where they lie, at 0.05 um a pixel.
$(eval $(call stamp,$(ECO1_PICTURE:.png=.sha256),$(ECO1_OUT)/final.def $(ECO1_OUT)/cells.txt \
	$(BANK_VIEWS)/pce_bank.lef flow/pce_top/eco1_picture.tcl tools/tools.mk,$(TOOL_VERSIONS)))
$(ECO1_PICTURE): THREADS = $(ECO1_THREADS)
$(ECO1_PICTURE): $(ECO1_PICTURE:.png=.sha256)
	mkdir -p $(@D)
	PICTURE_LEFS="$(PICTURE_LEFS) $(BANK_VIEWS)/pce_bank.lef" PICTURE_DEF=$(ECO1_OUT)/final.def \
	  PICTURE_CELLS=$(ECO1_OUT)/cells.txt PICTURE_PNG=$@ \
	  $(call picture_window,flow/pce_top/eco1_picture.tcl,$(@:.png=.log))
