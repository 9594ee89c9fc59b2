# Rev C: release 1.2's design laid out afresh at 8.51 ns in a die set by an area bound.
# Settings that are not named here are Rev A's.
REVC_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(REVC_DIR)/../config.mk

export CLK_PERIOD = 8.51

# FLOORPLAN

export DIE_AREA_MAX = 2700000
export PRE_FLOORPLAN_TCL = $(REVC_DIR)/die_size.tcl
export MACRO_PLACEMENT_TCL = $(REVC_DIR)/macros.tcl
export TAPCELL_TCL = $(REVC_DIR)/rows.tcl
export PDN_TCL = $(REVC_DIR)/pdn.tcl

# Synthesis buffers go at the floorplan, as timing-driven placement takes them out anyway,
# and no cell is sized up there on estimates without wires.
export REMOVE_ABC_BUFFERS = 1

# PLACE

export PLACE_DENSITY = 0.70

# CLOCK TREE

# The spare groups go in after detailed placement, ahead of the tree, and the SRAM outputs
# get a tighter limit.
export PRE_CTS_TCL = $(REVC_DIR)/pre_cts.tcl

# ROUTE

# Sign-off read the worst path of the first complete Rev C 0.106 ns worse than the flow,
# where R13 saw 0.08 ns, and left +0.019 ns at 8.51 ns after repair to 0.1 ns. Repair and
# power recovery keep 0.2 ns in hand instead, for some 800 um2 of cells.
export SETUP_SLACK_MARGIN = 0.2
export RECOVERY_MARGIN = 0.2

export PRE_GLOBAL_ROUTE_TCL = $(REVC_DIR)/route_layers.tcl
