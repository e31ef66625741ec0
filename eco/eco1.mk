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
