HOOK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(HOOK_DIR)/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# DESIGN

export DESIGN_NAME = channelizer
export DESIGN_NICKNAME = channelizer
export PLATFORM = ihp-sg13g2
export NUM_CORES ?= 4

# The flow repairs setup against 8.51 ns, with scan_en and scan_mode free.
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export CLK_PERIOD = 8.51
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
