# Rev D: Rev C's function, die, pins and grid, laid out afresh at 8.00 ns.
# Settings that are not named here are Rev C's.
REVD_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(REVD_DIR)/../revc/config.mk

export CLK_PERIOD = 8.00

# FLOORPLAN

# The pins stand where Rev C's final layout has them, fixed as the floorplan is made, so
# that the pin placer does not run.
export FOOTPRINT_TCL = $(REVD_DIR)/pins.tcl

# PLACE

# With every pin fixed the flow skips its first placement, which the scan stitch needs.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(REVD_DIR)/place_skip_io.tcl

# CLOCK TREE

# The inverse engine's clock gate stands at the mouth of its banks' channel.
export PRE_CTS_TCL = $(REVD_DIR)/pre_cts.tcl

# ROUTE

# The SRAM inputs' 0.595 ns at slow is the only slew limit that repair comes near. The
# first Rev D sign-off read 0.676 ns on a data input of IW0, driven from the middle band,
# where the flow had seen it inside its 15% margin, so the margin is 35%.
export SLEW_MARGIN = 35

export PRE_GLOBAL_ROUTE_TCL = $(REVD_DIR)/route_layers.tcl

# No power recovery, so the critical units keep the sizes that repair gave them, and a
# second electrical repair after timing repair.
export RECOVERY_MARGIN =
export POST_GLOBAL_ROUTE_TCL = $(REVD_DIR)/post_grt.tcl

# Detailed routing starts only within 0.1 ns of the 0.2 ns repair margin.
export ROUTE_GATE_SLACK = 0.1
export PRE_DETAIL_ROUTE_TCL = $(REVD_DIR)/route_gate.tcl

# Electrical repair once more on the routed and extracted wires.
export POST_DETAIL_ROUTE_TCL = $(REVD_DIR)/post_drt.tcl
