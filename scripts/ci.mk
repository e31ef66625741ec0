# Where the fragment is included ahead of the main targets, it hands the choice of the default goal back to them.
CI_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# CONTINUOUS INTEGRATION
# CI covers release 1.5. Every step writes its log and a result line, and never stops make, so one run reports
# every failure. The summary at the end fails the run if any step failed.
CI_DIR := build/ci
SIGNOFF_RUN := signoff run
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants

CI_STEPS := function-top function-bank bench-lanes4 bench-eco1-selftest bench-eco2-selftest sram-model flow-bank \
	flow-top early-bank early-top layout-bank layout-top checks spares equiv scan xcheck latency long flat budgets \
	reset selftest
CI_RESULTS := $(CI_STEPS) spares-top spares-selftest flat-selftest budgets-selftest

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

# ORDER
# The function steps, the bench's self-tests and the SRAM model's test read only the sources and their patched
# copies, which are made first, so they run beside the rest in a make of their own. The flow builds the bank and
# then the top. The sign-off runs on the layouts then run one at a time, and the project's own checks after them,
# also one at a time, since several of them share stages. The later makes take the flow steps as done (-o).
CI_FLOW_STEPS := flow-bank flow-top
CI_FLOW_BUILT := $(addprefix -o ci-,$(CI_FLOW_STEPS))
CI_BESIDE := function-top function-bank bench-lanes4 bench-eco1-selftest bench-eco2-selftest sram-model
CI_LAYOUT_STEPS := early-bank early-top layout-bank layout-top
CI_CHECK_STEPS := $(filter-out $(CI_FLOW_STEPS) $(CI_BESIDE) $(CI_LAYOUT_STEPS),$(CI_STEPS))

ci:
	@mkdir -p $(CI_DIR)
	-@$(MAKE) --no-print-directory release-source
	@$(MAKE) --no-print-directory $(addprefix ci-,$(CI_BESIDE)) > $(CI_DIR)/beside.out 2>&1 & \
	  beside=$$!; \
	  $(MAKE) --no-print-directory ci-flow-top; \
	  $(MAKE) --no-print-directory $(CI_FLOW_BUILT) $(addprefix ci-,$(CI_LAYOUT_STEPS)); \
	  $(MAKE) --no-print-directory $(CI_FLOW_BUILT) $(addprefix ci-,$(CI_CHECK_STEPS)); \
	  wait $$beside; \
	  cat $(CI_DIR)/beside.out
	@cat $(foreach step,$(CI_RESULTS),$(CI_DIR)/$(step).result)
	@passed=$$(cat $(foreach step,$(CI_RESULTS),$(CI_DIR)/$(step).result) | grep -c '^PASS' || true); \
	failed=$$(cat $(foreach step,$(CI_RESULTS),$(CI_DIR)/$(step).result) | grep -c '^FAIL' || true); \
	echo "$$passed passed, $$failed failed"; \
	test "$$failed" -eq 0

# FUNCTION
# The bench, its design description, coverage and mutants of both levels of the release, on the patched RTL and
# testbench.
ci-function-top:
	$(call ci_step,function-top,$(MAKE) --no-print-directory release-source && \
		$(SIGNOFF_RUN) signoff/pce_top_release.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/signoff/function_top)

ci-function-bank:
	$(call ci_step,function-bank,$(MAKE) --no-print-directory release-source && \
		$(SIGNOFF_RUN) signoff/pce_bank_release.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/signoff/function_bank)

# The bench's runs on a copy of the RTL at four lanes, with an empty cycle after every input word.
ci-bench-lanes4:
	$(call ci_step,bench-lanes4,$(MAKE) --no-print-directory sim-bench-lanes4)

# The bench must fail each wrong copy of ECO 1's and ECO 2's RTL.
ci-bench-eco1-selftest:
	$(call ci_step,bench-eco1-selftest,$(MAKE) --no-print-directory eco1-bench-selftest)

