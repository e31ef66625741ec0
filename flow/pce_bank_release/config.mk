# The bank of release 1.5: release 1.0's bank flow on the mended RTL, with the spare clusters of release 1.2
# placed before the clock tree.
RELEASE_BANK_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(RELEASE_BANK_DIR)/../pce_bank/config.mk

export DESIGN_NICKNAME = pce_bank_release

# SPARES
# The clusters are planned and legalized ahead of the tree, so that the spare flops are sinks of the leaves that
# the tree builder balances. They are kept from repair once the tree is built, since the builder stops on a
# dont_touch sink.
export SPARES_LEVEL = pce_bank
export SPARES_PITCH = 24
export SPARES_REACH = 26
export RELEASE_PRE_CTS_TCL := $(PRE_CTS_TCL)
export RELEASE_POST_CTS_TCL := $(POST_CTS_TCL)
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/spares_before_tree.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/spares_after_tree.tcl
