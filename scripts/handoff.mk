# HANDOFF VIEWS
# make handoff builds release 1.5 with its views, and gathers in build/handoff what chip integration takes.
# handoff-views gathers the files from what is built and never starts a flow, so it fails on a missing file.
# Releases 1.0 to 1.4 are handed off from the checkout that built them.
HANDOFF := $(BUILD)/handoff
HANDOFF_LOGS := $(BUILD)/handoff_logs
HANDOFF_TIMING := $(BUILD)/handoff_timing
HANDOFF_BANK := $(RELEASE_BANK_FLOW)
HANDOFF_BANK_VIEWS := $(RELEASE_BANK_VIEWS)
HANDOFF_BANK_SYNTH := $(RELEASE_BANK_SYNTH)/synth.v
HANDOFF_TOP := $(RELEASE_TOP_FLOW)
HANDOFF_TOP_VIEWS := $(RELEASE_TOP_VIEWS)
HANDOFF_TOP_SYNTH := $(RELEASE_TOP_SYNTH)/synth.v
HANDOFF_BANK_SPEF := $(RELEASE_FLAT)/pce_bank.spef
HANDOFF_TOP_SPEF := $(RELEASE_FLAT)/pce_top.spef
HANDOFF_SIGNOFF_pce_bank ?= $(BUILD)/signoff/pce_bank_release
HANDOFF_SIGNOFF_pce_top ?= $(BUILD)/signoff/pce_top_release
HANDOFF_NOTE := Release 1.5: the mended function, that is the RTL after ECO 1 and ECO 2 with the repairs of \
	release 1.5, synthesized and laid out at 709 ps in the frozen outlines, with release 1.3's top pins and spare \
	clusters at both levels.
HANDOFF_LEVELS := pce_bank pce_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_VIEW_SS := slow
HANDOFF_VIEW_TT := typical
HANDOFF_VIEW_FF := fast

.PHONY: handoff handoff-views handoff-timing handoff-selftest

handoff: release
	@$(MAKE) --no-print-directory handoff-views

