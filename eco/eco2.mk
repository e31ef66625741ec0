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
