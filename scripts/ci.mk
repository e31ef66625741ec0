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

CI_STEPS := function-eco2 bench-eco1-selftest bench-eco2-selftest function-spares-bank flow-bank flow-top \
	flow-spares-bank flow-eco1 flow-spares-top flow-eco2 flow-grade layout-bank-1500 layout-top-1500 floorplan-bank \
	floorplan-spares checks-eco2 vt-bank vt-spares spares-check power-sources selftest equiv-bank equiv-spares-bank \
	equiv-eco2 scan-bank scan-spares scan-eco2 xcheck-eco2 latency-eco2 long-eco2 sim-selftest flat budgets \
	sram-model checks-grade equiv-grade scan-grade xcheck-grade latency-grade flat-grade budgets-grade
CI_RESULTS := $(CI_STEPS) spares-selftest scan-eco2-selftest flat-selftest budgets-selftest spares-selftest-grade \
	spares-top-grade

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
# The function steps and the bench's self-tests read only the sources and their patched copies, which are made
# first, so they run beside the flow, each make on one job, and so does the flow of the 1,500 MHz grade, whose
# bank reads only the patched sources. Once every level is built, the grade's two sign-off runs on the layouts
# run one after the other, and the project's own checks then run one after the other, since several of them share
# stages. The later makes take the flow steps as done (-o). The sign-off runs on the layouts of release 1.0 to 1.3
# run in the release run, since five of them side by side ran out of memory and one at a time took 20 minutes.
CI_FLOW_STEPS := flow-bank flow-top-and-spares-bank flow-top flow-spares-bank flow-eco1 flow-spares-top flow-eco2 \
	flow-grade
CI_FLOW_BUILT := $(addprefix -o ci-,$(CI_FLOW_STEPS))
CI_BESIDE_FLOW := function-eco2 bench-eco1-selftest bench-eco2-selftest function-spares-bank
CI_LAYOUT_STEPS := layout-bank-1500 layout-top-1500
CI_CHECK_STEPS := $(filter-out $(CI_FLOW_STEPS) $(CI_BESIDE_FLOW) $(CI_LAYOUT_STEPS),$(CI_STEPS))

ci:
	@mkdir -p $(CI_DIR)
	-@$(MAKE) --no-print-directory eco1-source eco2-source grade-source
	@$(MAKE) --no-print-directory $(addprefix ci-,$(CI_BESIDE_FLOW)) > $(CI_DIR)/beside_flow.out 2>&1 & \
	  beside=$$!; \
	  $(MAKE) --no-print-directory ci-flow-grade > $(CI_DIR)/grade_flow.out 2>&1 & \
	  grade=$$!; \
	  $(MAKE) --no-print-directory ci-flow-eco2; \
	  wait $$beside; wait $$grade; \
	  cat $(CI_DIR)/beside_flow.out $(CI_DIR)/grade_flow.out
	@$(MAKE) --no-print-directory $(CI_FLOW_BUILT) $(addprefix ci-,$(CI_LAYOUT_STEPS))
	@$(MAKE) --no-print-directory $(CI_FLOW_BUILT) $(addprefix ci-,$(CI_CHECK_STEPS))
	@cat $(foreach step,$(CI_RESULTS),$(CI_DIR)/$(step).result)
	@passed=$$(cat $(foreach step,$(CI_RESULTS),$(CI_DIR)/$(step).result) | grep -c '^PASS' || true); \
	failed=$$(cat $(foreach step,$(CI_RESULTS),$(CI_DIR)/$(step).result) | grep -c '^FAIL' || true); \
	echo "$$passed passed, $$failed failed"; \
	test "$$failed" -eq 0

# FUNCTION
# The bench, its design description, coverage and the mutants of the bank after spares and of the top after ECO 2.
# The top's patched testbench runs on the patched RTL.
ci-function-eco2:
	$(call ci_step,function-eco2,$(MAKE) --no-print-directory eco2-source && \
		$(SIGNOFF_RUN) signoff/pce_top_eco2.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/signoff/function_eco2)

ci-function-spares-bank:
	$(call ci_step,function-spares-bank,$(SIGNOFF_RUN) signoff/pce_bank_spares.toml --only $(CI_FUNCTION_CHECKS) \
		--out $(CI_DIR)/signoff/function_spares_bank)

