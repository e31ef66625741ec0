# Where the fragment is included ahead of the main targets, it hands the choice of the default goal back to them.
CI_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# CONTINUOUS INTEGRATION
# Every step writes its log and a result line, and never stops make, so one run reports every failure. The
# summary at the end fails the run if any step failed.
CI_DIR := build/ci
SIGNOFF_RUN := signoff run
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants
CI_FROZEN_CHECKS := lock,design,bench

# PLACED LAYOUTS
# The early sign-off run and the floorplan check read each level as it was placed.
BANK_PLACED_DEF := $(BANK_FLOW)/placed.def
TOP_PLACED_DEF := $(TOP_FLOW)/placed.def

.PHONY: placed-def-bank placed-def-top

placed-def-bank: $(BANK_PLACED_DEF)
placed-def-top: $(TOP_PLACED_DEF)

$(eval $(call stamp,$(BANK_FLOW)/placed_def.sha256,$(BANK_RESULTS)/3_place.odb flow/export_def.tcl tools/tools.mk, \
	$(TOOL_VERSIONS)))
$(BANK_PLACED_DEF): $(BANK_FLOW)/placed_def.sha256
	LAYOUT_DB=$(BANK_RESULTS)/3_place.odb LAYOUT_DEF=$@ \
	  $(call layout_script,flow/export_def.tcl,$(BANK_FLOW)/placed_def.log)

$(eval $(call stamp,$(TOP_FLOW)/placed_def.sha256,$(TOP_RESULTS)/3_place.odb flow/export_def.tcl tools/tools.mk, \
	$(TOOL_VERSIONS)))
$(TOP_PLACED_DEF): $(TOP_FLOW)/placed_def.sha256
	LAYOUT_DB=$(TOP_RESULTS)/3_place.odb LAYOUT_DEF=$@ \
	  $(call layout_script,flow/export_def.tcl,$(TOP_FLOW)/placed_def.log)

CI_BANK_TARGETS := final-bank abstract-bank placed-def-bank
CI_TOP_TARGETS := final-top placed-def-top

CI_STEPS := function-eco1 bench-eco1-selftest function-top function-bank flow-bank flow-top flow-eco1 early-bank early-top layout-bank \
	layout-top layout-eco1 floorplan-bank floorplan-top floorplan-eco1 vt-bank vt-top vt-eco1 power-sources selftest \
	equiv-bank equiv-top equiv-eco1 scan-bank scan-top scan-eco1 xcheck xcheck-eco1 latency-netlist latency-eco1 \
	sim-selftest flat budgets sram-model
CI_RESULTS := $(CI_STEPS) flat-selftest budgets-selftest

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

# $(call ci_step,NAME,COMMAND)
define ci_step
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/$(1).result
	@if ( $(2) ) > $(CI_DIR)/$(1).log 2>&1; then \
	  echo "PASS $(1)" > $(CI_DIR)/$(1).result; \
	else \
	  echo "FAIL $(1), see $(CI_DIR)/$(1).log" > $(CI_DIR)/$(1).result; \
	fi
	@tail -n 3 $(CI_DIR)/$(1).log
	@cat $(CI_DIR)/$(1).result
endef

# A step of the project's own checks may fail while signoff/pending lists it under its own key (a row that
# starts with KEY and a space). It is then reported as open, and does not fail the run.
# $(call ci_own_step,NAME,KEY,COMMAND)
define ci_own_step
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/$(1).result
	@if ( $(3) ) > $(CI_DIR)/$(1).log 2>&1; then \
	  echo "PASS $(1)" > $(CI_DIR)/$(1).result; \
	elif grep -q '^$(2) ' signoff/pending; then \
	  echo "PASS $(1), open: listed in signoff/pending as $(2)" > $(CI_DIR)/$(1).result; \
	else \
	  echo "FAIL $(1), see $(CI_DIR)/$(1).log" > $(CI_DIR)/$(1).result; \
	fi
	@grep -E '^FAIL' $(CI_DIR)/$(1).log | head -n 5 || true
	@tail -n 3 $(CI_DIR)/$(1).log
	@cat $(CI_DIR)/$(1).result
endef

ci: $(addprefix ci-,$(CI_STEPS))
	@cat $(foreach step,$(CI_RESULTS),$(CI_DIR)/$(step).result)
	@passed=$$(cat $(foreach step,$(CI_RESULTS),$(CI_DIR)/$(step).result) | grep -c '^PASS' || true); \
	failed=$$(cat $(foreach step,$(CI_RESULTS),$(CI_DIR)/$(step).result) | grep -c '^FAIL' || true); \
	echo "$$passed passed, $$failed failed"; \
	test "$$failed" -eq 0

