# Where the fragment is included ahead of the main targets, it hands the choice of the default goal back to them.
CHECKS_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# INPUTS
# The routed design is taken where it exists, and the placed one until then.
BANK_DEF ?= $(firstword $(wildcard build/flow/pce_bank/final.def build/flow/pce_bank/pce_bank_place.def) \
	build/flow/pce_bank/final.def)
TOP_DEF ?= $(firstword $(wildcard build/flow/pce_top/final.def build/flow/pce_top/pce_top_place.def) \
	build/flow/pce_top/final.def)
BANK_NETLIST ?= build/synth/pce_bank/synth.v
TOP_NETLIST ?= build/synth/pce_top/synth.v
BANK_VT_INPUT ?= $(BANK_DEF)
TOP_VT_INPUT ?= $(TOP_DEF)
BANK_MACRO_LEFS ?= $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
TOP_MACRO_LEFS ?= build/views/pce_bank/pce_bank.lef

# Both flows stitch their chains after global placement. With "no", an unstitched design passes the chain item,
# but any connected scan input still has every chain judged.
BANK_SCAN_STITCHED ?= yes
TOP_SCAN_STITCHED ?= yes

# A change in metal that uses spare cells names them in its connection table. Given a table, the spares check,
# the floorplan check and the scan shift exempt only the spare flops that it leaves unused. Empty means none.
BANK_SPARES_USED ?=
TOP_SPARES_USED ?=

CHECKS_DIR := build/checks
CHECK_CELL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
CHECK_LAYOUT = openroad -exit -no_init -no_splash -threads 1

.PHONY: checks check-floorplan-bank check-floorplan-top check-vt-bank check-vt-top check-power-sources check-selftest \
	check-selftest-bank check-selftest-top check-selftest-netlists check-selftest-power-sources check-selftest-scan

checks: check-floorplan-bank check-floorplan-top check-vt-bank check-vt-top check-power-sources

# FLOORPLAN
# The session's own messages stay in the log, and only the result lines are shown.
# $(call check_floorplan,LEVEL,DEF,CONFIG,MACRO_LEFS,STITCHED,LOG,USED)
check_floorplan = (CHECK_LEVEL=$(strip $(1)) CHECK_DEF=$(strip $(2)) CHECK_CONFIG=$(strip $(3)) \
	CHECK_MACRO_LEFS="$(strip $(4))" SCAN_STITCHED=$(strip $(5)) CHECK_USED=$(strip $(7)) FLOW_HOME=$(FLOW_HOME) \
	$(CHECK_LAYOUT) scripts/check_floorplan.tcl > $(strip $(6)) 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) |^[0-9]+ passed' $(strip $(6)); exit $$status)

check-floorplan-bank:
	@mkdir -p $(CHECKS_DIR)
	@echo "Floorplan of $(BANK_DEF)$(if $(strip $(BANK_SPARES_USED)), with the spares that $(BANK_SPARES_USED) uses)"
	@$(call check_floorplan,pce_bank,$(BANK_DEF),flow/pce_bank/config.mk,$(BANK_MACRO_LEFS), \
		$(BANK_SCAN_STITCHED),$(CHECKS_DIR)/floorplan_bank.log,$(BANK_SPARES_USED))

check-floorplan-top:
	@mkdir -p $(CHECKS_DIR)
	@echo "Floorplan of $(TOP_DEF)$(if $(strip $(TOP_SPARES_USED)), with the spares that $(TOP_SPARES_USED) uses)"
	@$(call check_floorplan,pce_top,$(TOP_DEF),flow/pce_top/config.mk,$(TOP_MACRO_LEFS), \
		$(TOP_SCAN_STITCHED),$(CHECKS_DIR)/floorplan_top.log,$(TOP_SPARES_USED))

# SCAN SHIFT
# The shift script takes the table of used spares of the level that it traces from the environment.
sim-scan-bank: override export SCAN_SPARES_USED = $(BANK_SPARES_USED)
sim-scan-top: override export SCAN_SPARES_USED = $(TOP_SPARES_USED)

# THRESHOLD VOLTAGES
check-vt-bank:
	FLOW_HOME=$(FLOW_HOME) python3 scripts/check_vt.py pce_bank=$(BANK_VT_INPUT)

check-vt-top:
	FLOW_HOME=$(FLOW_HOME) python3 scripts/check_vt.py pce_top=$(TOP_VT_INPUT)

