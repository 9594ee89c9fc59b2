# SYNTHESIS

SYNTH_DIR ?= build/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/channelizer.v
SYNTH_THREADS ?= 4
SYNTH_SCRIPT ?= tools/synth.tcl

# The inner stages of synthesis guide the equivalence check.
SYNTH_STAGES ?= $(SYNTH_DIR)/stages

SRAM_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
CELL_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

$(SYNTH_NETLIST): $(RTL_FILES) $(SYNTH_SCRIPT) constraints/func.sdc
	mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=channelizer \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_STAGES=$(SYNTH_STAGES) \
	SYNTH_LIBS="$(CELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(SRAM_LIB_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
	  $(SRAM_LIB_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib" \
	SYNTH_LEFS="$(CELL_DIR)/lef/sg13g2_tech.lef $(CELL_DIR)/lef/sg13g2_stdcell.lef" \
	SYNTH_DONT_USE="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* \
	  sg13g2_dlh* sg13g2_dll* sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp" \
	SYNTH_SDC=constraints/func.sdc \
	SIGNOFF_SDC_DIR=/opt/signoff \
	CLK_PERIOD=$(SYNTH_CLK_PERIOD) \
	SCAN_PORTS_FREE=1 \
	gatesyn $(SYNTH_SCRIPT) $@ $(SYNTH_DIR)/reports $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	grep -A12 "FLOW-040" $(SYNTH_DIR)/synth.log || true

# LAYOUT

PNR_EXE := /usr/local/bin/laypnr

# SPARE MAPPING

# The cones of a metal-only change, mapped onto the cell types of a spare group alone.
SPARE_CELLS := sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nand3_1 sg13g2_nor3_1 sg13g2_and2_1 sg13g2_or2_1 \
	sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_a22oi_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_inv_1 sg13g2_buf_4 \
	sg13g2_tiehi sg13g2_tielo

%/cones_mapped.v: %/cones.v tools/spare_synth.tcl
	SPARE_LIB=$(CELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib SPARE_CELLS="$(SPARE_CELLS)" \
	  gatesyn tools/spare_synth.tcl $@ $*/reports $< > $*/spare_synth.log 2>&1 || (tail -20 $*/spare_synth.log; exit 1)
	grep -A12 "FLOW-040" $*/spare_synth.log || true