# FLOW
# Both levels at full size, as far as the flow goes, then ECO 1 and the spare cells of both levels.
ci-flow-bank:
	$(call ci_step,flow-bank,$(MAKE) --no-print-directory $(CI_BANK_TARGETS))

# The bank's spare stage and views run beside the top's flow, each make on one job and its own pinned threads.
# The spare stage's make takes the routed bank and its views as they are, so that only the top's make looks at
# the stamps of the bank's stages.
SPARES_BANK_START = -o $(BANK_RESULTS)/6_final.odb -o $(BANK_FLOW)/final.def -o $(BANK_VIEWS)/pce_bank.lef

.PHONY: ci-flow-top-and-spares-bank
ci-flow-top-and-spares-bank: ci-flow-bank
	@$(MAKE) --no-print-directory -j 2 ci-flow-top ci-flow-spares-bank

ci-flow-top: ci-flow-bank
	$(call ci_step,flow-top,$(MAKE) --no-print-directory -j 1 $(CI_TOP_TARGETS))

ci-flow-spares-bank: ci-flow-bank
	$(call ci_step,flow-spares-bank,$(MAKE) --no-print-directory -j 1 spares-bank abstract-spares-bank \
		$(SPARES_BANK_START))

ci-flow-eco1: ci-flow-top-and-spares-bank
	$(call ci_step,flow-eco1,$(MAKE) --no-print-directory eco1)

ci-flow-spares-top: ci-flow-eco1
	$(call ci_step,flow-spares-top,$(MAKE) --no-print-directory spares-top)

ci-flow-eco2: ci-flow-spares-top
	$(call ci_step,flow-eco2,$(MAKE) --no-print-directory eco2 eco2-timing)

# THE 1,500 MHz GRADE
# Both levels to their views. The grade's bank reads only ECO 2's patched sources, which are made first.
ci-flow-grade:
	$(call ci_step,flow-grade,$(MAKE) --no-print-directory -j 1 grade)

# LAYOUT AND SLACK
# Illegal macros, unconnected supplies, unrouted nets, router violations and negative slack on both levels of the
# grade, each failing unless signoff/pending lists it, and the top's frozen ports, pins and outline.
CI_LAYOUT_CHECKS := placement,macros,grid,routing,slack
# A comma written into an argument of $(call) would split it, so the list with [frozen] is a variable of its own.
CI_LAYOUT_FROZEN_CHECKS := $(CI_LAYOUT_CHECKS),frozen

ci-layout-bank-1500: ci-flow-grade
	$(call ci_step,layout-bank-1500,$(SIGNOFF_RUN) signoff/pce_bank_1500.toml --only $(CI_LAYOUT_CHECKS) \
		--out $(CI_DIR)/signoff/layout_bank_1500)

ci-layout-top-1500: ci-flow-grade ci-flow-eco2
	$(call ci_step,layout-top-1500,$(SIGNOFF_RUN) signoff/pce_top_1500.toml --only $(CI_LAYOUT_FROZEN_CHECKS) \
		--out $(CI_DIR)/signoff/layout_top_1500)

# The grade's own checks: floorplan, threshold voltages, feed points, the pin table with its bad input, spares with
# their bad inputs, equivalence, scan shift, unknown outputs after reset, latency, flat timing and the bank's port
# budgets.
ci-checks-grade: ci-flow-grade
	$(call ci_step,checks-grade,$(MAKE) --no-print-directory -k grade-floorplan grade-vt grade-power-sources \
		grade-pins grade-pins-selftest \
		check-spares-bank SPARES_BANK_DATABASE=$(GRADE_BANK_DATABASE) SPARES_CHECKS=$(GRADE_CHECKS))
	$(call ci_own_step,spares-top-grade,grade_spares_top,$(MAKE) --no-print-directory check-spares-top \
		SPARES_TOP_DATABASE=$(GRADE_TOP_DATABASE) SPARES_CHECKS=$(GRADE_CHECKS))
	$(call ci_step,spares-selftest-grade,$(MAKE) --no-print-directory grade-spares-selftest)

ci-equiv-grade: ci-flow-grade
	$(call ci_step,equiv-grade,$(MAKE) --no-print-directory equiv-bank-1500 equiv-top-1500)

ci-scan-grade: ci-flow-grade
	$(call ci_step,scan-grade,$(MAKE) --no-print-directory grade-scan)

