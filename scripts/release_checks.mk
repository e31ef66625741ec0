# CHECKS OF RELEASE 1.5
# The project's own scripts on both levels of the release, with results under the release's folder. The targets
# build nothing that a check reads, so a missing input fails the check. The simulations take the release's patched
# RTL and testbench.
RELEASE_CHECKS := $(RELEASE)/checks
RELEASE_SIM := $(RELEASE)/sim
RELEASE_FLAT := $(RELEASE)/flat
RELEASE_BANK_DATABASE = $(RELEASE_BANK_RESULTS)/6_final.odb
RELEASE_TOP_DATABASE = $(RELEASE_TOP_ECO_RESULTS)/6_final.odb
RELEASE_MAKE = $(MAKE) --no-print-directory
RELEASE_SIM_SETTINGS = SIM_TOP_NETLIST=$(RELEASE_TOP_FLOW)/final.v SIM_BANK_NETLIST=$(RELEASE_BANK_FLOW)/final.v \
	SIM_DIR=$(RELEASE_SIM)
RELEASE_FLAT_SETTINGS = FLAT_DIR=$(RELEASE_FLAT) FLAT_TOP_NETLIST=$(RELEASE_TOP_FLOW)/final.v \
	FLAT_TOP_DEF=$(RELEASE_TOP_FLOW)/final.def FLAT_BANK_NETLIST=$(RELEASE_BANK_FLOW)/final.v \
	FLAT_BANK_DEF=$(RELEASE_BANK_FLOW)/final.def FLAT_BANK_LEF=$(RELEASE_BANK_VIEWS)/pce_bank.lef
RELEASE_BUDGET_SETTINGS = $(RELEASE_FLAT_SETTINGS) BUDGET_PORTS=signoff/pce_bank_release.toml \
	BUDGET_DIR=$(RELEASE)/budgets
RELEASE_POWER_SOURCES = $(RELEASE_TOP_FLOW)/reports/asap7/pce_top_release/base/power_sources.toml

# The checks' own bad inputs are made from the release's layouts and netlists.
RELEASE_CHECK_SETTINGS = BANK_DEF=$(RELEASE_BANK_FLOW)/final.def TOP_DEF=$(RELEASE_TOP_FLOW)/final.def \
	TOP_MACRO_LEFS=$(RELEASE_BANK_VIEWS)/pce_bank.lef TOP_POWER_SOURCES=$(RELEASE_POWER_SOURCES) \
	CHECKS_DIR=$(RELEASE_CHECKS)
RELEASE_SPARES_SETTINGS = SPARES_BANK_DATABASE=$(RELEASE_BANK_DATABASE) SPARES_TOP_DATABASE=$(RELEASE_TOP_DATABASE) \
	SPARES_CHECKS=$(RELEASE_CHECKS)
RELEASE_SCAN_CASE_SETTINGS = SCAN_CASE_BANK_DATABASE=$(RELEASE_BANK_DATABASE) \
	SCAN_CASE_BANK_DEF=$(RELEASE_BANK_FLOW)/final.def SCAN_CASE_BANK_NETLIST=$(RELEASE_BANK_FLOW)/final.v \
	SCAN_CASE_TOP_NETLIST=$(RELEASE_TOP_FLOW)/final.v

.PHONY: release-checks release-floorplan release-vt release-power-sources release-scan release-xcheck \
	release-latency release-flat release-budgets release-spares release-spares-selftest release-long-netlist \
	equiv-bank-release equiv-top-release release-pins release-pins-selftest release-selftest

release-checks: release-floorplan release-vt release-power-sources release-scan release-xcheck release-latency \
	release-flat release-budgets release-spares release-spares-selftest equiv-bank-release equiv-top-release \
	release-long-netlist release-pins release-pins-selftest check-reset check-reset-selftest release-selftest

release-floorplan:
	$(RELEASE_MAKE) check-floorplan-bank BANK_DEF=$(RELEASE_BANK_FLOW)/final.def CHECKS_DIR=$(RELEASE_CHECKS)
	$(RELEASE_MAKE) check-floorplan-top TOP_DEF=$(RELEASE_TOP_FLOW)/final.def \
		TOP_MACRO_LEFS=$(RELEASE_BANK_VIEWS)/pce_bank.lef CHECKS_DIR=$(RELEASE_CHECKS)

release-vt:
	$(RELEASE_MAKE) check-vt-bank BANK_VT_INPUT=$(RELEASE_BANK_FLOW)/final.def
	$(RELEASE_MAKE) check-vt-top TOP_VT_INPUT=$(RELEASE_TOP_FLOW)/final.def

# The release's top feeds its grid at the same points as release 1.3's, from the same committed list.
release-power-sources:
	$(RELEASE_MAKE) check-power-sources TOP_POWER_SOURCES=$(RELEASE_POWER_SOURCES)

