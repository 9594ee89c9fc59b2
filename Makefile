RTL_FILES ?= $(wildcard rtl/*.v)

# Synthesis aims at the period that the layout flow repairs against.
FLOW_CLK_PERIOD := $(shell sed -n 's/^export CLK_PERIOD *= *//p' flow/config.mk)

include tools/flow.mk

# LAYOUT

FLOW_VARIANT ?= base
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/channelizer/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/channelizer/$(FLOW_VARIANT)

# The netlist and its constraints go into the results by copy, and the flow is told they
# are old, so that it starts at the floorplan and keeps every finished stage.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	OPENROAD_EXE=$(PNR_EXE) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
	-o $(FLOW_RESULTS)/1_2_yosys.v \
	-o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place place-report layout-picture floorplan-check clean-layout

synth: $(SYNTH_NETLIST)

$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST) constraints/func.sdc
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/[1-6]_*
	cp $(SYNTH_NETLIST) $@
	cp constraints/func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc

floorplan: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_MAKE) floorplan

place: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_MAKE) place

# Setup at the sign-off period and at the flow's, in functional mode, then each region's
# cell density and a picture of the placed layout.
place-report: $(FLOW_RESULTS)/3_place.odb
	for period in 8.85 8.51; do \
	  $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl RUN_LOG_NAME_STEM=3_timing_$$period \
	    CLK_PERIOD=$$period SCAN_PORTS_FREE=0 || exit 1; \
	done
	PLACED_DEF=$(FLOW_RESULTS)/3_place.def openroad -no_init -no_splash -exit scripts/report_regions.tcl \
	  | grep -v "^\[INFO" | tee $(FLOW_REPORTS)/3_regions.txt
	$(MAKE) --no-print-directory layout-picture

layout-picture: $(FLOW_RESULTS)/3_place.def
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$< LAYOUT_PICTURE=doc/layout_placed.png \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl

floorplan-check: $(FLOW_RESULTS)/3_place.def
	PLACED_DEF=$< openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

clean-layout:
	rm -rf $(FLOW_WORK)/results/ihp-sg13g2/channelizer/$(FLOW_VARIANT) \
	  $(FLOW_WORK)/logs/ihp-sg13g2/channelizer/$(FLOW_VARIANT) \
	  $(FLOW_WORK)/reports/ihp-sg13g2/channelizer/$(FLOW_VARIANT) \
	  $(FLOW_WORK)/objects/ihp-sg13g2/channelizer/$(FLOW_VARIANT)
