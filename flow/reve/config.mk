# Rev E: Rev D's function, clock and abstract within Rev C's power, from the third patch.
# Settings that are not named here are Rev D's.
REVE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(REVE_DIR)/../revd/config.mk

# CLOCK TREE

# Each new clock gate stands by the registers that it clocks.
export PRE_CTS_TCL = $(REVE_DIR)/pre_cts.tcl

# ROUTE

# Routed-wire repair with each driver's own capacitance limit from the library.
export POST_DETAIL_ROUTE_TCL = $(REVE_DIR)/post_drt.tcl