# FEED POINTS
# Sign-off feeds the top's grid at the points that the power grid script writes. The configuration includes a
# committed copy of that list, which must equal the list of the grid as built.
TOP_POWER_SOURCES ?= $(TOP_FLOW)/reports/asap7/pce_top/base/power_sources.toml
# $(call compare_power_sources,BUILT,COMMITTED)
compare_power_sources = if [ ! -s $(1) ]; then echo "FAIL power_sources missing $(1)"; exit 1; fi; \
	if cmp -s $(1) $(2); then echo "PASS power_sources $(2) equals $(1)"; \
	else diff $(1) $(2) | head -c 400; echo; \
	echo "FAIL power_sources $(2) differs from $(1): copy the built list after a grid change"; exit 1; fi

check-power-sources:
	@$(call compare_power_sources,$(TOP_POWER_SOURCES),signoff/pce_top.power_sources.toml)

# SELF-TEST
# Each bad input must make its check fail with the line that names the fault. A check that passes a bad input,
# or fails it for another reason, fails the self-test.
# $(call expect_failure,CASE,EXPECTED_LINE,COMMAND)
define expect_failure
	@mkdir -p $(CHECKS_DIR)/cases
	@rm -f $(CHECKS_DIR)/cases/$(1).*
	@if ( $(3) ) > $(CHECKS_DIR)/cases/$(1).txt 2>&1; then \
	  echo "FAIL selftest_$(1) passed_a_bad_input"; exit 1; \
	elif grep -q -F -- '$(2)' $(CHECKS_DIR)/cases/$(1).txt; then \
	  echo "PASS selftest_$(1) $(2)"; \
	else \
	  echo "FAIL selftest_$(1) no_line '$(2)', see $(CHECKS_DIR)/cases/$(1).txt"; exit 1; \
	fi
endef

# A good input beside the bad ones must pass, so that each bad one fails for its own fault.
# $(call expect_pass,CASE,COMMAND)
define expect_pass
	@mkdir -p $(CHECKS_DIR)/cases
	@rm -f $(CHECKS_DIR)/cases/$(1).*
	@if ( $(2) ) > $(CHECKS_DIR)/cases/$(1).txt 2>&1; then \
	  echo "PASS selftest_$(1) passed_a_good_input"; \
	else \
	  echo "FAIL selftest_$(1) failed_a_good_input, see $(CHECKS_DIR)/cases/$(1).txt"; exit 1; \
	fi
endef

# $(call mutated_def,MUTATION,DEF,MACRO_LEFS,COPY)
mutated_def = MUTATION=$(strip $(1)) MUTATE_IN=$(strip $(2)) MUTATE_LEFS="$(CHECK_CELL_LEFS) $(strip $(3))" \
	MUTATE_OUT=$(strip $(4)) $(CHECK_LAYOUT) tests/cases/mutate_def.tcl > $(strip $(4)).log 2>&1

# $(call bypassed_def,CHAIN,DEF,MACRO_LEFS,COPY)
bypassed_def = BYPASS_CHAIN=$(strip $(1)) MUTATE_IN=$(strip $(2)) MUTATE_LEFS="$(CHECK_CELL_LEFS) $(strip $(3))" \
	MUTATE_OUT=$(strip $(4)) $(CHECK_LAYOUT) tests/cases/bypass_flop.tcl > $(strip $(4)).log 2>&1

check-selftest: check-selftest-bank check-selftest-top check-selftest-netlists check-selftest-power-sources