release-scan:
	$(RELEASE_MAKE) sim-scan-bank $(RELEASE_SIM_SETTINGS)
	$(RELEASE_MAKE) sim-scan-top $(RELEASE_SIM_SETTINGS)

release-xcheck: $(ECO2_SOURCE)/rtl.applied
	$(RELEASE_MAKE) sim-xcheck $(RELEASE_SIM_SETTINGS) SIM_RTL="$(RELEASE_RTL)"

release-latency: $(ECO2_SOURCE)/tb.applied
	$(RELEASE_MAKE) sim-latency-netlist $(RELEASE_SIM_SETTINGS) SIM_BENCH="$(RELEASE_BENCH)"

# The long netlist simulation is ECO 2's overflow run, on the release's netlists.
release-long-netlist: $(ECO2_SOURCE)/tb.applied
	$(RELEASE_MAKE) eco2-long-netlist ECO2_SIM=$(RELEASE_SIM) ECO2_LONG_TOP=$(RELEASE_TOP_FLOW)/final.v \
		ECO2_LONG_BANK=$(RELEASE_BANK_FLOW)/final.v ECO2_LONG_BENCH="$(RELEASE_BENCH)"

release-flat:
	$(RELEASE_MAKE) flat-timing $(RELEASE_FLAT_SETTINGS)

# The budgets read the parasitics that the flat timing extracts, and are judged whatever the flat timing's own
# verdict is.
release-budgets:
	$(RELEASE_MAKE) flat-spef $(RELEASE_FLAT_SETTINGS)
	$(RELEASE_MAKE) check-budgets $(RELEASE_BUDGET_SETTINGS)

release-spares:
	$(RELEASE_MAKE) check-spares-bank $(RELEASE_SPARES_SETTINGS)
	$(RELEASE_MAKE) check-spares-top $(RELEASE_SPARES_SETTINGS)

# The integration notes include each level's cluster table as the spares check writes it.
.PHONY: release-spares-tables
release-spares-tables: release-spares
	cp $(RELEASE_CHECKS)/pce_bank_clusters.rst doc/spares_pce_bank.rst
	cp $(RELEASE_CHECKS)/pce_top_clusters.rst doc/spares_pce_top.rst

# PINS
# The top places its signal pins from the committed table (flow/pce_top_release/pins.txt), which holds those of
# the top after ECO 2. release-pins fails when the routed top's pins differ from the table, and its bad input, a
# table with one pin moved by one track, must fail.
RELEASE_PIN_TABLE := flow/pce_top_release/pins.txt

release-pins:
	python3 scripts/pin_table.py check $(RELEASE_TOP_FLOW)/final.def $(RELEASE_PIN_TABLE)

release-pins-selftest: CHECKS_DIR = $(RELEASE_CHECKS)
release-pins-selftest:
	@mkdir -p $(RELEASE_CHECKS)/cases
	sed 's/^clk M4 0.0420 164.9880 /clk M4 0.0420 165.0360 /' $(RELEASE_PIN_TABLE) \
		> $(RELEASE_CHECKS)/cases/pins_moved.txt
	$(call expect_failure,release_pin_moved,FAIL pin_table 818_pins 2_differ, \
		python3 scripts/pin_table.py check $(RELEASE_TOP_FLOW)/final.def $(RELEASE_CHECKS)/cases/pins_moved.txt)

# SPARES
# Each level's database with one spare kept from nothing, and with one spare flop taken off its clock, must fail.
release-spares-selftest: CHECKS_DIR = $(RELEASE_CHECKS)
release-spares-selftest: THREADS = 1
# $(call release_spares_case,LEVEL,DATABASE,MUTATION)
release_spares_case = $(call mutated_spares,$(3),$(2),$(RELEASE_CHECKS)/cases/$(1)_$(3).odb) \
	&& $(call check_spares,$(1),$(RELEASE_CHECKS)/cases/$(1)_$(3).odb,,$(RELEASE_CHECKS)/cases/$(1)_$(3).log)

release-spares-selftest:
	$(call expect_failure,release_bank_not_kept,FAIL spare_dont_touch, \
		$(call release_spares_case,pce_bank,$(RELEASE_BANK_DATABASE),not_kept))
	$(call expect_failure,release_top_not_kept,FAIL spare_dont_touch, \
		$(call release_spares_case,pce_top,$(RELEASE_TOP_DATABASE),not_kept))
	$(call expect_failure,release_bank_flop_unclocked,FAIL spare_flops_clocked spare_c00_sdfh_0:no_clock_net, \
		$(call release_spares_case,pce_bank,$(RELEASE_BANK_DATABASE),flop_unclocked))
	$(call expect_failure,release_top_flop_unclocked,FAIL spare_flops_clocked spare_c00_sdfh_0:no_clock_net, \
		$(call release_spares_case,pce_top,$(RELEASE_TOP_DATABASE),flop_unclocked))

