# CHECKS OF THE SPARE CELLS
# The check reads each level's database after spares, since dont_touch is not written to the DEF. Logs and the
# cluster tables for the integration notes go to SPARES_CHECKS. The targets build nothing, so a missing
# database fails the check.
SPARES_CHECKS ?= $(SPARES_OUT)/checks
SPARES_CHECK_THREADS := 1

.PHONY: check-spares check-spares-bank check-spares-top check-spares-selftest
check-spares check-spares-bank check-spares-top check-spares-selftest: THREADS = $(SPARES_CHECK_THREADS)

check-spares: check-spares-bank check-spares-top

# A run that stops before its closing line has not finished, so it fails with a line of its own.
# $(call check_spares,LEVEL,DATABASE,TABLE,LOG)
check_spares = (CHECK_LEVEL=$(strip $(1)) CHECK_DATABASE=$(strip $(2)) CHECK_TABLE=$(strip $(3)) \
	$(call layout_script,scripts/check_spares.tcl,$(strip $(4))); status=$$?; \
	grep -E '^(PASS|FAIL|INFO) |^[0-9]+ passed' $(strip $(4)); \
	if ! grep -q -E '^[0-9]+ passed, [0-9]+ failed$$' $(strip $(4)); then \
	  echo "FAIL check_spares no_closing_line $(strip $(4))"; status=1; \
	fi; exit $$status)

check-spares-bank:
	@mkdir -p $(SPARES_CHECKS)
	@echo "Spares of $(SPARES_BANK_DATABASE)"
	@$(call check_spares,pce_bank,$(SPARES_BANK_DATABASE),$(SPARES_CHECKS)/pce_bank_clusters.rst, \
		$(SPARES_CHECKS)/spares_bank.log)

check-spares-top:
	@mkdir -p $(SPARES_CHECKS)
	@echo "Spares of $(SPARES_TOP_DATABASE)"
	@$(call check_spares,pce_top,$(SPARES_TOP_DATABASE),$(SPARES_CHECKS)/pce_top_clusters.rst, \
		$(SPARES_CHECKS)/spares_top.log)

# SELF-TEST
# Each bad layout is the bank after spares with one fault, and the check must fail it with the line that names
# the fault. The cases go to SPARES_CHECKS/cases through the folder of expect_failure. The comparison of clock
# wires takes ECO 1's layout as a bad input, since ECO 1 routed one leaf again, and must fail without the leaf in
# its list of changed nets.
check-spares-selftest: CHECKS_DIR = $(SPARES_CHECKS)

# $(call mutated_spares,MUTATION,DATABASE,COPY)
mutated_spares = MUTATION=$(strip $(1)) MUTATE_IN=$(strip $(2)) MUTATE_OUT=$(strip $(3)) \
	$(call layout_script,tests/cases/mutate_spares.tcl,$(strip $(3)).log)

check-spares-selftest:
	$(call expect_failure,spares_missing_database,FAIL input_file missing, \
		$(call check_spares,pce_bank,$(SPARES_CHECKS)/cases/no_such.odb,, \
		$(SPARES_CHECKS)/cases/spares_missing_database.log))
	$(call expect_failure,spares_cluster_removed,FAIL spare_reach_um, \
		$(call mutated_spares,cluster_removed,$(SPARES_BANK_DATABASE), \
		$(SPARES_CHECKS)/cases/spares_cluster_removed.odb) \
		&& $(call check_spares,pce_bank,$(SPARES_CHECKS)/cases/spares_cluster_removed.odb,, \
		$(SPARES_CHECKS)/cases/spares_cluster_removed.log))
	$(call expect_failure,spares_input_open,FAIL spare_inputs spare_c00_aoi21_0/A1:open, \
		$(call mutated_spares,input_open,$(SPARES_BANK_DATABASE),$(SPARES_CHECKS)/cases/spares_input_open.odb) \
		&& $(call check_spares,pce_bank,$(SPARES_CHECKS)/cases/spares_input_open.odb,, \
		$(SPARES_CHECKS)/cases/spares_input_open.log))
	$(call expect_failure,spares_flop_unclocked,FAIL spare_flops_clocked spare_c00_sdfh_0:no_clock_net, \
		$(call mutated_spares,flop_unclocked,$(SPARES_BANK_DATABASE), \
		$(SPARES_CHECKS)/cases/spares_flop_unclocked.odb) \
		&& $(call check_spares,pce_bank,$(SPARES_CHECKS)/cases/spares_flop_unclocked.odb,, \
		$(SPARES_CHECKS)/cases/spares_flop_unclocked.log))
	$(call expect_failure,clock_wires_moved,FAIL clock_wires 1 clock nets without new pins have new wiring, \
		: > $(SPARES_CHECKS)/cases/no_changed_nets.txt && \
		python3 scripts/clock_wires.py $(TOP_FLOW)/final.def $(ECO1_DEF) \
		--changed $(SPARES_CHECKS)/cases/no_changed_nets.txt)

# CLUSTER TABLES
# The integration notes include the tables that the check writes from each level's layout.
.PHONY: spares-tables
spares-tables: check-spares
	cp $(SPARES_CHECKS)/pce_bank_clusters.rst doc/spares_pce_bank.rst
	cp $(SPARES_CHECKS)/pce_top_clusters.rst doc/spares_pce_top.rst