ci-xcheck-grade: ci-flow-grade
	$(call ci_step,xcheck-grade,$(MAKE) --no-print-directory grade-xcheck)

ci-latency-grade: ci-flow-grade
	$(call ci_step,latency-grade,$(MAKE) --no-print-directory grade-latency)

ci-flat-grade: ci-flow-grade
	$(call ci_own_step,flat-grade,grade_flat_timing,$(MAKE) --no-print-directory grade-flat)

ci-budgets-grade: ci-flow-grade
	$(call ci_step,budgets-grade,$(MAKE) --no-print-directory grade-budgets)

# OWN CHECKS
# The bank of release 1.0, both levels after spares and the top after ECO 2. The checks of release 1.0's top and
# of ECO 1 run in the release run.
ci-floorplan-bank: ci-flow-bank
	$(call ci_step,floorplan-bank,$(MAKE) --no-print-directory check-floorplan-bank)

ci-floorplan-spares: ci-flow-spares-top
	$(call ci_step,floorplan-spares,$(MAKE) --no-print-directory spares-floorplan)

# The top after ECO 2: floorplan and scan chains, threshold voltages, its spares with the ones it uses, and the
# clock wiring, which it must leave as it was.
ci-checks-eco2: ci-flow-eco2
	$(call ci_step,checks-eco2,$(MAKE) --no-print-directory -k eco2-floorplan eco2-vt eco2-spares eco2-clock-wires)

ci-vt-bank: ci-flow-bank
	$(call ci_step,vt-bank,$(MAKE) --no-print-directory check-vt-bank)

ci-vt-spares: ci-flow-spares-top
	$(call ci_step,vt-spares,$(MAKE) --no-print-directory spares-vt)

ci-spares-check: ci-flow-spares-top
	$(call ci_step,spares-check,$(MAKE) --no-print-directory check-spares)
	$(call ci_step,spares-selftest,$(MAKE) --no-print-directory check-spares-selftest)

ci-power-sources: ci-flow-top-and-spares-bank
	$(call ci_step,power-sources,$(MAKE) --no-print-directory check-power-sources)

ci-selftest: ci-flow-spares-top
	$(call ci_step,selftest,$(MAKE) --no-print-directory check-selftest check-selftest-scan)

# EQUIVALENCE
# The last netlist of each level's flow against the RTL.
ci-equiv-bank: ci-flow-bank
	$(call ci_step,equiv-bank,$(MAKE) --no-print-directory equiv-bank)

ci-equiv-spares-bank: ci-flow-spares-top
	$(call ci_step,equiv-spares-bank,$(MAKE) --no-print-directory equiv-spares-bank)

ci-equiv-eco2: ci-flow-eco2
	$(call ci_step,equiv-eco2,$(MAKE) --no-print-directory equiv-eco2)

# NETLIST SIMULATIONS
# Scan shift through every chain, no unknown control output after reset, and each bank's latency on the final
# netlists.
ci-sram-model:
	$(call ci_step,sram-model,$(MAKE) --no-print-directory sim-sram-model)

ci-scan-bank: ci-flow-bank
	$(call ci_step,scan-bank,$(MAKE) --no-print-directory sim-scan-bank)

ci-scan-spares: ci-flow-spares-top
	$(call ci_step,scan-spares,$(MAKE) --no-print-directory spares-scan)

# The top after ECO 2 is shifted through, and the stage's layout without the flag flop's inverter must fail.
ci-scan-eco2: ci-flow-eco2
	$(call ci_step,scan-eco2,$(MAKE) --no-print-directory eco2-scan)
	$(call ci_step,scan-eco2-selftest,$(MAKE) --no-print-directory eco2-scan-selftest)

ci-xcheck-eco2: ci-flow-eco2
	$(call ci_step,xcheck-eco2,$(MAKE) --no-print-directory eco2-xcheck)

ci-latency-eco2: ci-flow-eco2
	$(call ci_step,latency-eco2,$(MAKE) --no-print-directory eco2-latency)

ci-long-eco2: ci-flow-eco2
	$(call ci_step,long-eco2,$(MAKE) --no-print-directory eco2-long-netlist)

ci-bench-eco1-selftest:
	$(call ci_step,bench-eco1-selftest,$(MAKE) --no-print-directory eco1-bench-selftest)

