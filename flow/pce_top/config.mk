TOP_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(TOP_DIR)/../..)

# DESIGN
export DESIGN_NAME = pce_top
export DESIGN_NICKNAME = pce_top
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/pce_top_func.sdc
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/pce_top/synth.v

# LIBRARIES
# The SRAMs stay inside the bank's views, so this level reads no SRAM view.
export ASAP7_USE_VT = LVT RVT SLVT
export BANK_VIEWS ?= $(PROJECT_DIR)/build/views/pce_bank
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/pce_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/pce_bank_fast.lib
export ADDITIONAL_LEFS = $(BANK_VIEWS)/pce_bank.lef
export ADDITIONAL_LIBS = $(BANK_VIEWS)/pce_bank_slow.lib
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/flow/pce_bank/final.gds

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(TOP_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(TOP_DIR)/floorplan.tcl
export SCAN_SWAP_TCL = $(PROJECT_DIR)/flow/pce_bank/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_DIR)/rows.tcl

# The router's own settings, which tools/ holds.
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/tools/router_top.tcl

# PLACEMENT
export PLACE_DENSITY = 0.45
export PRE_GLOBAL_PLACE_TCL = $(TOP_DIR)/data_cells.tcl
export PRE_RESIZE_TCL = $(TOP_DIR)/data_cells.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/scan_stitch.tcl

# CLOCK TREE
# The trunk, the H-tree and the taps come from the top's own hook. Timing is repaired in the next hook, after the
# constraints are read again against the built tree.
export PRE_CTS_TCL = $(TOP_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(TOP_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_CONSTRAINTS = $(SDC_FILE)

# Global routes read the long wires of the top's ports, from the timestamp and scan pins to their registers and
# banks, slower than sign-off's extraction does: 25 to 40 ps of setup at the slow corner and 10 to 15 ps of hold
# at the fast corner went the other way once routed. Every other path has over 60 ps of setup, so setup is
# repaired only 5 ps past zero and hold 35 ps. A hold margin that the setup margin leaves no room for stops the
# repair of that end altogether.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 35

# Slew is repaired 10% inside the limit, because sign-off read two long timestamp wires in the central channel
# at 320.5 and 325 ps against 320 after the repair had passed them (run R19).
export SLEW_MARGIN = 10

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/route_constraints.tcl

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/final_report.tcl
export POST_FINAL_REPORT_TCL = $(TOP_DIR)/final_timing.tcl
