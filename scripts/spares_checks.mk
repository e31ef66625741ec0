# CHECKS OF THE SPARE CELLS
# The check reads each level's database after spares, since dont_touch is not written to the DEF. Logs and the
# cluster tables for the integration notes go to SPARES_CHECKS. The targets build nothing, so a missing
# database fails the check.
SPARES_CHECKS ?= $(SPARES_OUT)/checks
SPARES_CHECK_THREADS := 1

.PHONY: check-spares check-spares-bank check-spares-top check-spares-selftest
check-spares check-spares-bank check-spares-top check-spares-selftest: THREADS = $(SPARES_CHECK_THREADS)

check-spares: check-spares-bank check-spares-top

# A run that stops before its closing line has not finished, so it fails with a line of its own. USED is the
# connection table of a change that uses spares, and without it every spare must be unused.
# $(call check_spares,LEVEL,DATABASE,TABLE,LOG,USED)
check_spares = (CHECK_LEVEL=$(strip $(1)) CHECK_DATABASE=$(strip $(2)) CHECK_TABLE=$(strip $(3)) \
	CHECK_USED=$(strip $(5)) $(call layout_script,scripts/check_spares.tcl,$(strip $(4))); status=$$?; \
	grep -E '^(PASS|FAIL|INFO) |^[0-9]+ passed' $(strip $(4)); \
	if ! grep -q -E '^[0-9]+ passed, [0-9]+ failed$$' $(strip $(4)); then \
	  echo "FAIL check_spares no_closing_line $(strip $(4))"; status=1; \
	fi; exit $$status)

check-spares-bank:
	@mkdir -p $(SPARES_CHECKS)
	@echo "Spares of $(SPARES_BANK_DATABASE)$(if $(strip $(BANK_SPARES_USED)), used as $(BANK_SPARES_USED) lists)"
	@$(call check_spares,pce_bank,$(SPARES_BANK_DATABASE),$(SPARES_CHECKS)/pce_bank_clusters.rst, \
		$(SPARES_CHECKS)/spares_bank.log,$(BANK_SPARES_USED))

check-spares-top:
	@mkdir -p $(SPARES_CHECKS)
	@echo "Spares of $(SPARES_TOP_DATABASE)$(if $(strip $(TOP_SPARES_USED)), used as $(TOP_SPARES_USED) lists)"
	@$(call check_spares,pce_top,$(SPARES_TOP_DATABASE),$(SPARES_CHECKS)/pce_top_clusters.rst, \
		$(SPARES_CHECKS)/spares_top.log,$(TOP_SPARES_USED))

# SELF-TEST
# Each bad layout is the bank after spares with one fault, and the check must fail it with the line that names
# the fault. The cases go to SPARES_CHECKS/cases through the folder of expect_failure. The bank with used spares
# must pass with its table, and fail without it, with a listed input left on its tie, with a used spare left out
# of the table, and with a table that names a missing spare, another net or a line that can't be read.
check-spares-selftest: CHECKS_DIR = $(SPARES_CHECKS)

# $(call mutated_spares,MUTATION,DATABASE,COPY)
mutated_spares = MUTATION=$(strip $(1)) MUTATE_IN=$(strip $(2)) MUTATE_OUT=$(strip $(3)) \
	$(call layout_script,tests/cases/mutate_spares.tcl,$(strip $(3)).log)

