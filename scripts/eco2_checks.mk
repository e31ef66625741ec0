# BENCH OF ECO 2
# Every run that the design file lists, on the patched RTL, in the order listed. A run passes on exit 0 with BENCH
# PASS as its last verdict, and its time is printed, so the long run's time on RTL can be recorded.
ECO2_DESIGN := designs/pce_top_eco2.json
ECO2_BENCH_DIR := $(ECO2)/bench
ECO2_CHECK_MAKE = $(MAKE) --no-print-directory

# $(call eco2_verdict,LOG,STATUS)
eco2_verdict = verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(1) | tail -n 1); \
	[ $(2) -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $(1)

# $(call eco2_time,START), the seconds since START (date +%s%N) to a tenth
eco2_time = tenths=$$(( ($$(date +%s%N) - $(1)) / 100000000 )); echo "$$(( tenths / 10 )).$$(( tenths % 10 )) s"

.PHONY: eco2-bench eco2-bench-selftest eco2-long-netlist

eco2-bench: $(ECO2_SOURCE)/rtl.applied $(ECO2_SOURCE)/tb.applied
	@mkdir -p $(ECO2_BENCH_DIR)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
		$(ECO2_DESIGN) > $(ECO2_BENCH_DIR)/runs.txt
	@passed=0; failed=0; \
	while read -r args <&3; do \
	  name=$$(echo "$$args" | sed -e 's/^+test=//' -e 's/ +/_/g' -e 's/[,=]/_/g'); \
	  log=$(ECO2_BENCH_DIR)/$$name.log; \
	  start=$$(date +%s%N); \
	  $(call simulate,pce_tb,$(SIM_RTL_MODELS) $(ECO2_RTL) $(ECO2_BENCH) $$args,$$log); \
	  status=$$?; \
	  if $(call eco2_verdict,$$log,$$status); then \
	    echo "PASS bench_$$name $$($(call eco2_time,$$start))"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL bench_$$name $${verdict:-no_verdict}, see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done 3< $(ECO2_BENCH_DIR)/runs.txt; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0

# BENCH AGAINST WRONG COPIES OF ECO 2
# Each wrong copy of the patched RTL in tests/cases must fail the overflow run: the flag set by the 65,535th drop,
# cleared by a write to DROPPED, cleared by a frame clear, left set by a W1C write, and missing from the read.
ECO2_WRONG := $(ECO2)/wrong
eco2-bench-selftest: SIM_CASES = $(ECO2_WRONG)/cases

# $(call eco2_wrong_run,CASE,RUN)
eco2_wrong_run = rm -rf $(ECO2_WRONG)/$(1) && mkdir -p $(ECO2_WRONG)/$(1) && \
	cp -r $(ECO2_SOURCE)/rtl $(ECO2_WRONG)/$(1)/ && \
	patch --forward --no-backup-if-mismatch --reject-file=- -s -p1 -d $(ECO2_WRONG)/$(1) \
	  < tests/cases/eco2_overflow_$(1).patch && \
	$(call simulate,pce_tb,$(SIM_RTL_MODELS) $(patsubst $(ECO2_SOURCE)/%,$(ECO2_WRONG)/$(1)/%,$(ECO2_RTL)) \
	  $(ECO2_BENCH) +test=$(2),$(ECO2_WRONG)/$(1)/$(2).log); \
	status=$$?; cat $(ECO2_WRONG)/$(1)/$(2).log; exit $$status

eco2-bench-selftest: $(ECO2_SOURCE)/rtl.applied $(ECO2_SOURCE)/tb.applied
	$(call sim_expect_failure,eco2_early,BENCH FAIL,$(call eco2_wrong_run,early,overflow))
	$(call sim_expect_failure,eco2_dropped_write,BENCH FAIL,$(call eco2_wrong_run,dropped_write,overflow))
	$(call sim_expect_failure,eco2_frame_clear,BENCH FAIL,$(call eco2_wrong_run,frame_clear,overflow))
	$(call sim_expect_failure,eco2_w1c_ignored,BENCH FAIL,$(call eco2_wrong_run,w1c_ignored,overflow))
	$(call sim_expect_failure,eco2_unreadable,BENCH FAIL,$(call eco2_wrong_run,unreadable,overflow))

# LONG RUN ON THE NETLIST
# The overflow run on the routed top after ECO 2 with the bank after spares, timed. The cell models are made in
# the run's own folder. Another netlist, bench or run can be given, so the target can be tried on an earlier top.
ECO2_SIM ?= $(ECO2)/sim
ECO2_LONG_TOP ?= $(ECO2)/final.v
ECO2_LONG_BANK ?= $(SPARES_BANK)/final.v
ECO2_LONG_BENCH ?= $(ECO2_BENCH)
ECO2_LONG_RUN ?= overflow

eco2-long-netlist: $(ECO2_SOURCE)/tb.applied
	@$(call sim_require,$(ECO2_LONG_TOP) $(ECO2_LONG_BANK) $(ECO2_LONG_BENCH))
	@$(ECO2_CHECK_MAKE) -s $(ECO2_SIM)/cells.v SIM_DIR=$(ECO2_SIM)
	@mkdir -p $(ECO2_SIM)/long
	@log=$(ECO2_SIM)/long/$(ECO2_LONG_RUN).log; \
	start=$$(date +%s%N); \
	$(call simulate,pce_tb,$(patsubst $(SIM_CELLS),$(ECO2_SIM)/cells.v,$(SIM_NETLIST_MODELS)) $(ECO2_LONG_BANK) \
	  $(ECO2_LONG_TOP) $(ECO2_LONG_BENCH) +test=$(ECO2_LONG_RUN),$$log); \
	status=$$?; \
	grep -E '^(test|checked|model: DROPPED) ' $$log; \
	elapsed=$$($(call eco2_time,$$start)); \
	if $(call eco2_verdict,$$log,$$status); then \
	  echo "PASS netlist_$(ECO2_LONG_RUN) $$elapsed on $(ECO2_LONG_TOP)"; \
	else \
	  echo "FAIL netlist_$(ECO2_LONG_RUN) $${verdict:-no_verdict} after $$elapsed, see $$log"; exit 1; \
	fi
