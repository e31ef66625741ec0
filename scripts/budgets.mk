# PORT BUDGETS
# Every bank's port groups on the routed top read flat, against the budgets of the bank's sign-off configuration.
# The check takes the flat-timing inputs and the parasitics that flat-spef left, and never starts a flow.
BUDGET_DIR := build/budgets
BUDGET_PORTS ?= signoff/pce_bank.toml
BUDGET_GROUPS_func := seg cfg rst_n est_valid est_data
BUDGET_GROUPS_shift := scan_in scan_out

check-budgets check-budgets-selftest: THREADS = 4

.PHONY: check-budgets check-budgets-selftest

# SESSIONS
# Setup at the slow corner and hold at the fast one, each in a session of its own.
# $(call budget_session,MODE,CORNER,CHECK,PORTS,NAME)
budget_session = BUDGET_MODE=$(1) BUDGET_CORNER=$(2) BUDGET_CHECK=$(3) BUDGET_GROUPS="$(BUDGET_GROUPS_$(1))" \
	BUDGET_PORTS=$(4) BUDGET_BANK_SDC=constraints/pce_bank.sdc BUDGET_SDC=$(FLAT_SDC_$(1)) \
	BUDGET_LIBERTY="$(FLAT_LIBERTY_$(2))" BUDGET_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	BUDGET_BANK_NETLIST=$(FLAT_BANK_NETLIST) BUDGET_TOP_SPEF=$(FLAT_DIR)/pce_top.spef \
	BUDGET_BANK_SPEF=$(FLAT_DIR)/pce_bank.spef BUDGET_TOP_DEF=$(FLAT_TOP_DEF) BUDGET_BANK_DEF=$(FLAT_BANK_DEF) \
	BUDGET_REPORT=$(BUDGET_DIR)/$(5)_rows.txt $(call layout_script,scripts/port_budgets.tcl,$(BUDGET_DIR)/$(5).log)

# A session that ends without its closing line fails, whatever it printed before.
# $(call budget_results,NAME)
budget_results = grep -E '^(PASS|FAIL) ' $(BUDGET_DIR)/$(1).log | tee -a $(BUDGET_DIR)/results.txt; \
	grep -qE '^[0-9]+ passed, [0-9]+ failed$$' $(BUDGET_DIR)/$(1).log || \
	echo "FAIL session_$(1) ended early, see $(BUDGET_DIR)/$(1).log" | tee -a $(BUDGET_DIR)/results.txt

check-budgets:
	@mkdir -p $(BUDGET_DIR)
	@rm -f $(BUDGET_DIR)/*.log $(BUDGET_DIR)/*.txt
	@touch $(BUDGET_DIR)/results.txt
	@start=$$(date +%s); \
	$(call budget_session,func,slow,setup,$(BUDGET_PORTS),func_slow); $(call budget_results,func_slow); \
	$(call budget_session,func,fast,hold,$(BUDGET_PORTS),func_fast); $(call budget_results,func_fast); \
	$(call budget_session,shift,slow,setup,$(BUDGET_PORTS),shift_slow); $(call budget_results,shift_slow); \
	$(call budget_session,shift,fast,hold,$(BUDGET_PORTS),shift_fast); $(call budget_results,shift_fast); \
	echo "worst margin of each row:"; \
	cat $(foreach name,func_slow func_fast shift_slow shift_fast,$(BUDGET_DIR)/$(name)_rows.txt) 2>/dev/null; \
	echo "port budgets: $$(( $$(date +%s) - start )) s"; \
	passed=$$(grep -c '^PASS' $(BUDGET_DIR)/results.txt); \
	failed=$$(grep -c '^FAIL' $(BUDGET_DIR)/results.txt); \
	echo "$$passed passed, $$failed failed"; \
	test "$$failed" -eq 0

# SELF-TEST
# The bank's budgets with one more table that cuts the segment inputs to 50 ps must fail at a mirrored bank, and a
# missing budget file must fail at once.
# $(call budget_case,PORTS,NAME)
budget_case = $(call budget_session,func,slow,setup,$(1),cases/$(2)); status=$$?; \
	cat $(BUDGET_DIR)/cases/$(2).log; exit $$status

check-budgets-selftest:
	@rm -rf $(BUDGET_DIR)/cases
	@mkdir -p $(BUDGET_DIR)/cases
	$(call expect_failure,budget_tight_segments,FAIL seg_setup_bank4_func_slow north MX limit +50.0ps, \
		cat $(BUDGET_PORTS) tests/cases/tight_segment_budget.toml > $(BUDGET_DIR)/cases/tight_segments.toml && \
		$(call budget_case,$(BUDGET_DIR)/cases/tight_segments.toml,tight_segments))
	$(call expect_failure,budget_missing_file,FAIL input_file_func_slow missing $(BUDGET_DIR)/cases/no_such.toml, \
		$(call budget_case,$(BUDGET_DIR)/cases/no_such.toml,missing_file))
