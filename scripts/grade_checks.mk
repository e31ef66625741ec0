# CHECKS OF THE 1,500 MHz GRADE
# The project's own scripts on both levels of the grade, with results under the grade's folder. The targets build
# nothing that a check reads, so a missing input fails the check. The simulations take release 1.3's patched RTL
# and testbench, which are the grade's.
GRADE_CHECKS := $(GRADE)/checks
GRADE_SIM := $(GRADE)/sim
GRADE_FLAT := $(GRADE)/flat
GRADE_BANK_DATABASE = $(GRADE_BANK_RESULTS)/6_final.odb
GRADE_TOP_DATABASE = $(GRADE_TOP_ECO_RESULTS)/6_final.odb
GRADE_MAKE = $(MAKE) --no-print-directory
GRADE_SIM_SETTINGS = SIM_TOP_NETLIST=$(GRADE_TOP_FLOW)/final.v SIM_BANK_NETLIST=$(GRADE_BANK_FLOW)/final.v \
	SIM_DIR=$(GRADE_SIM)
GRADE_FLAT_SETTINGS = FLAT_DIR=$(GRADE_FLAT) FLAT_TOP_NETLIST=$(GRADE_TOP_FLOW)/final.v \
	FLAT_TOP_DEF=$(GRADE_TOP_FLOW)/final.def FLAT_BANK_NETLIST=$(GRADE_BANK_FLOW)/final.v \
	FLAT_BANK_DEF=$(GRADE_BANK_FLOW)/final.def FLAT_BANK_LEF=$(GRADE_BANK_VIEWS)/pce_bank.lef \
	FLAT_SDC_func=constraints/pce_top_1500_func.sdc FLAT_SDC_shift=constraints/pce_top_1500_shift.sdc
GRADE_POWER_SOURCES = $(GRADE_TOP_FLOW)/reports/asap7/pce_top_1500/base/power_sources.toml

.PHONY: grade-checks grade-floorplan grade-vt grade-power-sources grade-scan grade-xcheck grade-latency grade-flat \
	grade-budgets grade-spares grade-spares-selftest grade-long-netlist equiv-bank-1500 equiv-top-1500 \
	grade-pin-table grade-pins grade-pins-selftest

grade-checks: grade-floorplan grade-vt grade-power-sources grade-scan grade-xcheck grade-latency grade-flat \
	grade-budgets grade-spares grade-spares-selftest equiv-bank-1500 equiv-top-1500 grade-long-netlist grade-pins \
	grade-pins-selftest

grade-floorplan:
	$(GRADE_MAKE) check-floorplan-bank BANK_DEF=$(GRADE_BANK_FLOW)/final.def CHECKS_DIR=$(GRADE_CHECKS)
	$(GRADE_MAKE) check-floorplan-top TOP_DEF=$(GRADE_TOP_FLOW)/final.def \
		TOP_MACRO_LEFS=$(GRADE_BANK_VIEWS)/pce_bank.lef CHECKS_DIR=$(GRADE_CHECKS)

grade-vt:
	$(GRADE_MAKE) check-vt-bank BANK_VT_INPUT=$(GRADE_BANK_FLOW)/final.def
	$(GRADE_MAKE) check-vt-top TOP_VT_INPUT=$(GRADE_TOP_FLOW)/final.def

# The grade's top feeds its grid at the same points as release 1.3's, from the same committed list.
grade-power-sources:
	$(GRADE_MAKE) check-power-sources TOP_POWER_SOURCES=$(GRADE_POWER_SOURCES)

grade-scan:
	$(GRADE_MAKE) sim-scan-bank $(GRADE_SIM_SETTINGS)
	$(GRADE_MAKE) sim-scan-top $(GRADE_SIM_SETTINGS)

grade-xcheck: $(ECO2_SOURCE)/rtl.applied
	$(GRADE_MAKE) sim-xcheck $(GRADE_SIM_SETTINGS) SIM_RTL="$(GRADE_RTL)"