ci-bench-eco2-selftest:
	$(call ci_step,bench-eco2-selftest,$(MAKE) --no-print-directory eco2-bench-selftest)

ci-sram-model:
	$(call ci_step,sram-model,$(MAKE) --no-print-directory sim-sram-model)

# FLOW
# Both levels at full size to their views, and each level as placed for the early sign-off runs.
ci-flow-bank:
	$(call ci_step,flow-bank,$(MAKE) --no-print-directory -j 1 abstract-bank-release placed-def-bank-release)

ci-flow-top: ci-flow-bank
	$(call ci_step,flow-top,$(MAKE) --no-print-directory -j 1 release placed-def-top-release)

# EARLY SIGN-OFF
# Each level's constraints and taps on the layout as placed.
ci-early-bank: ci-flow-bank
	$(call ci_step,early-bank,$(SIGNOFF_RUN) signoff/pce_bank_release.toml --early $(RELEASE_BANK_PLACED_DEF) \
		--out $(CI_DIR)/signoff/early_bank)

ci-early-top: ci-flow-top
	$(call ci_step,early-top,$(SIGNOFF_RUN) signoff/pce_top_release.toml --early $(RELEASE_TOP_PLACED_DEF) \
		--out $(CI_DIR)/signoff/early_top)

# LAYOUT AND SLACK
# Illegal macros, unconnected supplies, unrouted nets, router violations and negative slack on both levels, each
# failing unless signoff/pending lists it, and the top's ports, pins, pin order and outline against the top after
# ECO 2.
CI_LAYOUT_CHECKS := placement,macros,grid,routing,slack
# A comma written into an argument of $(call) would split it, so the list with [frozen] is a variable of its own.
CI_LAYOUT_FROZEN_CHECKS := $(CI_LAYOUT_CHECKS),frozen

ci-layout-bank: ci-flow-bank
	$(call ci_step,layout-bank,$(SIGNOFF_RUN) signoff/pce_bank_release.toml --only $(CI_LAYOUT_CHECKS) \
		--out $(CI_DIR)/signoff/layout_bank)

ci-layout-top: ci-flow-top
	$(call ci_step,layout-top,$(SIGNOFF_RUN) signoff/pce_top_release.toml --only $(CI_LAYOUT_FROZEN_CHECKS) \
		--out $(CI_DIR)/signoff/layout_top)

# OWN CHECKS
# Floorplan and scan settings, threshold voltages, feed points, and the pin table with its bad input.
ci-checks: ci-flow-top
	$(call ci_step,checks,$(MAKE) --no-print-directory -k release-floorplan release-vt release-power-sources \
		release-pins release-pins-selftest)

# Both levels' spares, the top's under a pending key of its own, and their bad inputs.
ci-spares: ci-flow-top
	$(call ci_step,spares,$(MAKE) --no-print-directory check-spares-bank $(RELEASE_SPARES_SETTINGS))
	$(call ci_own_step,spares-top,spares_top,$(MAKE) --no-print-directory check-spares-top $(RELEASE_SPARES_SETTINGS))
	$(call ci_step,spares-selftest,$(MAKE) --no-print-directory -k release-spares-selftest check-spares-selftest \
		$(RELEASE_SPARES_SETTINGS))

# The last netlist of each level's flow against the RTL.
ci-equiv: ci-flow-top
	$(call ci_step,equiv,$(MAKE) --no-print-directory equiv-bank-release equiv-top-release)

# NETLIST SIMULATIONS
# Scan shift through every chain, no unknown control output after reset, each bank's latency and ECO 2's
# overflow run, on the final netlists.
ci-scan: ci-flow-top
	$(call ci_step,scan,$(MAKE) --no-print-directory release-scan)

ci-xcheck: ci-flow-top
	$(call ci_step,xcheck,$(MAKE) --no-print-directory release-xcheck)