check-selftest-bank:
	$(call expect_failure,bank_missing_def,FAIL input_file missing, \
		$(call check_floorplan,pce_bank,$(CHECKS_DIR)/cases/no_such.def,flow/pce_bank/config.mk, \
		$(BANK_MACRO_LEFS),no,$(CHECKS_DIR)/cases/bank_missing_def.log))
	$(call expect_failure,bank_layers,FAIL settings_max_routing_layer M8 <=M6, \
		$(call check_floorplan,pce_bank,$(BANK_DEF),tests/cases/bank_config_m8.mk,$(BANK_MACRO_LEFS), \
		no,$(CHECKS_DIR)/cases/bank_layers.log))
	$(call expect_failure,bank_sram_turned,FAIL sram_orientation 11/12:g_triple[0].u_triple.g_sram[1], \
		$(call mutated_def,sram_turned,$(BANK_DEF),$(BANK_MACRO_LEFS),$(CHECKS_DIR)/cases/bank_sram_turned.def) \
		&& $(call check_floorplan,pce_bank,$(CHECKS_DIR)/cases/bank_sram_turned.def,flow/pce_bank/config.mk, \
		$(BANK_MACRO_LEFS),no,$(CHECKS_DIR)/cases/bank_sram_turned.log))
	$(call expect_failure,bank_si_cut,FAIL scan_chains chains=3, \
		$(call mutated_def,si_cut,$(BANK_DEF),$(BANK_MACRO_LEFS),$(CHECKS_DIR)/cases/bank_si_cut.def) \
		&& $(call check_floorplan,pce_bank,$(CHECKS_DIR)/cases/bank_si_cut.def,flow/pce_bank/config.mk, \
		$(BANK_MACRO_LEFS),yes,$(CHECKS_DIR)/cases/bank_si_cut.log))
	$(call expect_failure,bank_bypassed,FAIL scan_chains chains=4$(comma)unchained_flops=1 ==4$(comma)all_flops_chained, \
		$(call bypassed_def,0,$(BANK_DEF),$(BANK_MACRO_LEFS),$(CHECKS_DIR)/cases/bank_bypassed.def) \
		&& $(call check_floorplan,pce_bank,$(CHECKS_DIR)/cases/bank_bypassed.def,flow/pce_bank/config.mk, \
		$(BANK_MACRO_LEFS),yes,$(CHECKS_DIR)/cases/bank_bypassed.log))
	$(call expect_failure,bank_pin_south,FAIL pins_north_m5 236/237:est_valid, \
		$(call mutated_def,pin_south,$(BANK_DEF),$(BANK_MACRO_LEFS),$(CHECKS_DIR)/cases/bank_pin_south.def) \
		&& $(call check_floorplan,pce_bank,$(CHECKS_DIR)/cases/bank_pin_south.def,flow/pce_bank/config.mk, \
		$(BANK_MACRO_LEFS),no,$(CHECKS_DIR)/cases/bank_pin_south.log))

check-selftest-top:
	$(call expect_failure,top_bank_turned,FAIL bank_orientation 7/8:g_bank[5]:R0, \
		$(call mutated_def,bank_turned,$(TOP_DEF),$(TOP_MACRO_LEFS),$(CHECKS_DIR)/cases/top_bank_turned.def) \
		&& $(call check_floorplan,pce_top,$(CHECKS_DIR)/cases/top_bank_turned.def,flow/pce_top/config.mk, \
		$(TOP_MACRO_LEFS),no,$(CHECKS_DIR)/cases/top_bank_turned.log))
	$(call expect_failure,top_pin_west,FAIL pins_east 202/203:est_valid, \
		$(call mutated_def,pin_west,$(TOP_DEF),$(TOP_MACRO_LEFS),$(CHECKS_DIR)/cases/top_pin_west.def) \
		&& $(call check_floorplan,pce_top,$(CHECKS_DIR)/cases/top_pin_west.def,flow/pce_top/config.mk, \
		$(TOP_MACRO_LEFS),no,$(CHECKS_DIR)/cases/top_pin_west.log))

# The second netlist holds SLVT fill, decap and tap cells, which must not count: it passes only if they are
# left out.
check-selftest-netlists:
	$(call expect_failure,vt_heavy,FAIL slvt_pct_slvt_heavy 37.50(3/8) <=32, \
		FLOW_HOME=$(FLOW_HOME) python3 scripts/check_vt.py slvt_heavy=tests/cases/slvt_heavy.v)
	FLOW_HOME=$(FLOW_HOME) python3 scripts/check_vt.py slvt_fill=tests/cases/slvt_fill.v
	$(call expect_failure,vt_no_platform,FLOW_HOME is not set, \
		env -u FLOW_HOME python3 scripts/check_vt.py slvt_fill=tests/cases/slvt_fill.v)

# A grid whose bumps moved by half a column pitch.
check-selftest-power-sources:
	$(call expect_failure,power_sources_moved,FAIL power_sources, \
		python3 tests/cases/move_feed_points.py $(TOP_POWER_SOURCES) --dx 27 \
		-o $(CHECKS_DIR)/cases/power_sources_moved.toml && \
		$(call compare_power_sources,$(CHECKS_DIR)/cases/power_sources_moved.toml,signoff/pce_top.power_sources.toml))

