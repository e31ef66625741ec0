# The top of release 1.5: release 1.0's top flow on the mended RTL and the release's bank, with release 1.3's
# pins and the spare clusters of release 1.2 placed before the clock tree.
RELEASE_TOP_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(RELEASE_TOP_DIR)/../pce_top/config.mk

export DESIGN_NICKNAME = pce_top_release
export BANK_VIEWS = $(PROJECT_DIR)/build/release/views/pce_bank
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/release/flow/pce_bank/final.gds

# FLOORPLAN
# Release 1.0's floorplan with release 1.3's pins, from the committed table.
export RELEASE_FLOORPLAN := $(FOOTPRINT_TCL)
export RELEASE_PIN_TABLE = $(RELEASE_TOP_DIR)/pins.txt
export PRE_FLOORPLAN_TCL = $(RELEASE_TOP_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(RELEASE_TOP_DIR)/floorplan.tcl
export SCAN_SWAP_TCL = $(RELEASE_TOP_DIR)/scan_swap.tcl

# SPARES
# As in the bank: planned before the tree, kept from repair once it is built.
export SPARES_LEVEL = pce_top
export SPARES_PITCH = 30
export SPARES_REACH = 26
export RELEASE_PRE_CTS_TCL := $(PRE_CTS_TCL)
export RELEASE_POST_CTS_TCL := $(POST_CTS_TCL)
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/spares_before_tree.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/spares_after_tree.tcl

# ROUTING
export RELEASE_PRE_GLOBAL_ROUTE_TCL := $(PRE_GLOBAL_ROUTE_TCL)
export PRE_GLOBAL_ROUTE_TCL = $(RELEASE_TOP_DIR)/route_constraints.tcl
export POST_GLOBAL_ROUTE_TCL = $(RELEASE_TOP_DIR)/long_nets.tcl

# SCAN
export RELEASE_POST_GLOBAL_PLACE_TCL := $(POST_GLOBAL_PLACE_TCL)
export POST_GLOBAL_PLACE_TCL = $(RELEASE_TOP_DIR)/scan_polarity.tcl