grade-latency: $(ECO2_SOURCE)/tb.applied
	$(GRADE_MAKE) sim-latency-netlist $(GRADE_SIM_SETTINGS) SIM_BENCH="$(ECO2_BENCH)"

# The long netlist simulation is ECO 2's overflow run, on the grade's netlists.
grade-long-netlist: $(ECO2_SOURCE)/tb.applied
	$(GRADE_MAKE) eco2-long-netlist ECO2_SIM=$(GRADE_SIM) ECO2_LONG_TOP=$(GRADE_TOP_FLOW)/final.v \
		ECO2_LONG_BANK=$(GRADE_BANK_FLOW)/final.v

grade-flat:
	$(GRADE_MAKE) flat-timing $(GRADE_FLAT_SETTINGS)

# The budgets read the parasitics that the flat timing extracts, and are judged whatever the flat timing's own
# verdict is.
grade-budgets:
	$(GRADE_MAKE) flat-spef $(GRADE_FLAT_SETTINGS)
	$(GRADE_MAKE) check-budgets $(GRADE_FLAT_SETTINGS) BUDGET_PORTS=signoff/pce_bank_1500.toml \
		BUDGET_DIR=$(GRADE)/budgets

grade-spares:
	$(GRADE_MAKE) check-spares-bank SPARES_BANK_DATABASE=$(GRADE_BANK_DATABASE) SPARES_CHECKS=$(GRADE_CHECKS)
	$(GRADE_MAKE) check-spares-top SPARES_TOP_DATABASE=$(GRADE_TOP_DATABASE) SPARES_CHECKS=$(GRADE_CHECKS)

# PINS
# The grade's top takes its signal pins from a table (flow/pce_top_1500/pins.txt), generated from the top after
# ECO 2 by grade-pin-table. grade-pins fails when the table differs from that top's pins, and its bad input, a
# table with one pin moved by one track, must fail.
GRADE_PIN_TABLE := flow/pce_top_1500/pins.txt

grade-pin-table:
	python3 scripts/pin_table.py write $(ECO2)/final.def $(GRADE_PIN_TABLE)

grade-pins:
	python3 scripts/pin_table.py check $(ECO2)/final.def $(GRADE_PIN_TABLE)

grade-pins-selftest: CHECKS_DIR = $(GRADE_CHECKS)
grade-pins-selftest:
	@mkdir -p $(GRADE_CHECKS)/cases
	sed 's/^clk M4 0.0420 164.9880 /clk M4 0.0420 165.0360 /' $(GRADE_PIN_TABLE) > $(GRADE_CHECKS)/cases/pins_moved.txt
	$(call expect_failure,grade_pin_moved,FAIL pin_table 818_pins 2_differ, \
		python3 scripts/pin_table.py check $(ECO2)/final.def $(GRADE_CHECKS)/cases/pins_moved.txt)

# Each level's database with one spare kept from nothing, and with one spare flop taken off its clock, must fail.
grade-spares-selftest: CHECKS_DIR = $(GRADE_CHECKS)
grade-spares-selftest: THREADS = 1
# $(call grade_spares_case,LEVEL,DATABASE,MUTATION)
grade_spares_case = $(call mutated_spares,$(3),$(2),$(GRADE_CHECKS)/cases/$(1)_$(3).odb) \
	&& $(call check_spares,$(1),$(GRADE_CHECKS)/cases/$(1)_$(3).odb,,$(GRADE_CHECKS)/cases/$(1)_$(3).log)

grade-spares-selftest:
	$(call expect_failure,grade_bank_not_kept,FAIL spare_dont_touch, \
		$(call grade_spares_case,pce_bank,$(GRADE_BANK_DATABASE),not_kept))
	$(call expect_failure,grade_top_not_kept,FAIL spare_dont_touch, \
		$(call grade_spares_case,pce_top,$(GRADE_TOP_DATABASE),not_kept))
	$(call expect_failure,grade_bank_flop_unclocked,FAIL spare_flops_clocked spare_c00_sdfh_0:no_clock_net, \
		$(call grade_spares_case,pce_bank,$(GRADE_BANK_DATABASE),flop_unclocked))
	$(call expect_failure,grade_top_flop_unclocked,FAIL spare_flops_clocked spare_c00_sdfh_0:no_clock_net, \
		$(call grade_spares_case,pce_top,$(GRADE_TOP_DATABASE),flop_unclocked))

