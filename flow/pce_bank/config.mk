BANK_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(BANK_DIR)/../..)

# DESIGN
export DESIGN_NAME = pce_bank
export DESIGN_NICKNAME = pce_bank
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/pce_bank_func.sdc

# LIBRARIES
# The first flavour gives the taps, ties and fillers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(BANK_DIR)/outline.tcl
export FOOTPRINT_TCL = $(BANK_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(BANK_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(BANK_DIR)/pdn.tcl

# PLACEMENT
# Cells fill under a third of the rows. At a target density of 0.60 the placer packed the lanes' multipliers so
# tightly that an M2 edge overflowed in global routing, and 0.55 spreads them enough.
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(BANK_DIR)/scan_stitch.tcl

# CLOCK TREE
# Timing is repaired in the bank's own hook, after the constraints are read again against the built tree.
export PRE_CTS_TCL = $(BANK_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(BANK_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BANK_CONSTRAINTS = $(SDC_FILE)

# Hold is repaired 10 ps past zero, for what extracted wires take off the estimates. The SRAM inputs, which need
# 50 ps of hold, get most of the hold buffers.
export HOLD_SLACK_MARGIN = 10

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