# SCAN SELF-TEST
# The bank after spares with cluster c00 wired and listed, its spare flop joined to a chain through a spare
# inverter, must pass the floorplan check and the scan shift. Both must fail when the table lists a spare flop
# that is off its chain, and the shift must fail when the spare flop joins without its inverter, since the chain
# then inverts. The floorplan check looks through inverters, so it has no polarity case. The top after spares with
# one inverter added in front of a scan input is the other inverted chain.
check-selftest-scan: THREADS = 1

# The layouts and netlists that the cases are made from.
SCAN_CASE_BANK_DATABASE ?= $(SPARES_BANK_DATABASE)
SCAN_CASE_BANK_DEF ?= $(SPARES_BANK)/final.def
SCAN_CASE_BANK_NETLIST ?= $(SPARES_BANK)/final.v
SCAN_CASE_TOP_NETLIST ?= $(SPARES_TOP)/final.v

# $(call used_layout,MUTATION,COPY)
used_layout = MUTATION=$(strip $(1)) MUTATE_IN=$(SCAN_CASE_BANK_DATABASE) MUTATE_OUT=$(strip $(2)) \
	$(call layout_script,tests/cases/use_spares.tcl,$(strip $(2)).layout.log)

# $(call scan_case,TARGET,CASE,SETTINGS)
scan_case = mkdir -p $(CHECKS_DIR)/cases/$(2) && $(SIM_MAKE) $(1) SIM_DIR=$(CHECKS_DIR)/cases/$(2) SIM_CELLS=$(SIM_CELLS) $(3)

check-selftest-scan:
	$(call expect_pass,used_layout, \
		$(call used_layout,used,$(CHECKS_DIR)/cases/used_layout) \
		&& $(call used_layout,no_inverter,$(CHECKS_DIR)/cases/used_layout_no_inverter))
	$(call expect_pass,floorplan_used_spares, \
		$(call check_floorplan,pce_bank,$(CHECKS_DIR)/cases/used_layout.def,flow/pce_bank/config.mk, \
		$(BANK_MACRO_LEFS),yes,$(CHECKS_DIR)/cases/floorplan_used_spares.log,$(CHECKS_DIR)/cases/used_layout.tsv))
	$(call expect_failure,floorplan_used_flop_off_chain,FAIL scan_chains chains=4$(comma)unchained_flops=1, \
		$(call check_floorplan,pce_bank,$(SCAN_CASE_BANK_DEF),flow/pce_bank/config.mk,$(BANK_MACRO_LEFS), \
		yes,$(CHECKS_DIR)/cases/floorplan_used_flop_off_chain.log,$(CHECKS_DIR)/cases/used_layout.tsv))
	$(call expect_pass,scan_used_spares, \
		$(call scan_case,sim-scan-bank,scan_used_spares,SIM_BANK_NETLIST=$(CHECKS_DIR)/cases/used_layout.v \
		BANK_SPARES_USED=$(CHECKS_DIR)/cases/used_layout.tsv))
	$(call expect_failure,scan_used_flop_off_chain,FAIL scan_flops 3082/3083_level_flops_chained, \
		$(call scan_case,sim-scan-bank,scan_used_flop_off_chain,SIM_BANK_NETLIST=$(SCAN_CASE_BANK_NETLIST) \
		BANK_SPARES_USED=$(CHECKS_DIR)/cases/used_layout.tsv))
	$(call expect_failure,scan_no_inverter,FAIL scan_polarity scan_chain_0_inverted$(comma)3/4_chains_not_inverted, \
		$(call scan_case,sim-scan-bank,scan_no_inverter, \
		SIM_BANK_NETLIST=$(CHECKS_DIR)/cases/used_layout_no_inverter.v \
		BANK_SPARES_USED=$(CHECKS_DIR)/cases/used_layout_no_inverter.tsv))
	$(call expect_failure,scan_chain_inverted,FAIL scan_polarity scan_chain_5_inverted$(comma)31/32_chains_not_inverted, \
		python3 tests/cases/invert_chain.py $(SCAN_CASE_TOP_NETLIST) $(SCAN_CASE_BANK_NETLIST) --top pce_top --chain 5 \
		-o $(CHECKS_DIR)/cases/scan_chain_inverted.v \
		&& $(call scan_case,sim-scan-top,scan_chain_inverted,SIM_TOP_NETLIST=$(CHECKS_DIR)/cases/scan_chain_inverted.v \
		SIM_BANK_NETLIST=$(SCAN_CASE_BANK_NETLIST) TOP_SPARES_USED=))

.DEFAULT_GOAL := $(CHECKS_DEFAULT_GOAL)
