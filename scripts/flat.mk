# Where the fragment is included ahead of the main targets, it hands the choice of the default goal back to them.
FLAT_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# The fragment also runs alone (make -f scripts/flat.mk), with the tools' commands read here.
ifeq ($(origin extract),undefined)
include tools/tools.mk
endif

FLAT_DIR := build/flat

# THREADS
# The two extractions run side by side, and the timing sessions one after the other.
flat-timing flat-selftest: THREADS = 4
flat-spef: THREADS = 2

# INPUTS
# Both levels' final netlists and layouts. The check never starts a flow, and a missing file fails it.
FLAT_BANK_NETLIST ?= build/flow/pce_bank/final.v
FLAT_TOP_NETLIST ?= build/flow/pce_top/final.v
FLAT_BANK_DEF ?= build/flow/pce_bank/final.def
FLAT_TOP_DEF ?= build/flow/pce_top/final.def
FLAT_BANK_LEF ?= build/views/pce_bank/pce_bank.lef
FLAT_SDC_func ?= constraints/pce_top_func.sdc
FLAT_SDC_shift ?= constraints/pce_top_shift.sdc

FLAT_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLAT_CELL_LEFS := $(FLAT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(SYNTH_VT),$(FLAT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLAT_PLATFORM)/lef/fakeram_256x64.lef

# LIBERTY
# The SRAM has a typical view only, which serves both corners with the derate that the constraints give it.
# $(call flat_liberty,PROCESS_CORNER)
flat_liberty = $(foreach vt,LVT RVT SLVT,$(addprefix $(FLAT_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
	AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
	$(FLAT_PLATFORM)/lib/NLDM/fakeram_256x64.lib
FLAT_LIBERTY_slow := $(call flat_liberty,SS)
FLAT_LIBERTY_fast := $(call flat_liberty,FF)

.PHONY: flat-spef flat-timing flat-selftest

# $(call flat_require,NAME,FILES)
flat_require = for file in $(2); do \
	  if [ ! -s "$$file" ]; then echo "FAIL $(1) missing $$file"; echo "0 passed, 1 failed"; exit 1; fi; \
	done

# PARASITICS
# Each level is extracted from its own final layout with the platform's rules, as sign-off extracts it. The
# top's layout holds the bank as its abstract, so the bank's file is read once for every bank instance.
# $(call flat_extract,LEVEL,DEF,LEFS)
flat_extract = FLOW_HOME=$(FLOW_HOME) FLAT_LEFS="$(3)" FLAT_DEF=$(2) FLAT_SPEF=$(FLAT_DIR)/$(1).spef \
	$(call extract,scripts/flat_extract.tcl,$(FLAT_DIR)/extract_$(1).log) && [ -s $(FLAT_DIR)/$(1).spef ] || \
	{ echo "FAIL spef_$(1) extraction failed, see $(FLAT_DIR)/extract_$(1).log"; false; }

flat-spef:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/pce_bank.spef $(FLAT_DIR)/pce_top.spef
	@$(call flat_require,input_file,$(FLAT_BANK_DEF) $(FLAT_TOP_DEF) $(FLAT_BANK_LEF) $(FLAT_CELL_LEFS))
	@( $(call flat_extract,pce_bank,$(FLAT_BANK_DEF),$(FLAT_CELL_LEFS)) ) & bank=$$!; \
	( $(call flat_extract,pce_top,$(FLAT_TOP_DEF),$(FLAT_CELL_LEFS) $(FLAT_BANK_LEF)) ); top=$$?; \
	wait $$bank; bank=$$?; \
	failed=$$(( (bank != 0) + (top != 0) )); \
	if [ $$failed -ne 0 ]; then echo "0 passed, $$failed failed"; exit 1; fi

# TIMING
# One session for each mode and corner, one after the other. A session that ends without its closing line
# fails, whatever it printed before.
# $(call flat_session,MODE,CORNER,SDC,BANK_SPEF,NAME)
flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) FLAT_LIBERTY="$(FLAT_LIBERTY_$(2))" \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
	FLAT_TOP_SPEF=$(FLAT_DIR)/pce_top.spef FLAT_BANK_SPEF=$(4) FLAT_REPORTS=$(FLAT_DIR)/reports/$(5) \
	$(call layout_script,scripts/flat_timing.tcl,$(FLAT_DIR)/$(5).log)

# $(call flat_results,NAME,SUMMARY)
flat_results = grep -E '^(PASS|FAIL|INFO) ' $(FLAT_DIR)/$(1).log | tee -a $(2); \
	grep -qE '^[0-9]+ passed, [0-9]+ failed$$' $(FLAT_DIR)/$(1).log || \
	echo "FAIL session_$(1) ended early, see $(FLAT_DIR)/$(1).log" | tee -a $(2)

flat-timing: flat-spef
	@rm -rf $(FLAT_DIR)/reports $(FLAT_DIR)/results.txt
	@touch $(FLAT_DIR)/results.txt
	@start=$$(date +%s); \
	$(foreach mode,func shift,$(foreach corner,slow fast, \
	  $(call flat_session,$(mode),$(corner),$(FLAT_SDC_$(mode)),$(FLAT_DIR)/pce_bank.spef,$(mode)_$(corner)); \
	  $(call flat_results,$(mode)_$(corner),$(FLAT_DIR)/results.txt);)) \
	echo "flat timing: $$(( $$(date +%s) - start )) s"; \
	passed=$$(grep -c '^PASS' $(FLAT_DIR)/results.txt); \
	failed=$$(grep -c '^FAIL' $(FLAT_DIR)/results.txt); \
	echo "$$passed passed, $$failed failed"; \
	test "$$failed" -eq 0

# SELF-TEST
# A clock of 600 ps in place of 709 must fail setup, and a missing parasitics file must fail at once.
# $(call flat_expect_failure,CASE,EXPECTED_LINE,COMMAND)
define flat_expect_failure
	@mkdir -p $(FLAT_DIR)/cases
	@if ( $(3) ) > $(FLAT_DIR)/cases/$(1).txt 2>&1; then \
	  echo "FAIL selftest_$(1) passed_a_bad_input"; exit 1; \
	elif grep -q -F -- '$(2)' $(FLAT_DIR)/cases/$(1).txt; then \
	  echo "PASS selftest_$(1) $(2)"; \
	else \
	  echo "FAIL selftest_$(1) no_line '$(2)', see $(FLAT_DIR)/cases/$(1).txt"; exit 1; \
	fi
endef

# $(call flat_case,MODE,CORNER,SDC,BANK_SPEF,NAME)
flat_case = $(call flat_session,$(1),$(2),$(3),$(4),cases/$(5)); status=$$?; cat $(FLAT_DIR)/cases/$(5).log; \
	exit $$status

flat-selftest: flat-spef
	@rm -rf $(FLAT_DIR)/cases $(FLAT_DIR)/reports/cases
	$(call flat_expect_failure,clock_600ps,FAIL setup_wns_func_slow -, \
		bash tests/cases/fast_clock_sdc.sh constraints $(FLAT_DIR)/cases/clock_600ps && \
		$(call flat_case,func,slow,$(FLAT_DIR)/cases/clock_600ps/pce_top_func.sdc,$(FLAT_DIR)/pce_bank.spef,clock_600ps))
	$(call flat_expect_failure,missing_spef,FAIL input_file_func_slow missing $(FLAT_DIR)/cases/no_such.spef, \
		$(call flat_case,func,slow,$(FLAT_SDC_func),$(FLAT_DIR)/cases/no_such.spef,missing_spef))

.DEFAULT_GOAL := $(FLAT_DEFAULT_GOAL)
