# Where the fragment is included ahead of the main targets, it hands the choice of the default goal back to them.
SIM_DEFAULT_GOAL := $(.DEFAULT_GOAL)
SIM_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

SIM_DIR := build/sim
SIM_THREADS := 2
SIM_RTL := rtl/pce_pkg.sv $(filter-out rtl/pce_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_RTL_MODELS := models/fakeram_256x64.v models/ICGx1_ASAP7_75t_R.v
SIM_CELLS := $(SIM_DIR)/cells.v
SIM_NETLIST_MODELS := $(SIM_CELLS) models/fakeram_256x64.v

# INPUTS
# The final netlists of both levels. The simulations never start a flow, and a missing netlist fails them.
SIM_BANK_NETLIST ?= $(firstword $(wildcard build/flow/pce_bank/final.v \
	build/flow/pce_bank/results/asap7/pce_bank/base/6_final.v) build/flow/pce_bank/final.v)
SIM_TOP_NETLIST ?= $(firstword $(wildcard build/flow/pce_top/final.v \
	build/flow/pce_top/results/asap7/pce_top/base/6_final.v) build/flow/pce_top/final.v)
SIM_BANK_SOURCES = $(SIM_NETLIST_MODELS) $(SIM_BANK_NETLIST)
SIM_TOP_SOURCES = $(SIM_BANK_SOURCES) $(SIM_TOP_NETLIST)

.PHONY: sim sim-sram-model sim-scan-bank sim-scan-top sim-xcheck sim-xcheck-rtl sim-xcheck-netlist sim-latency-netlist \
	sim-selftest sim-bench sim-lanes4-source sim-bench-lanes4

sim: sim-scan-bank sim-scan-top sim-xcheck sim-latency-netlist sim-sram-model

# CELL MODELS
# The standard cells are modelled from the kit's Liberty, which covers every threshold voltage. Function does
# not change with the corner, so the typical files serve.
SIM_LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SIM_LIBERTY := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE, \
	$(firstword $(wildcard $(SIM_LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib.gz))) \
	$(SIM_LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)

$(SIM_CELLS): scripts/cell_models.py scripts/netlist_cells.py $(SIM_LIBERTY)
	@mkdir -p $(@D)
	python3 scripts/cell_models.py --liberty $(SIM_LIBERTY) -o $@ > $(SIM_DIR)/cells.log

# $(call sim_require,FILES)
sim_require = for file in $(1); do \
	  if [ ! -s "$$file" ]; then echo "FAIL input_file missing $$file"; echo "0 passed, 1 failed"; exit 1; fi; \
	done

# $(call sim_elapsed,NAME,START)
sim_elapsed = echo "$(1): $$(( $$(date +%s) - $(2) )) s"

# SRAM MODEL
# The direct test of the macro's model passes only on its closing line, since it reports each error with a
# plain line. The kit's own model, which ORs writes into the old word, is its bad input.
SRAM_MODEL ?= models/fakeram_256x64.v

sim-sram-model:
	@mkdir -p $(SIM_DIR)/sram_model
	@$(call sim_require,$(SRAM_MODEL)); \
	$(call simulate,sram_model_tb,$(SRAM_MODEL) tests/sram_model_tb.sv,$(SIM_DIR)/sram_model/run.log); \
	if grep -q 'BENCH FAIL' $(SIM_DIR)/sram_model/run.log || \
	  [ "$$(grep 'BENCH' $(SIM_DIR)/sram_model/run.log | tail -n 1)" != "BENCH PASS" ]; then \
	  grep 'BENCH' $(SIM_DIR)/sram_model/run.log | head -n 5; \
	  echo "FAIL sram_model $(SRAM_MODEL)"; echo "0 passed, 1 failed"; exit 1; \
	fi; \
	echo "PASS sram_model $(SRAM_MODEL)"; echo "1 passed, 0 failed"

# SCAN SHIFT
# The chains are traced in the netlist first, which gives the shift length. The shift run then shows each
# chain's length and polarity, which must match the trace, and every scan flop but the spares must sit on a chain.
# $(call scan_run,DIR,TOP,BENCH,NETLISTS,CHAINS,BLOCK_CHAINS,SRAMS)
define scan_run
	@mkdir -p $(1)
	@rm -f $(1)/shift.log $(1)/result.txt
	@start=$$(date +%s); \
	$(call sim_require,$(4)); \
	trace="--netlist $(4) --top $(2) --chains $(5) --block-chains $(6)"; \
	cycles=$$(python3 scripts/scan_chains.py $$trace) || cycles=2048; \
	sources="$(SIM_NETLIST_MODELS) $(4) tests/scan_shift.sv tests/scan_sram_watch.sv tests/$(3).sv"; \
	$(call simulate,$(3),$$sources +shift_cycles=$$cycles,$(1)/shift.log); \
	python3 scripts/scan_chains.py $$trace --srams $(7) --log $(1)/shift.log > $(1)/result.txt; status=$$?; \
	cat $(1)/result.txt; $(call sim_elapsed,$(notdir $(1)),$$start); exit $$status
endef

sim-scan-bank: $(SIM_CELLS)
	$(call scan_run,$(SIM_DIR)/scan_bank,pce_bank,scan_bank_tb,$(SIM_BANK_NETLIST),4,0,12)

sim-scan-top: $(SIM_CELLS)
	$(call scan_run,$(SIM_DIR)/scan_top,pce_top,scan_top_tb,$(SIM_TOP_NETLIST) $(SIM_BANK_NETLIST),32,4,96)

# UNKNOWN CONTROL OUTPUTS
# Each run starts with every register and memory word unknown and prints a line per output. A run that ends
# without its summary line fails too. The runs go on past a failure, and the summary of each target judges them.
# $(call xcheck_run,NAME,BENCH,SOURCES,DIR)
define xcheck_run
	@mkdir -p $(4)
	@start=$$(date +%s); \
	$(call simulate,$(2),$(3) tests/$(2).sv,$(4)/$(1).log); \
	sed -n -E 's/^(PASS|FAIL) xcheck_/\1 xcheck_$(1)_/p' $(4)/$(1).log; \
	grep -q -E '^[0-9]+ passed, [0-9]+ failed' $(4)/$(1).log || echo "FAIL xcheck_$(1) no_result, see $(4)/$(1).log"; \
	$(call sim_elapsed,xcheck_$(1),$$start)
endef

# $(call xcheck_summary,DIR,NAMES)
define xcheck_summary
	passed=0; failed=0; \
	for name in $(2); do \
	  log=$(1)/$$name.log; \
	  if [ -f $$log ] && grep -q -E '^[0-9]+ passed, [0-9]+ failed' $$log; then \
	    passed=$$((passed + $$(grep -c '^PASS xcheck_' $$log))); \
	    failed=$$((failed + $$(grep -c '^FAIL xcheck_' $$log))); \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
endef

SIM_XCHECK := $(SIM_DIR)/xcheck

sim-xcheck:
	@$(SIM_MAKE) -k sim-xcheck-rtl sim-xcheck-netlist; \
	$(call xcheck_summary,$(SIM_XCHECK),rtl_bank rtl_top netlist_bank netlist_top)

sim-xcheck-rtl:
	@rm -f $(SIM_XCHECK)/rtl_bank.log $(SIM_XCHECK)/rtl_top.log
	$(call xcheck_run,rtl_bank,xcheck_bank_tb,$(SIM_RTL_MODELS) $(SIM_RTL),$(SIM_XCHECK))
	$(call xcheck_run,rtl_top,xcheck_top_tb,$(SIM_RTL_MODELS) $(SIM_RTL),$(SIM_XCHECK))
	@$(call xcheck_summary,$(SIM_XCHECK),rtl_bank rtl_top)

sim-xcheck-netlist: $(SIM_CELLS)
	@rm -f $(SIM_XCHECK)/netlist_bank.log $(SIM_XCHECK)/netlist_top.log
	@$(call sim_require,$(SIM_BANK_NETLIST) $(SIM_TOP_NETLIST))
	$(call xcheck_run,netlist_bank,xcheck_bank_tb,$(SIM_BANK_SOURCES),$(SIM_XCHECK))
	$(call xcheck_run,netlist_top,xcheck_top_tb,$(SIM_TOP_SOURCES),$(SIM_XCHECK))
	@$(call xcheck_summary,$(SIM_XCHECK),netlist_bank netlist_top)

# LATENCY
# The top-level testbench's workload run on the final netlists, each bank's worst latency judged against the
# specification's 16 cycles.
SIM_LATENCY := $(SIM_DIR)/latency_netlist
SIM_BENCH ?= tb/pce_model.sv tb/pce_tb.sv

sim-latency-netlist: $(SIM_CELLS)
	@mkdir -p $(SIM_LATENCY)
	@rm -f $(SIM_LATENCY)/workload.log $(SIM_LATENCY)/result.txt
	@start=$$(date +%s); \
	$(call sim_require,$(SIM_BANK_NETLIST) $(SIM_TOP_NETLIST) $(SIM_BENCH)); \
	$(call simulate,pce_tb,$(SIM_TOP_SOURCES) $(SIM_BENCH) +test=workload,$(SIM_LATENCY)/workload.log); \
	status=$$?; \
	python3 scripts/bench_latency.py $(SIM_LATENCY)/workload.log --status $$status > $(SIM_LATENCY)/result.txt; \
	status=$$?; cat $(SIM_LATENCY)/result.txt; $(call sim_elapsed,latency_netlist,$$start); exit $$status

# TOP-LEVEL TESTBENCH ON RTL
# The RTL and bench of the release, after both ECO patches, unless other folders are given. A run is a test name
# with its further plusargs joined by '+', and passes on exit 0 with BENCH PASS as its last verdict, since an
# assertion in the RTL fails the simulation but lets the bench finish.
SIM_BENCH_RTL ?= $(ECO2_SOURCE)/rtl
SIM_BENCH_TB ?= $(ECO2_SOURCE)/tb
SIM_BENCH_RUNS := workload shifts,noshift rows cap llr window registers malformed reset random+seed=3 random+seed=4 \
	overflow dither scan_traffic

# At four lanes every other input cycle must be empty, which the runs that count dropped segments do not keep.
SIM_LANES4 := $(SIM_DIR)/lanes4
SIM_LANES4_RUNS := workload shifts,noshift rows cap llr malformed reset random+seed=3 random+seed=4 dither \
	scan_traffic shifts+spacing=10 rows+spacing=10 reset+spacing=10

# $(call bench_runs,DIR,RTL_DIR,RUNS,PLUSARGS)
define bench_runs
	@mkdir -p $(1)
	@$(call sim_require,$(addprefix $(2)/,$(notdir $(RTL))) $(SIM_BENCH_TB)/pce_model.sv $(SIM_BENCH_TB)/pce_tb.sv); \
	passed=0; failed=0; \
	for run in $(3); do \
	  args="+test=$$(echo $$run | sed 's/+/ +/g') $(4)"; \
	  log=$(1)/$$(echo $$run | tr '+=,' '___').log; \
	  start=$$(date +%s); \
	  $(call simulate,pce_tb,$(SIM_RTL_MODELS) $(addprefix $(2)/,$(notdir $(RTL))) $(SIM_BENCH_TB)/pce_model.sv \
	    $(SIM_BENCH_TB)/pce_tb.sv $$args,$$log); \
	  status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "PASS bench_$$run $$(( $$(date +%s) - start )) s"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL bench_$$run exit $$status, $${verdict:-no_verdict}, see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0
endef

sim-bench: $(ECO2_SOURCE)/rtl.applied $(ECO2_SOURCE)/tb.applied
	$(call bench_runs,$(SIM_DIR)/bench,$(SIM_BENCH_RTL),$(SIM_BENCH_RUNS),)

# The package copy must really hold four lanes, or the runs would pass at eight.
sim-lanes4-source: $(ECO2_SOURCE)/rtl.applied
	@rm -rf $(SIM_LANES4)/rtl && mkdir -p $(SIM_LANES4)/rtl
	@$(call sim_require,$(addprefix $(SIM_BENCH_RTL)/,$(notdir $(RTL))))
	cp $(addprefix $(SIM_BENCH_RTL)/,$(notdir $(RTL))) $(SIM_LANES4)/rtl/
	sed -i -e 's/^\( *localparam int LANES = \)8;/\14;/' $(SIM_LANES4)/rtl/pce_pkg.sv
	@grep -q '^ *localparam int LANES = 4;' $(SIM_LANES4)/rtl/pce_pkg.sv || \
	  { echo "FAIL lanes4_source no LANES = 8 in $(SIM_BENCH_RTL)/pce_pkg.sv"; echo "0 passed, 1 failed"; exit 1; }

sim-bench-lanes4: sim-lanes4-source $(ECO2_SOURCE)/tb.applied
	$(call bench_runs,$(SIM_LANES4)/bench,$(SIM_LANES4)/rtl,$(SIM_LANES4_RUNS),+lanes=4)

# SELF-TEST
# Each bad input must make its check fail with the line that names the fault. A check that passes a bad input,
# or fails it for another reason, fails the self-test.
SIM_CASES := $(SIM_DIR)/cases

# $(call sim_expect_failure,CASE,EXPECTED_LINE,COMMAND)
define sim_expect_failure
	@mkdir -p $(SIM_CASES)
	@rm -f $(SIM_CASES)/$(1).txt
	@if ( $(3) ) > $(SIM_CASES)/$(1).txt 2>&1; then \
	  echo "FAIL selftest_$(1) passed_a_bad_input"; exit 1; \
	elif grep -q -F -- '$(2)' $(SIM_CASES)/$(1).txt; then \
	  echo "PASS selftest_$(1) $(2)"; \
	else \
	  echo "FAIL selftest_$(1) no_line '$(2)', see $(SIM_CASES)/$(1).txt"; exit 1; \
	fi
endef

sim-selftest: $(SIM_CELLS)
	$(call sim_expect_failure,scan_missing_netlist,FAIL input_file missing $(SIM_CASES)/no_such.v, \
		$(SIM_MAKE) sim-scan-bank SIM_BANK_NETLIST=$(SIM_CASES)/no_such.v \
		SIM_DIR=$(SIM_CASES)/scan_missing_netlist SIM_CELLS=$(SIM_CELLS))
	$(call sim_expect_failure,scan_chain_cut,FAIL scan_chain_2 pattern_not_intact_at_scan_out, \
		python3 tests/cases/cut_chain.py $(SIM_BANK_NETLIST) --top pce_bank --chain 2 --flop 100 \
		-o $(SIM_CASES)/bank_chain_cut.v && \
		$(SIM_MAKE) sim-scan-bank SIM_BANK_NETLIST=$(SIM_CASES)/bank_chain_cut.v \
		SIM_DIR=$(SIM_CASES)/scan_chain_cut SIM_CELLS=$(SIM_CELLS))
	$(call sim_expect_failure,scan_flop_bypassed,FAIL scan_flops 3081/3082_level_flops_chained, \
		python3 tests/cases/bypass_flop.py $(SIM_BANK_NETLIST) --top pce_bank --chain 0 \
		-o $(SIM_CASES)/bank_flop_bypassed.v && \
		$(SIM_MAKE) sim-scan-bank SIM_BANK_NETLIST=$(SIM_CASES)/bank_flop_bypassed.v \
		SIM_DIR=$(SIM_CASES)/scan_flop_bypassed SIM_CELLS=$(SIM_CELLS))
	$(call sim_expect_failure,xcheck_reset_removed,FAIL xcheck_rtl_top_est_valid unknown_from_cycle_, \
		python3 tests/cases/drop_reset.py --rtl rtl --file pce_output.sv --register refill_count \
		-o $(SIM_CASES)/rtl_reset_removed && \
		$(SIM_MAKE) sim-xcheck-rtl SIM_DIR=$(SIM_CASES)/xcheck_reset_removed \
		SIM_RTL="$(patsubst rtl/%,$(SIM_CASES)/rtl_reset_removed/%,$(SIM_RTL))")
	$(call sim_expect_failure,sram_model_ors_writes,FAIL sram_model, \
		$(SIM_MAKE) sim-sram-model SRAM_MODEL=$(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v \
		SIM_DIR=$(SIM_CASES)/sram_model_ors_writes)
	$(call sim_expect_failure,latency_over_limit,FAIL latency_bank_6 17_cycles <=16, \
		python3 scripts/bench_latency.py tests/cases/latency_over_limit.txt --status 0)

.DEFAULT_GOAL := $(SIM_DEFAULT_GOAL)
