# The bank of the 1,500 MHz grade: release 1.3's bank flow with the clock at 666 ps, and the spare clusters of
# release 1.2 placed before the clock tree.
GRADE_BANK_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(GRADE_BANK_DIR)/../pce_bank/config.mk

export DESIGN_NICKNAME = pce_bank_1500
export SDC_FILE = $(PROJECT_DIR)/constraints/pce_bank_1500_func.sdc

# SPARES
# The clusters are planned and legalized ahead of the tree, so that the spare flops are sinks of the leaves that
# the tree builder balances. They are kept from repair once the tree is built, since the builder stops on a
# dont_touch sink.
export SPARES_LEVEL = pce_bank
export SPARES_PITCH = 24
export SPARES_REACH = 26
export GRADE_PRE_CTS_TCL := $(PRE_CTS_TCL)
export GRADE_POST_CTS_TCL := $(POST_CTS_TCL)
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/spares_before_tree.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/spares_after_tree.tcl
