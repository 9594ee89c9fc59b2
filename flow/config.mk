HOOK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(HOOK_DIR)/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# DESIGN

export DESIGN_NAME = channelizer
export DESIGN_NICKNAME = channelizer
export PLATFORM = ihp-sg13g2
export NUM_CORES = 8

# Rev A's layout repairs against its own 8.85 ns, with scan_en and scan_mode free.
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export CLK_PERIOD = 8.85
export SCAN_PORTS_FREE = 1

# LIBRARIES

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
                         $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds \
                        $(SRAM_DIR)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds

export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib

# FLOORPLAN

# The die is sized from the netlist as the floorplan starts.
export PRE_FLOORPLAN_TCL = $(HOOK_DIR)/die_size.tcl
export MAKE_TRACKS = $(HOOK_DIR)/tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

export POST_FLOORPLAN_TCL = $(HOOK_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(HOOK_DIR)/macros.tcl
export TAPCELL_TCL = $(HOOK_DIR)/rows.tcl
export PDN_TCL = $(HOOK_DIR)/pdn.tcl

# The macro placer only keeps cells this far off the fixed macros, as the cut rows do.
export MACRO_PLACE_HALO = 5 5

# PLACE

export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HOOK_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(HOOK_DIR)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export POST_GLOBAL_PLACE_TCL = $(HOOK_DIR)/place_checks.tcl
export POST_DETAIL_PLACE_TCL = $(HOOK_DIR)/place_report.tcl

# CLOCK TREE

# Leaves of 8 at most, the fanout limit of the kit's cells, which binds the tree too.
# The skew bound keeps the register arrivals together, since the SRAM lead is set
# against their mean. No inverters, so that the SRAM chains may start on any tree net,
# and one copy of each clock gate. The flags stand in full because CTS_ARGS takes the
# place of the flow's own.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
                  -max_skew 0.25 -no_inverters -no_gate_clones
export PRE_CTS_TCL = $(HOOK_DIR)/cts_prepare.tcl

# The hook hangs the SRAMs on the tree ahead of the registers by the lead at slow,
# through chains of the two buffers, reads the constraints again for the port budgets,
# and only then repairs.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HOOK_DIR)/cts_repair.tcl
export SRAM_CLOCK_LEAD ?= 0.6
export SRAM_CLOCK_TAP_CELL = sg13g2_buf_8
export SRAM_CLOCK_CHAIN_CELL = sg13g2_buf_16

# Lead that the clock report accepts at slow. Behind a clock gate a chain can start no
# earlier than the gate's output, some 0.85 ns after the root, so less is reached there.
export CLOCK_LEAD_WINDOW = 0.4 0.8
export CLOCK_GATED_LEAD_WINDOW = 0.2 0.8

# The SRAM inputs want close to a nanosecond of hold at slow, so hold repair keeps
# 0.1 ns in hand.
export HOLD_SLACK_MARGIN = 0.1

# ROUTE

# Repair keeps 15 % off the capacitance and slew limits, since sign-off extracts some 10 %
# more than the flow. Without it one driver came out at 302.8 fF against 300.
export CAP_MARGIN = 15
export SLEW_MARGIN = 15
export PRE_GLOBAL_ROUTE_TCL = $(HOOK_DIR)/route_layers.tcl

# Repair keeps 0.1 ns in hand, above the 0.08 ns that sign-off's extraction read worse
# than the flow on R13. Power recovery after global route leaves RECOVERY_MARGIN.
export SETUP_SLACK_MARGIN = 0.1
export RECOVERY_MARGIN ?= 0.1
export POST_GLOBAL_ROUTE_TCL = $(HOOK_DIR)/recover_power.tcl
export PRE_DETAIL_ROUTE_TCL = $(HOOK_DIR)/route_gate.tcl

# Decap cells break the Metal1 rules of the kit, so only fill cells are placed.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