ci-bench-eco2-selftest:
	$(call ci_step,bench-eco2-selftest,$(MAKE) --no-print-directory eco2-bench-selftest)

ci-sim-selftest: ci-flow-top-and-spares-bank
	$(call ci_step,sim-selftest,$(MAKE) --no-print-directory sim-selftest)

# FLAT TIMING
# The bank after spares and the top after ECO 2 read flat, which is the design that is handed off. The self-test
# must pass whatever the design's own figures are.
ci-flat: ci-flow-eco2
	$(call ci_own_step,flat,flat_timing,$(MAKE) --no-print-directory eco2-flat)
	$(call ci_step,flat-selftest,$(MAKE) --no-print-directory flat-selftest $(ECO2_FLAT_SETTINGS))

# PORT BUDGETS
# The bank's budgets at all eight placements, on the parasitics that the flat timing extracted. The self-test must
# pass whatever the design's own figures are.
ci-budgets: ci-flat
	$(call ci_step,budgets,$(MAKE) --no-print-directory eco2-budgets)
	$(call ci_step,budgets-selftest,$(MAKE) --no-print-directory check-budgets-selftest $(ECO2_FLAT_SETTINGS) \
		BUDGET_DIR=$(ECO2)/budgets)

# SIGN-OFF
# Every level from its sources to GDS: release 1.0's bank and top, ECO 1 on that top, the spare cells of both
# levels, ECO 2 on the top after spares, and both levels of the 1,500 MHz grade. Release 1.0's and ECO 1's
# netlists and DEF files must equal those of run R22, both levels after spares those of run R24, and the top after
# ECO 2 that of run R25. The sign-off command then runs at the release bars on all eight configurations, each top
# finding its bank's run in the default folder: release 1.0 to 1.3 one after the other, and the grade's two beside
# them. Each run's wall time and peak memory go to SIGNOFF_TIMES. The project's own scripts then run on every
# level. The flat timing, the budgets and the hand-off take the bank after spares and the top after ECO 2, and the
# grade's levels, which are handed off. It runs outside CI.
.PHONY: signoff signoff-bank signoff-top signoff-eco1 signoff-spares-bank signoff-spares-top signoff-eco2 \
	signoff-bank-1500 signoff-top-1500 signoff-runs signoff-scripts release-builds

SIGNOFF_TIMES := build/signoff_times.txt

signoff: release-builds grade
	@rm -f $(SIGNOFF_TIMES)
	$(MAKE) --no-print-directory -j 2 signoff-eco2 signoff-top-1500
	$(MAKE) --no-print-directory signoff-scripts
	@cat $(SIGNOFF_TIMES)

# $(call signoff_timed,CONFIGURATION), a release run with its wall time and peak memory written down
signoff_timed = /usr/bin/time -a -o $(SIGNOFF_TIMES) -f '$(1): wall %e s, peak %M KB, exit %x' \
	$(SIGNOFF_RUN) signoff/$(1).toml --release

R22_SHA256 := \
	build/synth/pce_bank/synth.v=b625ca6fb361a83e3d32372b26cd3a077ce1415aca7d63bda340faddc846839e \
	build/flow/pce_bank/final.def=a4905868e5409bebaa1e9698d00dc246445f002998d737c74cebfd45d02ba33c \
	build/flow/pce_bank/final.v=af4dbc913a1c7c489cbc531ce826250e95aa7945611c358745d7b5fe3d8c3107 \
	build/synth/pce_top/synth.v=646bcc4299b3e1ce6af5a36fe4c79a01d81e2acf4cfe487c164d38f1893c71f9 \
	build/flow/pce_top/final.def=b23a5a96e58dd054e08d2bb04878e82d073628057dad5f623bc24be7898d1e96 \
	build/flow/pce_top/final.v=0fac2278a660ff5073b490acedf7f1d00b30bed44cf6dc1e2870404f36ec46ba \
	build/eco1/synth/synth.v=e6c1364fbd5f3c2c1587e0164a7512e6de9ef3a9499ec44bb90495a07297772c \
	build/eco1/final.def=e06e009b8416f8a2c9f070c752e56f8ce6b7d046d7a14b44ad67729b4bbeb16a \
	build/eco1/final.v=40d33504bd67874992300b62c8c51002310ce837cc32b4aa7c502e8e69f2b8fe

