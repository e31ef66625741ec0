# The top of the 1,500 MHz grade: release 1.3's top flow with the clock at 666 ps, the grade's bank, and the spare
# clusters of release 1.2 placed before the clock tree.
GRADE_TOP_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(GRADE_TOP_DIR)/../pce_top/config.mk

export DESIGN_NICKNAME = pce_top_1500
export SDC_FILE = $(PROJECT_DIR)/constraints/pce_top_1500_func.sdc
export BANK_VIEWS = $(PROJECT_DIR)/build/pce_1500/views/pce_bank
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/pce_1500/flow/pce_bank/final.gds

# FLOORPLAN
# Release 1.3's floorplan with release 1.3's pins, from the table of the top after ECO 2.
export GRADE_RELEASE_FLOORPLAN := $(FOOTPRINT_TCL)
export GRADE_PIN_TABLE = $(GRADE_TOP_DIR)/pins.txt
export PRE_FLOORPLAN_TCL = $(GRADE_TOP_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(GRADE_TOP_DIR)/floorplan.tcl

# SPARES
# As in the bank: planned before the tree, kept from repair once it is built.
export SPARES_LEVEL = pce_top
export SPARES_PITCH = 30
export SPARES_REACH = 26
export GRADE_PRE_CTS_TCL := $(PRE_CTS_TCL)
export GRADE_POST_CTS_TCL := $(POST_CTS_TCL)
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/spares_before_tree.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/spares_after_tree.tcl

# ROUTING
export GRADE_PRE_GLOBAL_ROUTE_TCL := $(PRE_GLOBAL_ROUTE_TCL)
export PRE_GLOBAL_ROUTE_TCL = $(GRADE_TOP_DIR)/route_constraints.tcl

# SCAN
export GRADE_POST_GLOBAL_PLACE_TCL := $(POST_GLOBAL_PLACE_TCL)
export POST_GLOBAL_PLACE_TCL = $(GRADE_TOP_DIR)/scan_polarity.tcl