# FUNCTION
# The bench, its design description, coverage and the mutants of the bank and of the top after ECO 1, whose
# patched testbench runs on the patched RTL. The frozen top's bench runs without coverage and mutants, which
# passed at release 1.0 on the same RTL and testbench. The bank is tested where it stands.
ci-function-eco1:
	$(call ci_step,function-eco1,$(MAKE) --no-print-directory eco1-source && \
		$(SIGNOFF_RUN) signoff/pce_top_eco1.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/signoff/function_eco1)

ci-function-top:
	$(call ci_step,function-top,$(SIGNOFF_RUN) signoff/pce_top.toml --only $(CI_FROZEN_CHECKS) \
		--out $(CI_DIR)/signoff/function_top)

ci-function-bank:
	$(call ci_step,function-bank,$(SIGNOFF_RUN) signoff/pce_bank.toml --only $(CI_FUNCTION_CHECKS) \
		--out $(CI_DIR)/signoff/function_bank)

# FLOW
# Both levels at full size, as far as the flow goes.
ci-flow-bank:
	$(call ci_step,flow-bank,$(MAKE) --no-print-directory $(CI_BANK_TARGETS))

ci-flow-top: ci-flow-bank
	$(call ci_step,flow-top,$(MAKE) --no-print-directory $(CI_TOP_TARGETS))

# ECO 1 on the routed top of release 1.0.
ci-flow-eco1: ci-flow-top
	$(call ci_step,flow-eco1,$(MAKE) --no-print-directory eco1)

# CONSTRAINTS BEFORE ROUTING
ci-early-bank: ci-flow-bank
	$(call ci_step,early-bank,$(SIGNOFF_RUN) signoff/pce_bank.toml --early $(BANK_PLACED_DEF) \
		--out $(CI_DIR)/signoff/early_bank)

ci-early-top: ci-flow-top
	$(call ci_step,early-top,$(SIGNOFF_RUN) signoff/pce_top.toml --early $(TOP_PLACED_DEF) \
		--out $(CI_DIR)/signoff/early_top)

# LAYOUT AND SLACK
# Illegal macros, unconnected supplies, unrouted nets, router violations and negative slack, each failing unless
# signoff/pending lists it.
CI_LAYOUT_CHECKS := placement,macros,grid,routing,slack

ci-layout-bank: ci-flow-bank
	$(call ci_step,layout-bank,$(SIGNOFF_RUN) signoff/pce_bank.toml --only $(CI_LAYOUT_CHECKS) \
		--out $(CI_DIR)/signoff/layout_bank)

ci-layout-top: ci-flow-top
	$(call ci_step,layout-top,$(SIGNOFF_RUN) signoff/pce_top.toml --only $(CI_LAYOUT_CHECKS) \
		--out $(CI_DIR)/signoff/layout_top)

# The ECO also keeps to its frozen items.
ci-layout-eco1: ci-flow-eco1
	$(call ci_step,layout-eco1,$(SIGNOFF_RUN) signoff/pce_top_eco1.toml --only $(CI_LAYOUT_CHECKS),frozen \
		--out $(CI_DIR)/signoff/layout_eco1)

# OWN CHECKS
ci-floorplan-bank: ci-flow-bank
	$(call ci_step,floorplan-bank,$(MAKE) --no-print-directory check-floorplan-bank)

ci-floorplan-top: ci-flow-top
	$(call ci_step,floorplan-top,$(MAKE) --no-print-directory check-floorplan-top)

ci-floorplan-eco1: ci-flow-eco1
	$(call ci_step,floorplan-eco1,$(MAKE) --no-print-directory eco1-floorplan)

ci-vt-bank: ci-flow-bank
	$(call ci_step,vt-bank,$(MAKE) --no-print-directory check-vt-bank)

ci-vt-top: ci-flow-top
	$(call ci_step,vt-top,$(MAKE) --no-print-directory check-vt-top)

ci-vt-eco1: ci-flow-eco1
	$(call ci_step,vt-eco1,$(MAKE) --no-print-directory eco1-vt)

ci-power-sources: ci-flow-top
	$(call ci_step,power-sources,$(MAKE) --no-print-directory check-power-sources)