# LIBRARIES
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/asap7
HANDOFF_LEFS_pce_bank := $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(SYNTH_VT),$(HANDOFF_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(HANDOFF_PLATFORM)/lef/fakeram_256x64.lef
HANDOFF_LEFS_pce_top = $(HANDOFF_LEFS_pce_bank) $(HANDOFF_BANK_VIEWS)/pce_bank.lef

# The kit's clock gate passes the clock only under a condition on ENA and SE, which OpenSTA leaves false where
# scan_en holds SE at 1, so the gated registers go unclocked in shift. The sessions read copies of the register
# libraries without that condition, which changes nothing where SE is 0.
HANDOFF_LIBERTY_DIR := $(BUILD)/handoff_liberty
HANDOFF_REGISTER_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach corner,$(HANDOFF_CORNERS), \
	$(HANDOFF_LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(HANDOFF_LIBERTY_DIR)/%.lib: $(HANDOFF_PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@sed '/^ *when : "(ENA) + (!ENA \* SE)";$$/d' $< > $@.new
	@if cmp -s $< $@.new; then echo "FAIL $@: no clock gate condition found in $<"; rm $@.new; exit 1; fi
	@mv $@.new $@

# The cells of every flavour at one corner, with the SRAM's typical view, which serves every corner with the
# derate that the constraints give it. The top adds the bank's view of that corner.
# $(call handoff_liberty,LEVEL,CORNER,BANK_VIEW_DIR)
handoff_liberty = $(foreach vt,LVT RVT SLVT,$(addprefix $(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
	AO_$(vt)_$(2)_nldm_211120.lib.gz INVBUF_$(vt)_$(2)_nldm_220122.lib.gz OA_$(vt)_$(2)_nldm_211120.lib.gz \
	SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz) $(HANDOFF_LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib) \
	$(HANDOFF_PLATFORM)/lib/NLDM/fakeram_256x64.lib \
	$(if $(filter pce_top,$(1)),$(3)/pce_bank_$(HANDOFF_VIEW_$(2)).lib)

# $(call handoff_require,FILES)
handoff_require = for file in $(1); do \
	  if [ ! -s "$$file" ]; then echo "FAIL input_file missing $$file"; echo "0 passed, 1 failed"; exit 1; fi; \
	done

# PLAIN CONSTRAINTS
# The working constraints of each mode are read on the routed level, with every corner's libraries and
# parasitics, and written out with the port delays against the register nearest the mean clock arrival. The
# plain file sources nothing.
# $(call handoff_sdc,LEVEL,SDC,DEF,SPEF,OUT,LOG)
handoff_sdc = HANDOFF_LEVEL=$(1) HANDOFF_SDC=$(strip $(2)) HANDOFF_DEF=$(strip $(3)) HANDOFF_OUT=$(strip $(5)) \
	HANDOFF_LEFS="$(HANDOFF_LEFS_$(1))" HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	$(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBERTY_$(corner)="$(call handoff_liberty,$(1),$(corner),$(HANDOFF_BANK_VIEWS))" \
	  HANDOFF_SPEF_$(corner)=$(strip $(4))) \
	openroad -exit -no_init -no_splash -threads 1 scripts/handoff_sdc.tcl > $(strip $(6)) 2>&1 || \
	{ echo "FAIL sdc_$(1) $(strip $(2)), see $(strip $(6))"; grep -m 1 '^Error' $(6); exit 1; }

$(HANDOFF)/pce_bank/pce_bank_%.sdc: $(HANDOFF_REGISTER_LIBS)
	@$(call handoff_sdc,pce_bank,constraints/pce_bank_$*.sdc,$(HANDOFF_BANK)/final.def, \
	  $(HANDOFF_BANK_SPEF),$@,$(HANDOFF_LOGS)/sdc_pce_bank_$*.log)

$(HANDOFF)/pce_top/pce_top_%.sdc: $(HANDOFF_REGISTER_LIBS)
	@$(call handoff_sdc,pce_top,constraints/pce_top_$*.sdc,$(HANDOFF_TOP)/final.def, \
	  $(HANDOFF_TOP_SPEF),$@,$(HANDOFF_LOGS)/sdc_pce_top_$*.log)

HANDOFF_PLAIN_SDC := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
	$(HANDOFF)/$(level)/$(level)_$(mode).sdc))

# COPIES
# Each copy is given as COPY=SOURCE, and the manifest names both with the copy's checksum. SPEF is extracted
# once for each level, because the kit has one set of extraction rules for every corner.
HANDOFF_COPIES_pce_bank = pce_bank.gds=$(HANDOFF_BANK)/final.gds pce_bank.def=$(HANDOFF_BANK)/final.def \
	pce_bank_routed.v=$(HANDOFF_BANK)/final.v pce_bank_synthesized.v=$(HANDOFF_BANK_SYNTH) \
	pce_bank.lef=$(HANDOFF_BANK_VIEWS)/pce_bank.lef pce_bank.spef=$(HANDOFF_BANK_SPEF) \
	$(foreach view,slow typical fast,pce_bank_$(view).lib=$(HANDOFF_BANK_VIEWS)/pce_bank_$(view).lib)
HANDOFF_COPIES_pce_top = pce_top.gds=$(HANDOFF_TOP)/final.gds pce_top.def=$(HANDOFF_TOP)/final.def \
	pce_top_routed.v=$(HANDOFF_TOP)/final.v pce_top_synthesized.v=$(HANDOFF_TOP_SYNTH) \
	pce_top.lef=$(HANDOFF_TOP_VIEWS)/pce_top.lef pce_top.spef=$(HANDOFF_TOP_SPEF) \
	$(foreach view,slow typical fast,pce_top_$(view).lib=$(HANDOFF_TOP_VIEWS)/pce_top_$(view).lib)

handoff-views:
	@$(MAKE) --no-print-directory flat-spef $(RELEASE_FLAT_SETTINGS)
	@$(call handoff_require,$(HANDOFF_LEFS_pce_top) $(foreach level,$(HANDOFF_LEVELS), \
	  $(foreach copy,$(HANDOFF_COPIES_$(level)),$(lastword $(subst =, ,$(copy))))))
	@rm -rf $(HANDOFF)
	@mkdir -p $(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS)) $(HANDOFF_LOGS)
	@start=$$(date +%s); $(MAKE) --no-print-directory -j 4 $(HANDOFF_PLAIN_SDC) && \
	  echo "plain constraints: $$(( $$(date +%s) - start )) s"
	@manifest=$(HANDOFF)/manifest.txt; \
	{ echo "# Generated by scripts/handoff.mk (make handoff, release 1.5) at commit $$(git describe --always --dirty)"; \
	  echo "$(HANDOFF_NOTE)" | fold -s -w 110 | sed 's/^/# /; s/ *$$//'; \
	  echo "# Copy, its source and its SHA-256. The plain SDC is written by scripts/handoff_sdc.tcl from the"; \
	  echo "# working constraints named as its source."; } > $$manifest; \
	$(foreach level,$(HANDOFF_LEVELS), \
	  for copy in $(HANDOFF_COPIES_$(level)); do \
	    cp $${copy#*=} $(HANDOFF)/$(level)/$${copy%%=*} || exit 1; \
	    printf '%-32s %-42s %s\n' $(level)/$${copy%%=*} $${copy#*=} \
	      $$(sha256sum < $(HANDOFF)/$(level)/$${copy%%=*} | cut -d' ' -f1) >> $$manifest; \
	  done; \
	  for mode in $(HANDOFF_MODES); do \
	    printf '%-32s %-42s %s\n' $(level)/$(level)_$$mode.sdc constraints/$(level)_$$mode.sdc \
	      $$(sha256sum < $(HANDOFF)/$(level)/$(level)_$$mode.sdc | cut -d' ' -f1) >> $$manifest; \
	  done;) \
	cat $$manifest

# TIMING OF THE PLAIN CONSTRAINTS
# Each level's hand-off netlist is timed in sta with sign-off's own parasitics of each corner and the plain
# constraints, one corner a session, without the sign-off helper. Its worst setup and hold slack must lie within
# HANDOFF_TOLERANCE ps of sign-off's figures. The hand-off copies must be of the layout that sign-off judged.
HANDOFF_TOLERANCE := 3
HANDOFF_TIMING_SDC ?= $(HANDOFF)
HANDOFF_SESSIONS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_TIMING_LOGS := $(foreach level,$(HANDOFF_LEVELS),$(foreach session,$(HANDOFF_SESSIONS), \
	$(HANDOFF_TIMING)/$(level)/$(session).log))

# The sign-off configurations name their inputs under build/, whatever BUILD is.
HANDOFF_PAIRS_pce_bank := build/release/flow/pce_bank/final.def=$(HANDOFF)/pce_bank/pce_bank.def \
	build/release/synth/pce_bank/synth.v=$(HANDOFF)/pce_bank/pce_bank_synthesized.v
HANDOFF_PAIRS_pce_top := build/release/flow/pce_top/final.def=$(HANDOFF)/pce_top/pce_top.def \
	build/release/synth/pce_top/synth.v=$(HANDOFF)/pce_top/pce_top_synthesized.v \
	build/release/views/pce_bank/pce_bank.lef=$(HANDOFF)/pce_bank/pce_bank.lef \
	$(foreach view,slow typical fast,build/release/views/pce_bank/pce_bank_$(view).lib=$(HANDOFF)/pce_bank/pce_bank_$(view).lib)

# $(call handoff_session,LEVEL,SESSION,LOG)
handoff_session = mkdir -p $(dir $(3)) && HANDOFF_LEVEL=$(1) HANDOFF_TAG=$(2) \
	HANDOFF_LIBERTY="$(call handoff_liberty,$(1),$(lastword $(subst _, ,$(2))),$(HANDOFF)/pce_bank)" \
	HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1)_routed.v \
	HANDOFF_SPEF=$(HANDOFF_SIGNOFF_$(1))/parasitics/$(lastword $(subst _, ,$(2))).spef \
	HANDOFF_SDC=$(HANDOFF_TIMING_SDC)/$(1)/$(1)_$(firstword $(subst _, ,$(2))).sdc \
	HANDOFF_REPORTS=$(dir $(3))reports sta -no_init -no_splash -exit -threads 1 scripts/handoff_timing.tcl > $(3) 2>&1 \
	|| true

$(HANDOFF_TIMING)/pce_bank/%.log: $(HANDOFF_REGISTER_LIBS)
	@$(call handoff_session,pce_bank,$*,$@)

$(HANDOFF_TIMING)/pce_top/%.log: $(HANDOFF_REGISTER_LIBS)
	@$(call handoff_session,pce_top,$*,$@)

# $(call handoff_summary,RESULTS)
handoff_summary = passed=$$(grep -c '^PASS' $(1)); failed=$$(grep -c '^FAIL' $(1)); \
	echo "$$passed passed, $$failed failed"; test "$$failed" -eq 0

handoff-timing:
	@rm -rf $(HANDOFF_TIMING)
	@mkdir -p $(HANDOFF_TIMING)
	@$(foreach level,$(HANDOFF_LEVELS), \
	  python3 scripts/handoff_compare.py layout --level $(level) --report $(HANDOFF_SIGNOFF_$(level))/report.json \
	    $(addprefix --pair ,$(HANDOFF_PAIRS_$(level))) | tee -a $(HANDOFF_TIMING)/results.txt || true;)
	@if grep -q '^FAIL' $(HANDOFF_TIMING)/results.txt; then $(call handoff_summary,$(HANDOFF_TIMING)/results.txt); fi
	@start=$$(date +%s); $(MAKE) --no-print-directory -j 4 $(HANDOFF_TIMING_LOGS); \
	  echo "timing sessions: $$(( $$(date +%s) - start )) s"
	@echo "level mode corner setup_signoff setup_plain hold_signoff hold_plain" > $(HANDOFF_TIMING)/table.txt
	@$(foreach level,$(HANDOFF_LEVELS), \
	  python3 scripts/handoff_compare.py slack --level $(level) --report $(HANDOFF_SIGNOFF_$(level))/report.json \
	    --logs $(HANDOFF_TIMING)/$(level) $(addprefix --session ,$(HANDOFF_SESSIONS)) --tolerance $(HANDOFF_TOLERANCE) \
	    --table $(HANDOFF_TIMING)/table.txt | tee -a $(HANDOFF_TIMING)/results.txt || true;)
	@column -t $(HANDOFF_TIMING)/table.txt
	@$(call handoff_summary,$(HANDOFF_TIMING)/results.txt)

# SELF-TEST
# A missing helper, working constraints whose port delays count from the clock's edge at its port, a hand-off
# copy of another layout, and plain constraints that lost their reference register must each fail.
HANDOFF_CASES := $(BUILD)/handoff_cases

# $(call handoff_expect_failure,CASE,EXPECTED_LINE,COMMAND)
define handoff_expect_failure
	@mkdir -p $(HANDOFF_CASES)
	@if ( $(3) ) > $(HANDOFF_CASES)/$(1).txt 2>&1; then \
	  echo "FAIL selftest_$(1) passed_a_bad_input"; exit 1; \
	elif grep -q -F -- '$(2)' $(HANDOFF_CASES)/$(1).txt; then \
	  echo "PASS selftest_$(1) $(2)"; \
	else \
	  echo "FAIL selftest_$(1) no_line '$(2)', see $(HANDOFF_CASES)/$(1).txt"; exit 1; \
	fi
endef

handoff-selftest: $(HANDOFF_REGISTER_LIBS)
	@rm -rf $(HANDOFF_CASES)
	$(call handoff_expect_failure,missing_helper,SDC helper $(HANDOFF_CASES)/no_such_sdc.tcl is missing, \
	  SIGNOFF_SDC_HELPER=$(HANDOFF_CASES)/no_such_sdc.tcl $(call handoff_sdc,pce_bank,constraints/pce_bank_func.sdc, \
	    $(HANDOFF_BANK)/final.def,$(HANDOFF_BANK_SPEF),$(HANDOFF_CASES)/missing_helper.sdc, \
	    $(HANDOFF_CASES)/missing_helper.log))
	$(call handoff_expect_failure,ideal_clock,have no reference register, \
	  bash tests/cases/handoff_ideal_clock.sh constraints $(HANDOFF_CASES)/ideal_clock && \
	  $(call handoff_sdc,pce_bank,$(HANDOFF_CASES)/ideal_clock/pce_bank_func.sdc,$(HANDOFF_BANK)/final.def, \
	    $(HANDOFF_BANK_SPEF),$(HANDOFF_CASES)/ideal_clock.sdc,$(HANDOFF_CASES)/ideal_clock.log))
	$(call handoff_expect_failure,other_layout,is not the build/release/flow/pce_bank/final.def that sign-off judged, \
	  python3 scripts/handoff_compare.py layout --level pce_bank --report $(HANDOFF_SIGNOFF_pce_bank)/report.json \
	    --pair build/release/flow/pce_bank/final.def=tests/cases/handoff_other_layout.txt)
	$(call handoff_expect_failure,unreferenced,FAIL setup_pce_bank_func_SS, \
	  bash tests/cases/handoff_strip_reference.sh $(HANDOFF) $(HANDOFF_CASES)/unreferenced && \
	  $(MAKE) --no-print-directory HANDOFF_TIMING=$(HANDOFF_CASES)/timing \
	    HANDOFF_TIMING_SDC=$(HANDOFF_CASES)/unreferenced $(HANDOFF_CASES)/timing/pce_bank/func_SS.log && \
	  python3 scripts/handoff_compare.py slack --level pce_bank --report $(HANDOFF_SIGNOFF_pce_bank)/report.json \
	    --logs $(HANDOFF_CASES)/timing/pce_bank --session func_SS --tolerance $(HANDOFF_TOLERANCE))