R24_SHA256 := \
	build/spares/pce_bank/final.def=74442d8195c0189c5d8310a79702778043997d94635ac8bc6d83277ee4be1533 \
	build/spares/pce_bank/final.v=e6e8efcf746a7fb1adb19e616773333572e8e80251b6149acc2afb55d781a289 \
	build/spares/pce_bank/views/pce_bank.lef=fe456f4b7d9cbe080ccad664ba7be769c0154d60c2ef9cd076c741cfda4c6c3e \
	build/spares/pce_top/final.def=97b5f150a6006628e61b3093842878f5ecb73fc1cffcbc94241f37176506813b \
	build/spares/pce_top/final.v=d62e99567abb81eb0a7ba941762d7117251d87e460599d561d50775a7de33d5e

R25_SHA256 := \
	build/eco2/final.def=4f4a55778be6d784187759fdd04dbe41647b11a729221ebd548efc84c1831dea \
	build/eco2/final.v=69d6f12c55ad88f73946279b3c3be748c6f690b6ed7d741b26670b4163e40df1

# $(call release_sha256,RUN,PAIRS)
# Each pair is FILE=SHA256. A '#' would start a comment in this definition, so cut splits the pairs.
release_sha256 = for pair in $(2); do \
	  file=$$(echo $$pair | cut -d= -f1); expected=$$(echo $$pair | cut -d= -f2); \
	  actual=$$(sha256sum < $$file | cut -d' ' -f1); \
	  if [ "$$actual" = "$$expected" ]; then echo "PASS $(1)_sha256 $$file $${actual:0:8}"; \
	  else echo "FAIL $(1)_sha256 $$file $${actual:0:8} ==$${expected:0:8}"; failed=$$((failed + 1)); fi; \
	done

release-builds: final-bank final-top eco1 spares abstract-spares-bank eco2
	@failed=0; $(call release_sha256,r22,$(R22_SHA256)); $(call release_sha256,r24,$(R24_SHA256)); \
	$(call release_sha256,r25,$(R25_SHA256)); test $$failed -eq 0

signoff-bank: final-bank abstract-bank
	$(call signoff_timed,pce_bank)

signoff-top: signoff-bank final-top
	$(call signoff_timed,pce_top)

signoff-eco1: signoff-top eco1 eco1-source
	$(call signoff_timed,pce_top_eco1)

signoff-spares-bank: signoff-eco1 spares-bank abstract-spares-bank
	$(call signoff_timed,pce_bank_spares)

signoff-spares-top: signoff-spares-bank spares-top
	$(call signoff_timed,pce_top_spares)

signoff-eco2: signoff-spares-top eco2 eco2-source
	$(call signoff_timed,pce_top_eco2)

# The grade's two levels, beside release 1.0 to 1.3.
signoff-bank-1500: grade
	$(call signoff_timed,pce_bank_1500)

signoff-top-1500: signoff-bank-1500 grade
	$(call signoff_timed,pce_top_1500)

# The scripts of release 1.0's top and of ECO 1, then those of the levels after spares, then those of the top
# after ECO 2 with the hand-off, then those of the grade with its hand-off. Each group runs to its end, and a failure
# in any fails the target.
signoff-scripts: final-top eco1 spares eco2 placed-def-bank placed-def-top
	$(MAKE) --no-print-directory -k checks check-selftest sim sim-selftest eco1-checks eco1-bench-selftest \
		flat-selftest check-budgets-selftest $(ECO1_FLAT_SETTINGS) BUDGET_DIR=$(ECO1)/budgets; first=$$?; \
	$(MAKE) --no-print-directory -k spares-checks check-spares-selftest check-selftest-scan spares-pictures; \
		second=$$?; \
	$(MAKE) --no-print-directory -k eco2-checks eco2-timing eco2-bench eco2-bench-selftest eco2-scan-selftest \
		eco2-picture handoff handoff-timing handoff-selftest; third=$$?; \
	$(MAKE) --no-print-directory -k grade-checks grade-pictures handoff-grade; fourth=$$?; \
	$(MAKE) --no-print-directory handoff-timing HANDOFF_RELEASE=1.4 || fourth=1; \
	test $$first -eq 0 -a $$second -eq 0 -a $$third -eq 0 -a $$fourth -eq 0

.DEFAULT_GOAL := $(CI_DEFAULT_GOAL)