ci-latency: ci-flow-top
	$(call ci_step,latency,$(MAKE) --no-print-directory release-latency)

ci-long: ci-flow-top
	$(call ci_step,long,$(MAKE) --no-print-directory release-long-netlist)

# FLAT TIMING AND PORT BUDGETS
# Both levels read flat, which is the design that is handed off, and the bank's budgets at all eight placements
# on the parasitics that the flat timing extracted. The self-tests must pass whatever the design's own figures
# are.
ci-flat: ci-flow-top
	$(call ci_own_step,flat,flat_timing,$(MAKE) --no-print-directory release-flat)
	$(call ci_step,flat-selftest,$(MAKE) --no-print-directory flat-selftest $(RELEASE_FLAT_SETTINGS))

ci-budgets: ci-flat
	$(call ci_step,budgets,$(MAKE) --no-print-directory check-budgets $(RELEASE_BUDGET_SETTINGS))
	$(call ci_step,budgets-selftest,$(MAKE) --no-print-directory check-budgets-selftest $(RELEASE_BUDGET_SETTINGS))

# RESET
# rst_n reaches only the reset synchronizer, on the top's synthesized netlist, and its bad input fails.
ci-reset: ci-flow-top
	$(call ci_step,reset,$(MAKE) --no-print-directory -k check-reset check-reset-selftest)

# SELF-TESTS
# The bad inputs of the floorplan, feed point, scan and simulation checks, made from the release's layouts and
# netlists.
ci-selftest: ci-flow-top
	$(call ci_step,selftest,$(MAKE) --no-print-directory -k check-selftest check-selftest-scan sim-selftest \
		$(RELEASE_CHECK_SETTINGS) $(RELEASE_SCAN_CASE_SETTINGS) $(RELEASE_SIM_SETTINGS))

# SIGN-OFF
# Release 1.5 from a clean build folder to its views, the sign-off command at the release bars on the bank and
# then on the top, which reads the bank's run in the default folder, each run's wall time and peak memory in
# SIGNOFF_TIMES, and then the project's own scripts, the pictures and the hand-off with its timing. It runs
# outside CI.
.PHONY: signoff signoff-bank-release signoff-top-release signoff-scripts release-clean

SIGNOFF_TIMES := build/signoff_times.txt

signoff:
	$(MAKE) --no-print-directory release-clean
	$(MAKE) --no-print-directory release
	@rm -f $(SIGNOFF_TIMES)
	$(MAKE) --no-print-directory signoff-top-release
	$(MAKE) --no-print-directory signoff-scripts
	@cat $(SIGNOFF_TIMES)

release-clean:
	rm -rf $(RELEASE) $(EQUIV)/pce_bank_release* $(EQUIV)/pce_top_release* $(PICTURES)/pce_*_release_route.*

# $(call signoff_timed,CONFIGURATION), a release run with its wall time and peak memory written down
signoff_timed = /usr/bin/time -a -o $(SIGNOFF_TIMES) -f '$(1): wall %e s, peak %M KB, exit %x' \
	$(SIGNOFF_RUN) signoff/$(1).toml --release

# The sign-off runs read the patched testbench as well as the layouts.
signoff-bank-release: release release-source
	$(call signoff_timed,pce_bank_release)

signoff-top-release: signoff-bank-release
	$(call signoff_timed,pce_top_release)

# The release's scripts, the pictures, the hand-off and its timing against sign-off. Each group runs to its end,
# and a failure in any fails the target.
signoff-scripts: release
	$(MAKE) --no-print-directory -k release-checks release-pictures; first=$$?; \
	$(MAKE) --no-print-directory -k handoff handoff-selftest; second=$$?; \
	$(MAKE) --no-print-directory handoff-timing; third=$$?; \
	test $$first -eq 0 -a $$second -eq 0 -a $$third -eq 0

.DEFAULT_GOAL := $(CI_DEFAULT_GOAL)