# SELF-TESTS OF THE CHECKS
# The bad inputs of the floorplan, feed point, spares, scan shift, simulation, flat timing and budget checks, each
# made from the release's layouts and netlists. Every group runs to its end.
release-selftest:
	$(RELEASE_MAKE) -k check-selftest check-selftest-scan check-spares-selftest sim-selftest sim-sram-model \
		flat-selftest check-budgets-selftest $(RELEASE_CHECK_SETTINGS) $(RELEASE_SPARES_SETTINGS) \
		$(RELEASE_SCAN_CASE_SETTINGS) $(RELEASE_SIM_SETTINGS) $(RELEASE_BUDGET_SETTINGS)

# EQUIVALENCE
# Each routed netlist of the release against the release's RTL, with the stages of its synthesis as hints.
equiv-bank-release: $(EQUIV)/pce_bank_release/passed
equiv-top-release: $(EQUIV)/pce_top_release/passed

$(eval $(call stamp,$(EQUIV)/pce_bank_release.sha256,$(RELEASE_RTL) $(RELEASE_BANK_SYNTH)/synth.v \
	$(RELEASE_BANK_SYNTH)/inputs.sha256 $(RELEASE_BANK_FLOW)/final.def $(RELEASE_BANK_FLOW)/final.v $(EQUIV_TOOLS), \
	$(TOOL_VERSIONS) threads $(EQUIV_THREADS)))
$(EQUIV)/pce_bank_release/passed: $(EQUIV)/pce_bank_release.sha256
	$(call equivalence,pce_bank,$(RELEASE_RTL),$(RELEASE_BANK_FLOW)/final.v,$(RELEASE_BANK_SYNTH)/stages, \
	  $(EQUIV)/pce_bank_release,)
	touch $@

$(eval $(call stamp,$(EQUIV)/pce_top_release.sha256,$(RELEASE_RTL) $(RELEASE_TOP_SYNTH)/synth.v \
	$(RELEASE_TOP_SYNTH)/inputs.sha256 $(RELEASE_TOP_FLOW)/final.def $(RELEASE_TOP_FLOW)/final.v $(EQUIV_TOOLS), \
	$(TOOL_VERSIONS) threads $(EQUIV_THREADS)))
$(EQUIV)/pce_top_release/passed: $(EQUIV)/pce_top_release.sha256
	$(call equivalence,pce_top,$(RELEASE_RTL),$(RELEASE_TOP_FLOW)/final.v,$(RELEASE_TOP_SYNTH)/stages, \
	  $(EQUIV)/pce_top_release,pce_bank)
	touch $@

# PICTURES
# The routed levels of the release, the bank at its own scale and the top at 0.5 um a pixel, kept in runs/ at
# most 700 pixels wide.
.PHONY: release-pictures
release-pictures: $(PICTURES)/pce_bank_release_route.png $(PICTURES)/pce_top_release_route.png
	for picture in pce_bank_release_route pce_top_release_route; do \
	  convert $(PICTURES)/$$picture.png -resize '700x>' runs/$$picture.png || exit 1; \
	done

$(eval $(call stamp,$(PICTURES)/pce_bank_release_route.sha256,$(RELEASE_BANK_FLOW)/final.def flow/picture.tcl \
	tools/tools.mk,$(TOOL_VERSIONS)))
$(PICTURES)/pce_bank_release_route.png: $(PICTURES)/pce_bank_release_route.sha256
	mkdir -p $(PICTURES)
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(RELEASE_BANK_FLOW)/final.def PICTURE_PNG=$@ \
	  $(call picture,flow/picture.tcl,$(PICTURES)/pce_bank_release_route.log)

$(eval $(call stamp,$(PICTURES)/pce_top_release_route.sha256,$(RELEASE_TOP_FLOW)/final.def \
	$(RELEASE_BANK_VIEWS)/pce_bank.lef flow/picture.tcl tools/tools.mk,$(TOOL_VERSIONS)))
$(PICTURES)/pce_top_release_route.png: $(PICTURES)/pce_top_release_route.sha256
	mkdir -p $(PICTURES)
	PICTURE_LEFS="$(PICTURE_LEFS) $(RELEASE_BANK_VIEWS)/pce_bank.lef" PICTURE_DEF=$(RELEASE_TOP_FLOW)/final.def \
	  PICTURE_PNG=$@ PICTURE_RESOLUTION=0.5 $(call picture,flow/picture.tcl,$(PICTURES)/pce_top_release_route.log)