# Cluster c00 of the bank after spares is wired as a change in metal would wire it, and the table that lists it
# is written beside the layout (COPY.odb, .def, .v and .tsv).
# $(call used_spares,MUTATION,COPY)
used_spares = MUTATION=$(strip $(1)) MUTATE_IN=$(SPARES_BANK_DATABASE) MUTATE_OUT=$(strip $(2)) \
	$(call layout_script,tests/cases/use_spares.tcl,$(strip $(2)).layout.log)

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
	$(call expect_pass,spares_used, \
		$(call used_spares,used,$(SPARES_CHECKS)/cases/spares_used) \
		&& $(call check_spares,pce_bank,$(SPARES_CHECKS)/cases/spares_used.odb,, \
		$(SPARES_CHECKS)/cases/spares_used.log,$(SPARES_CHECKS)/cases/spares_used.tsv))
	$(call expect_failure,spares_used_unlisted_table,FAIL spare_inputs spare_c00_inv2_0/A:driven_by_spare_c00_nand2_0, \
		$(call check_spares,pce_bank,$(SPARES_CHECKS)/cases/spares_used.odb,, \
		$(SPARES_CHECKS)/cases/spares_used_unlisted_table.log))
	$(call expect_failure,spares_used_input_tied,FAIL used_inputs spare_c00_nand2_0/B:listed_but_tied_high, \
		$(call used_spares,input_tied,$(SPARES_CHECKS)/cases/spares_used_input_tied) \
		&& $(call check_spares,pce_bank,$(SPARES_CHECKS)/cases/spares_used_input_tied.odb,, \
		$(SPARES_CHECKS)/cases/spares_used_input_tied.log,$(SPARES_CHECKS)/cases/spares_used_input_tied.tsv))
	$(call expect_failure,spares_used_unlisted,FAIL unlisted_spares spare_c00_inv2_0:A=driven_by_spare_c00_nand2_0, \
		grep -v '^spare_c00_inv2_0' $(SPARES_CHECKS)/cases/spares_used.tsv \
		> $(SPARES_CHECKS)/cases/spares_used_unlisted.tsv \
		&& $(call check_spares,pce_bank,$(SPARES_CHECKS)/cases/spares_used.odb,, \
		$(SPARES_CHECKS)/cases/spares_used_unlisted.log,$(SPARES_CHECKS)/cases/spares_used_unlisted.tsv))
	$(call expect_failure,spares_used_missing,FAIL used_spares spare_c32_nand2_0:missing, \
		{ cat $(SPARES_CHECKS)/cases/spares_used.tsv; printf 'spare_c32_nand2_0\tA\tselftest_nand\n'; } \
		> $(SPARES_CHECKS)/cases/spares_used_missing.tsv \
		&& $(call check_spares,pce_bank,$(SPARES_CHECKS)/cases/spares_used.odb,, \
		$(SPARES_CHECKS)/cases/spares_used_missing.log,$(SPARES_CHECKS)/cases/spares_used_missing.tsv))
	$(call expect_failure,spares_used_other_net,FAIL used_connections spare_c00_inv2_0/Y:selftest_and!=selftest_other, \
		sed 's/^\(spare_c00_inv2_0\tY\t\).*/\1selftest_other/' $(SPARES_CHECKS)/cases/spares_used.tsv \
		> $(SPARES_CHECKS)/cases/spares_used_other_net.tsv \
		&& $(call check_spares,pce_bank,$(SPARES_CHECKS)/cases/spares_used.odb,, \
		$(SPARES_CHECKS)/cases/spares_used_other_net.log,$(SPARES_CHECKS)/cases/spares_used_other_net.tsv))
	$(call expect_failure,spares_used_bad_line,FAIL input_used line_2:spare_c00_inv2_0_A, \
		printf '# instance\tpin\tnet\nspare_c00_inv2_0\tA\n' > $(SPARES_CHECKS)/cases/spares_used_bad_line.tsv \
		&& $(call check_spares,pce_bank,$(SPARES_CHECKS)/cases/spares_used.odb,, \
		$(SPARES_CHECKS)/cases/spares_used_bad_line.log,$(SPARES_CHECKS)/cases/spares_used_bad_line.tsv))

# ECO 1's layout routed one clock leaf again, so the comparison of clock wires must fail it without the leaf in
# its list of changed nets.
.PHONY: check-clock-wires-selftest
check-clock-wires-selftest: CHECKS_DIR = $(SPARES_CHECKS)
check-clock-wires-selftest:
	$(call expect_failure,clock_wires_moved,FAIL clock_wires 1 clock nets without new pins have new wiring, \
		: > $(SPARES_CHECKS)/cases/no_changed_nets.txt && \
		python3 scripts/clock_wires.py $(TOP_FLOW)/final.def $(ECO1_DEF) \
		--changed $(SPARES_CHECKS)/cases/no_changed_nets.txt)

# CLUSTER TABLES
# The integration notes include the tables that the check writes from the bank after spares and from the top
# after ECO 2, with the spares that ECO 2 left unused.
.PHONY: spares-tables
spares-tables: check-spares-bank eco2-spares
	cp $(SPARES_CHECKS)/pce_bank_clusters.rst doc/spares_pce_bank.rst
	cp $(ECO2_CHECK_DIR)/pce_top_clusters.rst doc/spares_pce_top.rst
