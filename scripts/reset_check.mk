# RESET STRUCTURE
# rst_n may clear only the synchronizer's flops, and what they drive between clock edges may reach only the
# synchronizer's own data pins, so that every synchronous reset, and every flag of an output word, changes at a
# clock edge. The check reads a netlist of the top with the cells' and the bank's slow views. Its bad input is a
# synchronizer whose output flop is cleared by rst_n and drives a port register, as before release 1.5.
RESET_DIR := $(BUILD)/checks/reset
RESET_NETLIST ?= $(RELEASE_TOP_SYNTH)/synth.v
RESET_BANK_LIB ?= $(RELEASE_BANK_VIEWS)/pce_bank_slow.lib
RESET_LIBS = $(EQUIVALENCE_LIBS) $(RESET_BANK_LIB)
# $(call reset_check,NETLIST,LOG)
reset_check = RESET_NETLIST=$(1) RESET_TOP=pce_top RESET_SYNC=u_reset_sync RESET_LIBS="$(RESET_LIBS)" \
	sta -no_init -no_splash -exit scripts/check_reset.tcl > $(2) 2>&1

.PHONY: check-reset check-reset-selftest

check-reset:
	@mkdir -p $(RESET_DIR)
	@$(call reset_check,$(RESET_NETLIST),$(RESET_DIR)/reset.log); status=$$?; \
	grep -E '^(PASS|FAIL)|passed,' $(RESET_DIR)/reset.log; test $$status -eq 0

check-reset-selftest:
	@mkdir -p $(RESET_DIR)
	@if $(call reset_check,tests/cases/reset_async_output.v,$(RESET_DIR)/selftest.log); then \
	  echo "FAIL reset_selftest the synchronizer with a cleared output flop passed"; exit 1; \
	elif grep -q '^FAIL async_fanout u_output.est_valid.D' $(RESET_DIR)/selftest.log; then \
	  echo "PASS reset_selftest the synchronizer with a cleared output flop fails at u_output.est_valid"; \
	else \
	  grep -E '^(PASS|FAIL)' $(RESET_DIR)/selftest.log; echo "FAIL reset_selftest failed for another reason"; exit 1; \
	fi