# EQUIVALENCE
# Each routed netlist of the grade against the grade's RTL, with the stages of its synthesis as hints.
equiv-bank-1500: $(EQUIV)/pce_bank_1500/passed
equiv-top-1500: $(EQUIV)/pce_top_1500/passed

$(eval $(call stamp,$(EQUIV)/pce_bank_1500.sha256,$(GRADE_RTL) $(GRADE_BANK_SYNTH)/synth.v \
	$(GRADE_BANK_SYNTH)/inputs.sha256 $(GRADE_BANK_FLOW)/final.def $(GRADE_BANK_FLOW)/final.v $(EQUIV_TOOLS), \
	$(TOOL_VERSIONS) threads $(EQUIV_THREADS)))
$(EQUIV)/pce_bank_1500/passed: $(EQUIV)/pce_bank_1500.sha256
	$(call equivalence,pce_bank,$(GRADE_RTL),$(GRADE_BANK_FLOW)/final.v,$(GRADE_BANK_SYNTH)/stages, \
	  $(EQUIV)/pce_bank_1500,)
	touch $@

$(eval $(call stamp,$(EQUIV)/pce_top_1500.sha256,$(GRADE_RTL) $(GRADE_TOP_SYNTH)/synth.v \
	$(GRADE_TOP_SYNTH)/inputs.sha256 $(GRADE_TOP_FLOW)/final.def $(GRADE_TOP_FLOW)/final.v $(EQUIV_TOOLS), \
	$(TOOL_VERSIONS) threads $(EQUIV_THREADS)))
$(EQUIV)/pce_top_1500/passed: $(EQUIV)/pce_top_1500.sha256
	$(call equivalence,pce_top,$(GRADE_RTL),$(GRADE_TOP_FLOW)/final.v,$(GRADE_TOP_SYNTH)/stages, \
	  $(EQUIV)/pce_top_1500,pce_bank)
	touch $@

# PICTURES
# The routed levels of the grade, drawn as release 1.3's are, and kept in runs/ at most 700 pixels wide.
.PHONY: grade-pictures
grade-pictures: $(PICTURES)/pce_bank_1500_route.png $(PICTURES)/pce_top_1500_route.png
	for picture in pce_bank_1500_route pce_top_1500_route; do \
	  convert $(PICTURES)/$$picture.png -resize '700x>' runs/$$picture.png || exit 1; \
	done

$(eval $(call stamp,$(PICTURES)/pce_bank_1500_route.sha256,$(GRADE_BANK_FLOW)/final.def flow/picture.tcl \
	tools/tools.mk,$(TOOL_VERSIONS)))
$(PICTURES)/pce_bank_1500_route.png: $(PICTURES)/pce_bank_1500_route.sha256
	mkdir -p $(PICTURES)
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(GRADE_BANK_FLOW)/final.def PICTURE_PNG=$@ \
	  $(call picture,flow/picture.tcl,$(PICTURES)/pce_bank_1500_route.log)

$(eval $(call stamp,$(PICTURES)/pce_top_1500_route.sha256,$(GRADE_TOP_FLOW)/final.def \
	$(GRADE_BANK_VIEWS)/pce_bank.lef flow/picture.tcl tools/tools.mk,$(TOOL_VERSIONS)))
$(PICTURES)/pce_top_1500_route.png: $(PICTURES)/pce_top_1500_route.sha256
	mkdir -p $(PICTURES)
	PICTURE_LEFS="$(PICTURE_LEFS) $(GRADE_BANK_VIEWS)/pce_bank.lef" PICTURE_DEF=$(GRADE_TOP_FLOW)/final.def \
	  PICTURE_PNG=$@ PICTURE_RESOLUTION=0.5 $(call picture,flow/picture.tcl,$(PICTURES)/pce_top_1500_route.log)