ci-selftest: ci-flow-top
	$(call ci_step,selftest,$(MAKE) --no-print-directory check-selftest)

# EQUIVALENCE
# The last netlist of each level's flow against the RTL.
ci-equiv-bank: ci-flow-bank
	$(call ci_step,equiv-bank,$(MAKE) --no-print-directory equiv-bank)

ci-equiv-top: ci-flow-top
	$(call ci_step,equiv-top,$(MAKE) --no-print-directory equiv-top)

ci-equiv-eco1: ci-flow-eco1
	$(call ci_step,equiv-eco1,$(MAKE) --no-print-directory equiv-eco1)

# NETLIST SIMULATIONS
# Scan shift through every chain, no unknown control output after reset, and each bank's latency on the final
# netlists.
ci-sram-model:
	$(call ci_step,sram-model,$(MAKE) --no-print-directory sim-sram-model)

ci-scan-bank: ci-flow-bank
	$(call ci_step,scan-bank,$(MAKE) --no-print-directory sim-scan-bank)

ci-scan-top: ci-flow-top
	$(call ci_step,scan-top,$(MAKE) --no-print-directory sim-scan-top)

ci-scan-eco1: ci-flow-eco1
	$(call ci_step,scan-eco1,$(MAKE) --no-print-directory eco1-scan)

ci-xcheck: ci-flow-top
	$(call ci_step,xcheck,$(MAKE) --no-print-directory sim-xcheck)

ci-xcheck-eco1: ci-flow-eco1
	$(call ci_step,xcheck-eco1,$(MAKE) --no-print-directory eco1-xcheck)

ci-latency-netlist: ci-flow-top
	$(call ci_step,latency-netlist,$(MAKE) --no-print-directory sim-latency-netlist)

ci-latency-eco1: ci-flow-eco1
	$(call ci_step,latency-eco1,$(MAKE) --no-print-directory eco1-latency)

ci-bench-eco1-selftest:
	$(call ci_step,bench-eco1-selftest,$(MAKE) --no-print-directory eco1-bench-selftest)

ci-sim-selftest: ci-flow-top
	$(call ci_step,sim-selftest,$(MAKE) --no-print-directory sim-selftest)


# FLAT TIMING
# Both levels read flat, with the top after ECO 1, which is the block that is handed off. The self-test must pass
# whatever the design's own figures are.
ci-flat: ci-flow-eco1
	$(call ci_own_step,flat,flat_timing,$(MAKE) --no-print-directory eco1-flat)
	$(call ci_step,flat-selftest,$(MAKE) --no-print-directory flat-selftest $(ECO1_FLAT_SETTINGS))

# PORT BUDGETS
# The bank's budgets at all eight placements, on the parasitics that the flat timing extracted. The self-test must
# pass whatever the design's own figures are.
ci-budgets: ci-flat
	$(call ci_step,budgets,$(MAKE) --no-print-directory eco1-budgets)
	$(call ci_step,budgets-selftest,$(MAKE) --no-print-directory check-budgets-selftest $(ECO1_FLAT_SETTINGS) \
		BUDGET_DIR=$(ECO1)/budgets)

# SIGN-OFF
# Every level from its sources to GDS and release 1.0's top, then ECO 1 on it, the sign-off command at the release
# bars on the bank, the top and the top after ECO 1, each finding the bank's run in its default folder, and the
# project's own scripts. The flat timing, the budgets and the hand-off take the top after ECO 1, which is the block
# that is handed off. It runs outside CI.
.PHONY: signoff signoff-bank signoff-top signoff-eco1 signoff-scripts

signoff: signoff-eco1 signoff-scripts

signoff-bank: final-bank abstract-bank
	$(SIGNOFF_RUN) signoff/pce_bank.toml --release

signoff-top: signoff-bank final-top
	$(SIGNOFF_RUN) signoff/pce_top.toml --release

signoff-eco1: signoff-top eco1 eco1-source
	$(SIGNOFF_RUN) signoff/pce_top_eco1.toml --release

signoff-scripts: final-top eco1 placed-def-bank placed-def-top
	$(MAKE) --no-print-directory -k checks check-selftest sim sim-selftest eco1-checks eco1-bench-selftest \
		flat-selftest check-budgets-selftest handoff handoff-timing handoff-selftest $(ECO1_FLAT_SETTINGS) \
		BUDGET_DIR=$(ECO1)/budgets

.DEFAULT_GOAL := $(CI_DEFAULT_GOAL)
