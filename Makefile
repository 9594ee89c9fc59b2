RTL_FILES ?= $(wildcard rtl/*.v)

# Synthesis aims at Rev B's 8.51 ns for both revisions. The two share the netlist's
# structure, and Rev B's rounds may only resize and buffer, so an adder chosen for 8.85 ns
# could never be made fast enough there.
SYNTH_CLK_PERIOD := 8.51

include tools/flow.mk
include tools/equiv.mk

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

.PHONY: synth floorplan place place-report layout-picture floorplan-check routed-check clean-layout \
	tree-hooks cts grt route final gds stage-report clock-report cts-report grt-report route-report routed-picture

synth: $(SYNTH_NETLIST)

# A netlist or constraint file that is only newer, with the same content, keeps the layout.
$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST) constraints/func.sdc
	mkdir -p $(FLOW_RESULTS)
	if cmp -s $(SYNTH_NETLIST) $@ && cmp -s constraints/func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc; then \
	  touch $@; \
	else \
	  rm -f $(FLOW_RESULTS)/[1-6]_*; \
	  cp $(SYNTH_NETLIST) $@; \
	  cp constraints/func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc; \
	fi

floorplan: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_MAKE) floorplan

place: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_MAKE) place

# Setup at the periods of Rev A and Rev B, in functional mode, then each region's
# cell density and a picture of the placed layout.
place-report: $(FLOW_RESULTS)/3_place.odb
	for period in 8.85 8.51; do \
	  $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl RUN_LOG_NAME_STEM=3_timing_$$period \
	    CLK_PERIOD=$$period SCAN_PORTS_FREE=0 || exit 1; \
	done
	PLACED_DEF=$(FLOW_RESULTS)/3_place.def openroad -no_init -no_splash -exit scripts/report_regions.tcl \
	  | grep -v "^\[INFO" | tee $(FLOW_REPORTS)/3_regions.txt
	$(MAKE) --no-print-directory layout-picture

# The flow does not see its hooks change, so a tree hook newer than the tree's database
# clears the tree stage and all after it.
TREE_HOOKS := flow/cts_prepare.tcl flow/cts_repair.tcl flow/sram_clock.tcl

tree-hooks: $(FLOW_RESULTS)/1_2_yosys.v
	@for hook in $(TREE_HOOKS); do \
	  if [ -f $(FLOW_RESULTS)/4_1_cts.odb ] && [ $$hook -nt $(FLOW_RESULTS)/4_1_cts.odb ]; then \
	    echo "$$hook changed, the tree is built again"; rm -f $(FLOW_RESULTS)/[456]_*; break; \
	  fi; \
	done

cts: tree-hooks
	$(FLOW_MAKE) cts

grt: tree-hooks
	$(FLOW_MAKE) grt

route: tree-hooks
	$(FLOW_MAKE) route

final: tree-hooks
	$(FLOW_MAKE) final

gds: final

# Figures of one saved stage at the periods of Rev A and Rev B, as sign-off reads
# the constraints, and the clock report of the same stage.
STAGE ?= 4_cts

stage-report:
	for run in 8.85:0.34 8.51:0.08; do \
	  period=$${run%:*}; \
	  $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=$(STAGE)_figures_$$period \
	    STAGE=$(STAGE) CLK_PERIOD=$$period SLACK_MARGIN=$${run#*:} SCAN_PORTS_FREE=0 || exit 1; \
	done

clock-report:
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=$(STAGE)_clocks \
	  STAGE=$(STAGE) SCAN_PORTS_FREE=0

cts-report:
	$(MAKE) --no-print-directory stage-report clock-report STAGE=4_cts

grt-report:
	$(MAKE) --no-print-directory stage-report STAGE=5_1_grt

route-report:
	$(MAKE) --no-print-directory stage-report clock-report STAGE=6_final
	$(MAKE) --no-print-directory routed-picture

routed-picture: $(FLOW_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$< LAYOUT_PICTURE=doc/layout_routed.png \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl

layout-picture: $(FLOW_RESULTS)/3_place.def
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$< LAYOUT_PICTURE=doc/layout_placed.png \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl

floorplan-check: $(FLOW_RESULTS)/3_place.def
	PLACED_DEF=$< openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The same check on the routed layout of FLOW_VARIANT, against the routed utilization bar,
# with SCAN_ECO_FLOPS flip-flops that a functional ECO added to the nearest chains.
SCAN_ECO_FLOPS ?= 0

routed-check: $(FLOW_RESULTS)/6_final.def
	CHECK_ROUTED=1 SCAN_ECO_FLOPS=$(SCAN_ECO_FLOPS) PLACED_DEF=$< \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

clean-layout:
	rm -rf $(FLOW_WORK)/results/ihp-sg13g2/channelizer/$(FLOW_VARIANT) \
	  $(FLOW_WORK)/logs/ihp-sg13g2/channelizer/$(FLOW_VARIANT) \
	  $(FLOW_WORK)/reports/ihp-sg13g2/channelizer/$(FLOW_VARIANT) \
	  $(FLOW_WORK)/objects/ihp-sg13g2/channelizer/$(FLOW_VARIANT)

# CONTINUOUS INTEGRATION

# CI synthesizes release 2.5's copy of the 1.0 sources afresh into its own folder and places
# the netlist in the ci variant. The scan chains are stitched and the placement checks run at
# global placement. Detailed placement follows, since the floorplan check needs cells that
# keep out of the macro halos, and its netlist and DEF are the ones that CI checks. Every
# sign-off configuration reads release 2.5's copies. Release 1.1's design and bench are checked
# on Rev A1's configuration. Release 1.2's design and bench, which Rev B3, Rev C and Rev D
# share, are checked on Rev B3's configuration, and Rev C's gets its lock check alone. Rev E's
# design gets its lock, design, bench and gate checks, and its netlist is placed in the
# ci_reve variant with the pins of Rev C's final layout and checked against Rev C's bars. Rev
# E1's design is Rev E's, so it gets its lock check, then the bridge's reset check runs. The
# layouts and their ECOs are left to make signoff.
CI_DIR := build/ci
CI_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/channelizer/ci
CI_REVE_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/channelizer/ci_reve
CI_MAKE = $(MAKE) --no-print-directory FLOW_VARIANT=ci SYNTH_DIR=$(CI_DIR)/synth

.PHONY: ci

ci:
	@echo "CI $$(date +%T) front end"
	rm -rf $(CI_DIR)
	python3 model/test_model.py
	$(MAKE) --no-print-directory r25-sources
	signoff run signoff/channelizer.toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/signoff
	@echo "CI $$(date +%T) release 1.1 patch"
	signoff run signoff/channelizer_reva1.toml --only lock,design,bench --out $(CI_DIR)/signoff_release_1.1
	@echo "CI $$(date +%T) release 1.2 patch"
	signoff run signoff/channelizer_revb3.toml --only lock,design,bench --out $(CI_DIR)/signoff_release_1.2
	@echo "CI $$(date +%T) release 2.0"
	signoff run signoff/channelizer_revc.toml --only lock --out $(CI_DIR)/signoff_revc
	@echo "CI $$(date +%T) unit checks"
	$(MAKE) --no-print-directory unit-checks UNIT_DESIGN=eco/design_2.5_1.0.json UNIT_DIR=$(CI_DIR)/unit_checks
	sh tests/unit_area/run.sh $(CI_DIR)/unit_area
	@echo "CI $$(date +%T) synthesis and placement"
	$(CI_MAKE) clean-layout
	$(CI_MAKE) place RTL_FILES="$(call r25_rtl,1.0)"
	@echo "CI $$(date +%T) equivalence"
	$(CI_MAKE) equiv EQUIV_STAGE=3_place RTL_FILES="$(call r25_rtl,1.0)"
	@echo "CI $$(date +%T) early sign-off"
	signoff run signoff/channelizer.toml --early $(CI_RESULTS)/3_place.def --out $(CI_DIR)/early \
	  > $(CI_DIR)/early.log 2>&1 || { cat $(CI_DIR)/early.log; exit 1; }
	cat $(CI_DIR)/early.log
	grep -q "SIGNOFF PARTIAL" $(CI_DIR)/early.log
	@echo "CI $$(date +%T) floorplan check"
	$(CI_MAKE) floorplan-check
	@echo "CI $$(date +%T) release 2.2 patch"
	signoff run signoff/channelizer_reve.toml --only lock,design,bench --out $(CI_DIR)/signoff_reve
	$(MAKE) --no-print-directory gate-checks GATE_DIR=$(CI_DIR)/gate_checks
	@echo "CI $$(date +%T) release 2.5 bridge"
	signoff run signoff/channelizer_reve1.toml --only lock --out $(CI_DIR)/signoff_reve1
	$(MAKE) --no-print-directory apb-reset-check APB_RESET_DIR=$(CI_DIR)/apb_reset
	@echo "CI $$(date +%T) Rev E synthesis and placement"
	$(MAKE) --no-print-directory r25-synth-reve
	$(CI_MAKE) reve-place REVE_PIN_DEF=$(REVC_PINS) REVE_NETLIST=$(R25_SYNTH_REVE)/channelizer.v
	@echo "CI $$(date +%T) Rev E early sign-off"
	signoff run signoff/channelizer_reve.toml --early $(CI_REVE_RESULTS)/3_place.def --out $(CI_DIR)/early_reve \
	  > $(CI_DIR)/early_reve.log 2>&1 || { cat $(CI_DIR)/early_reve.log; exit 1; }
	cat $(CI_DIR)/early_reve.log
	grep -q "SIGNOFF PARTIAL" $(CI_DIR)/early_reve.log
	@echo "CI $$(date +%T) Rev E floorplan check"
	CHECK_REVISION=C CHECK_FLOORPLAN=1 PLACED_DEF=$(CI_REVE_RESULTS)/2_floorplan.def \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	CHECK_REVISION=C PLACED_DEF=$(CI_REVE_RESULTS)/3_place.def openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	@echo "CI $$(date +%T) passed"

# GATE-LEVEL CHECKS

# The scan shift runs on a netlist written from the latest DEF of the variant, against the
# chain lengths that the stitching reported. The X check runs on the synthesized netlist
# unless XPROP_NETLIST names another.
.PHONY: scan-sim xprop-sim

scan-sim:
	FLOW_VARIANT=$(FLOW_VARIANT) scripts/scan_shift_sim.sh build/scan

XPROP_DIR ?= build/xprop

xprop-sim:
	scripts/xprop_sim.sh $(XPROP_DIR)

# UNIT CHECKS

# The testbench runs again with checks bound into the inverse engine and the mask lanes,
# which the sign-off's bench may not reach: each gated clock runs exactly in the cycles
# that the plan gives, and the engine issues the earlier carrier's pass first. UNIT_RTL_DIR
# swaps in RTL files of the same name, so that a changed copy can be shown to fail, and
# UNIT_DESIGN names a patched release's design description.
.PHONY: unit-checks

UNIT_DIR ?= build/unit_checks
UNIT_DESIGN ?= design.json

unit-checks:
	UNIT_DESIGN=$(UNIT_DESIGN) scripts/unit_checks.sh $(UNIT_DIR)

# HAND-OFF

# Views of both revisions for the chip, each in a folder of its own. Rev A is the ECO
# variant at 8.85 ns, and Rev B is its timing round at 8.51 ns, which also hands over its
# change list. The checks and logs of each revision go into checks/ beside the views.
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_REVA_LAYOUT := $(FLOW_WORK)/results/ihp-sg13g2/channelizer/$(FLOW_VARIANT)_reva_bridge
HANDOFF_REVB_LAYOUT := $(FLOW_WORK)/results/ihp-sg13g2/channelizer/$(FLOW_VARIANT)_revb
HANDOFF_REVB_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/channelizer/$(FLOW_VARIANT)_revb
HANDOFF_REVB_CHANGES := $(addprefix $(HANDOFF_REVB_REPORTS)/6_revb_,changes.txt touched.txt)

.PHONY: handoff handoff-reva handoff-revb handoff-reva1 handoff-revb1 handoff-revb2 handoff-revb3 handoff-revc \
	handoff-revd handoff-reve handoff-reve1 \
	handoff-views

handoff: handoff-reva handoff-revb handoff-reva1 handoff-revb1 handoff-revb2 handoff-revb3 handoff-revc \
	handoff-revd handoff-reve handoff-reve1

handoff-reva:
	$(MAKE) --no-print-directory handoff-views HANDOFF_REVISION=reva \
	  HANDOFF_LAYOUT=$(HANDOFF_REVA_LAYOUT) HANDOFF_PERIOD=8.85 HANDOFF_EXTRAS="$(call bridge_changes,reva)"

handoff-revb: $(HANDOFF_REVB_CHANGES)
	$(MAKE) --no-print-directory handoff-views HANDOFF_REVISION=revb \
	  HANDOFF_LAYOUT=$(HANDOFF_REVB_LAYOUT) HANDOFF_PERIOD=8.51 HANDOFF_EXTRAS="$(HANDOFF_REVB_CHANGES)"

# Release 1.1: Rev A1 and Rev B1 hand over their change lists against Rev A and Rev B.
ECO11_CHANGES = $(addprefix $(FLOW_WORK)/reports/ihp-sg13g2/channelizer/$(FLOW_VARIANT)_$(1)/6_release_1.1_,changes.txt touched.txt)

handoff-reva1: $(call ECO11_CHANGES,reva1)
	$(MAKE) --no-print-directory handoff-views HANDOFF_REVISION=reva1 \
	  HANDOFF_LAYOUT=$(FLOW_WORK)/results/ihp-sg13g2/channelizer/$(FLOW_VARIANT)_reva1 HANDOFF_PERIOD=8.85 \
	  HANDOFF_EXTRAS="$(call ECO11_CHANGES,reva1)"

handoff-revb1: $(call ECO11_CHANGES,revb1)
	$(MAKE) --no-print-directory handoff-views HANDOFF_REVISION=revb1 \
	  HANDOFF_LAYOUT=$(FLOW_WORK)/results/ihp-sg13g2/channelizer/$(FLOW_VARIANT)_revb1 HANDOFF_PERIOD=8.51 \
	  HANDOFF_EXTRAS="$(call ECO11_CHANGES,revb1)"

# Release 1.2: Rev B2 hands over its spare groups and change list against Rev B1, Rev B3
# its spares used and left and its change list against Rev B2.
ECO12_CHANGES = $(addprefix $(FLOW_WORK)/reports/ihp-sg13g2/channelizer/$(FLOW_VARIANT)_$(1)/6_release_1.2_,changes.txt touched.txt)

handoff-revb2: $(call ECO12_CHANGES,revb2)
	$(MAKE) --no-print-directory handoff-views HANDOFF_REVISION=revb2 \
	  HANDOFF_LAYOUT=$(FLOW_WORK)/results/ihp-sg13g2/channelizer/$(FLOW_VARIANT)_revb2 HANDOFF_PERIOD=8.51 \
	  HANDOFF_EXTRAS="$(call ECO12_CHANGES,revb2) $(FLOW_WORK)/reports/ihp-sg13g2/channelizer/$(FLOW_VARIANT)_revb2/6_spares.rpt"

handoff-revb3: $(call ECO12_CHANGES,revb3)
	$(MAKE) --no-print-directory handoff-views HANDOFF_REVISION=revb3 \
	  HANDOFF_LAYOUT=$(FLOW_WORK)/results/ihp-sg13g2/channelizer/$(FLOW_VARIANT)_revb3 HANDOFF_PERIOD=8.51 \
	  HANDOFF_EXTRAS="$(call ECO12_CHANGES,revb3) $(REVB3_PATCH)/spares.txt"

# Release 2.0: Rev C hands over its spare groups.
handoff-revc:
	$(MAKE) --no-print-directory handoff-views HANDOFF_REVISION=revc \
	  HANDOFF_LAYOUT=$(FLOW_WORK)/results/ihp-sg13g2/channelizer/$(FLOW_VARIANT)_revc_bridge HANDOFF_PERIOD=8.51 \
	  HANDOFF_EXTRAS="$(call bridge_changes,revc) $(FLOW_WORK)/reports/ihp-sg13g2/channelizer/$(FLOW_VARIANT)_revc/3_spares.rpt"

handoff-revd:
	$(MAKE) --no-print-directory handoff-views HANDOFF_REVISION=revd \
	  HANDOFF_LAYOUT=$(FLOW_WORK)/results/ihp-sg13g2/channelizer/$(FLOW_VARIANT)_revd_bridge HANDOFF_PERIOD=8.00 \
	  HANDOFF_EXTRAS="$(call bridge_changes,revd) $(FLOW_WORK)/reports/ihp-sg13g2/channelizer/$(FLOW_VARIANT)_revd/3_spares.rpt"

handoff-reve:
	$(MAKE) --no-print-directory handoff-views HANDOFF_REVISION=reve \
	  HANDOFF_LAYOUT=$(FLOW_WORK)/results/ihp-sg13g2/channelizer/$(FLOW_VARIANT)_reve_bridge HANDOFF_PERIOD=8.00 \
	  HANDOFF_EXTRAS="$(call bridge_changes,reve) $(FLOW_WORK)/reports/ihp-sg13g2/channelizer/$(FLOW_VARIANT)_reve/3_spares.rpt"

# Release 2.3: Rev E1 hands over its change list against Rev E.
REVE1_CHANGES = $(addprefix $(FLOW_WORK)/reports/ihp-sg13g2/channelizer/$(FLOW_VARIANT)_reve1/6_release_2.3_,changes.txt touched.txt)

handoff-reve1: $(REVE1_CHANGES)
	$(MAKE) --no-print-directory handoff-views HANDOFF_REVISION=reve1 \
	  HANDOFF_LAYOUT=$(FLOW_WORK)/results/ihp-sg13g2/channelizer/$(FLOW_VARIANT)_reve1_bridge HANDOFF_PERIOD=8.00 \
	  HANDOFF_EXTRAS="$(REVE1_CHANGES) $(call bridge_changes,reve1) $(FLOW_WORK)/reports/ihp-sg13g2/channelizer/$(FLOW_VARIANT)_reve/3_spares.rpt"

# One revision, from HANDOFF_LAYOUT at HANDOFF_PERIOD. Each timing view is written in a
# session of its own with only that corner loaded, since with several corners loaded the
# fast view took the slow delays.
HANDOFF_OUT = $(HANDOFF_DIR)/$(HANDOFF_REVISION)
HANDOFF_RUN = $(FLOW_MAKE) run NUM_CORES=4 LOG_DIR=$(abspath $(HANDOFF_OUT))/checks \
	HANDOFF_LAYOUT=$(abspath $(HANDOFF_LAYOUT)) HANDOFF_DIR=$(abspath $(HANDOFF_OUT)) \
	CLK_PERIOD=$(HANDOFF_PERIOD)

# Yosys rejects the specify blocks of the kit's cell models, so the netlist is parsed
# against the Liberty views.
HANDOFF_CELL_LIBS := $(CELL_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(SRAM_LIB_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
	$(SRAM_LIB_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib

handoff-views: $(addprefix $(HANDOFF_LAYOUT)/6_final.,odb gds spef) $(HANDOFF_EXTRAS) \
		constraints/func.sdc constraints/shift.sdc
	rm -rf $(HANDOFF_OUT)
	mkdir -p $(HANDOFF_OUT)/checks
	cp $(HANDOFF_LAYOUT)/6_final.gds $(HANDOFF_OUT)/channelizer.gds
	for file in $(HANDOFF_EXTRAS); do cp $$file $(HANDOFF_OUT)/$$(basename $$file | sed 's/^6_//') || exit 1; done
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/scripts/handoff_abstract.tcl RUN_LOG_NAME_STEM=abstract
	for mode in func shift; do \
	  $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_$$mode \
	    HANDOFF_MODE=$$mode SCAN_PORTS_FREE=0 || exit 1; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/scripts/handoff_timing.tcl RUN_LOG_NAME_STEM=timing_$$corner \
	    HANDOFF_CORNER=$$corner HANDOFF_SDC=$(abspath $(HANDOFF_OUT))/checks/timing_views.sdc SCAN_PORTS_FREE=1 \
	    || exit 1; \
	done
	yosys -q -p "read_liberty -lib $(HANDOFF_CELL_LIBS); read_verilog $(HANDOFF_OUT)/channelizer.v; \
	  hierarchy -check -top channelizer"
	status=0; \
	python3 scripts/check_handoff.py $(HANDOFF_OUT) $(HANDOFF_CORNERS) > $(HANDOFF_OUT)/checks/views.txt || status=1; \
	python3 scripts/check_handoff_sdc.py $(HANDOFF_OUT) --period $(HANDOFF_PERIOD) \
	  > $(HANDOFF_OUT)/checks/sdc.txt || status=1; \
	python3 scripts/check_handoff_arcs.py $(HANDOFF_OUT) > $(HANDOFF_OUT)/checks/arcs.txt || status=1; \
	cat $(HANDOFF_OUT)/checks/views.txt $(HANDOFF_OUT)/checks/sdc.txt $(HANDOFF_OUT)/checks/arcs.txt; \
	exit $$status

# SIGN-OFF

# From a clean checkout: the layout to GDS and the hold ECO on it (Rev A), the Rev B rounds,
# the release 1.1 functional ECO on both (Rev A1, Rev B1), the spare groups (Rev B2) and the
# metal-only change (Rev B3) of release 1.2, Rev C of release 2.0 from its own synthesis,
# Rev D of release 2.1 from Rev C's netlist and pins, Rev E of release 2.2 from the third
# patch's netlist, Rev E1 of release 2.3 by a functional ECO on Rev E, the whole sign-off of
# all ten, one at a time, then the project's own checks and the hand-off views. The layout runs go side
# by side with the sign-off of the revision before them. Every step runs even when one before it failed,
# so that one run lists every miss, and the target fails if any step did.
SIGNOFF_OUT := build/signoff/channelizer
SIGNOFF_LOGS := build/signoff/logs
SIGNED := FLOW_VARIANT=$(FLOW_VARIANT)_reva_bridge
ECO11_REVISIONS := reva1 revb1
ECO12_REVISIONS := revb2 revb3

# One layout run in the background, its log kept and its failure marked.
background = ( $(MAKE) --no-print-directory $(1) > $(SIGNOFF_LOGS)/$(1).log 2>&1 \
	|| touch $(SIGNOFF_LOGS)/$(1).failed ) &
finished = cat $(SIGNOFF_LOGS)/$(1).log; test ! -f $(SIGNOFF_LOGS)/$(1).failed || status=1

.PHONY: signoff

signoff: final
	rm -rf $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	$(MAKE) --no-print-directory eco-hold || status=1; \
	$(MAKE) --no-print-directory reva || status=1; \
	$(call background,revb) \
	$(call background,reva1) \
	$(MAKE) --no-print-directory $(SIGNED) stage-report clock-report routed-picture STAGE=6_final || status=1; \
	signoff run signoff/channelizer.toml --record || status=1; \
	wait; \
	$(call finished,revb); \
	$(call finished,reva1); \
	$(call background,revb1) \
	$(MAKE) --no-print-directory FLOW_VARIANT=$(FLOW_VARIANT)_revb stage-report clock-report STAGE=6_final \
	  || status=1; \
	signoff run signoff/channelizer_revb.toml --record || status=1; \
	wait; \
	$(call finished,revb1); \
	$(call background,eco12) \
	for revision in $(ECO11_REVISIONS); do \
	  $(MAKE) --no-print-directory FLOW_VARIANT=$(FLOW_VARIANT)_$$revision stage-report clock-report \
	    STAGE=6_final || status=1; \
	  signoff run signoff/channelizer_$$revision.toml --record || status=1; \
	done; \
	wait; \
	$(call finished,eco12); \
	$(call background,revc) \
	$(MAKE) --no-print-directory spares-picture || status=1; \
	for revision in $(ECO12_REVISIONS); do \
	  $(MAKE) --no-print-directory FLOW_VARIANT=$(FLOW_VARIANT)_$$revision stage-report clock-report \
	    STAGE=6_final || status=1; \
	  signoff run signoff/channelizer_$$revision.toml --record || status=1; \
	done; \
	wait; \
	$(call finished,revc); \
	$(call background,revd) \
	$(MAKE) --no-print-directory revc-report revc-pictures revc-area STAGE=6_final \
	  REVC_STAGE_VARIANT=$(REVC_VARIANT)_bridge || status=1; \
	signoff run signoff/channelizer_revc.toml --record || status=1; \
	wait; \
	$(call finished,revd); \
	$(call background,reve) \
	$(MAKE) --no-print-directory revd-report revd-pictures revd-area STAGE=6_final \
	  REVD_STAGE_VARIANT=$(REVD_VARIANT)_bridge || status=1; \
	signoff run signoff/channelizer_revd.toml --record || status=1; \
	wait; \
	$(call finished,reve); \
	$(call background,reve1) \
	$(MAKE) --no-print-directory reve-report reve-pictures reve-area STAGE=6_final \
	  REVE_STAGE_VARIANT=$(REVE_VARIANT)_bridge || status=1; \
	signoff run signoff/channelizer_reve.toml --record || status=1; \
	wait; \
	$(call finished,reve1); \
	$(MAKE) --no-print-directory reve1-report reve1-picture || status=1; \
	signoff run signoff/channelizer_reve1.toml --record || status=1; \
	$(MAKE) --no-print-directory power-breakdown || status=1; \
	for revision in reva_bridge revb; do \
	  STITCH_LOG=$(FLOW_WORK)/logs/ihp-sg13g2/channelizer/$(FLOW_VARIANT)_reva_bridge/6_patch.log \
	    $(MAKE) --no-print-directory FLOW_VARIANT=$(FLOW_VARIANT)_$$revision scan-sim || status=1; \
	done; \
	for revision in $(ECO11_REVISIONS); do \
	  STITCH_LOG=$(FLOW_WORK)/logs/ihp-sg13g2/channelizer/$(FLOW_VARIANT)_$$revision/6_patch.log \
	    $(MAKE) --no-print-directory FLOW_VARIANT=$(FLOW_VARIANT)_$$revision scan-sim || status=1; \
	done; \
	for revision in $(ECO12_REVISIONS); do \
	  STITCH_LOG=$(FLOW_WORK)/logs/ihp-sg13g2/channelizer/$(FLOW_VARIANT)_revb1/6_patch.log \
	    $(MAKE) --no-print-directory FLOW_VARIANT=$(FLOW_VARIANT)_$$revision scan-sim || status=1; \
	done; \
	STITCH_LOG=$(FLOW_WORK)/logs/ihp-sg13g2/channelizer/$(REVC_VARIANT)_bridge/6_patch.log \
	  $(MAKE) --no-print-directory FLOW_VARIANT=$(REVC_VARIANT)_bridge scan-sim || status=1; \
	STITCH_LOG=$(FLOW_WORK)/logs/ihp-sg13g2/channelizer/$(REVD_VARIANT)_bridge/6_patch.log \
	  $(MAKE) --no-print-directory FLOW_VARIANT=$(REVD_VARIANT)_bridge scan-sim || status=1; \
	STITCH_LOG=$(FLOW_WORK)/logs/ihp-sg13g2/channelizer/$(REVE_VARIANT)_bridge/6_patch.log \
	  $(MAKE) --no-print-directory FLOW_VARIANT=$(REVE_VARIANT)_bridge scan-sim || status=1; \
	STITCH_LOG=$(REVE1_BRIDGE_LOGS)/6_patch.log \
	  $(MAKE) --no-print-directory FLOW_VARIANT=$(REVE1_BRIDGE_VARIANT) scan-sim || status=1; \
	$(MAKE) --no-print-directory xprop-sim XPROP_NETLIST=$(REVA_RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory xprop-sim XPROP_RTL="$(call r25_rtl,1.1)" XPROP_DIR=build/xprop_release_1.1 \
	  || status=1; \
	XPROP_ID=43484e02 $(MAKE) --no-print-directory xprop-sim XPROP_RTL="$(call r25_rtl,1.2)" \
	  XPROP_DIR=build/xprop_release_1.2 || status=1; \
	XPROP_ID=43484e02 $(MAKE) --no-print-directory xprop-sim XPROP_NETLIST=$(REVC_BRIDGE_RESULTS)/6_final.v \
	  XPROP_DIR=build/xprop_revc || status=1; \
	XPROP_ID=43484e02 $(MAKE) --no-print-directory xprop-sim XPROP_NETLIST=$(REVD_BRIDGE_RESULTS)/6_final.v \
	  XPROP_DIR=build/xprop_revd || status=1; \
	XPROP_ID=43484e02 $(MAKE) --no-print-directory xprop-sim XPROP_NETLIST=$(REVE_BRIDGE_RESULTS)/6_final.v \
	  XPROP_DIR=build/xprop_reve || status=1; \
	XPROP_ID=43484e02 $(MAKE) --no-print-directory xprop-sim XPROP_NETLIST=$(REVE1_BRIDGE_RESULTS)/6_final.v \
	  XPROP_DIR=build/xprop_reve1 || status=1; \
	$(MAKE) --no-print-directory floorplan-check || status=1; \
	$(MAKE) --no-print-directory revc-checks || status=1; \
	$(MAKE) --no-print-directory revd-checks || status=1; \
	$(MAKE) --no-print-directory reve-checks || status=1; \
	$(MAKE) --no-print-directory reve1-checks || status=1; \
	for revision in $(ECO11_REVISIONS) $(ECO12_REVISIONS); do \
	  $(MAKE) --no-print-directory FLOW_VARIANT=$(FLOW_VARIANT)_$$revision routed-check \
	    SCAN_ECO_FLOPS=$$(( $$(sed -n 's/^new registers *//p' $(R25_SRC)/patch_$${revision%[123]}1/patch.txt) + \
	      $$(sed -n 's/^new registers *//p' $(R25_SRC)/patch_reva/patch.txt) )) \
	    || status=1; \
	done; \
	for report in $(SIGNOFF_OUT) $(SIGNOFF_OUT)-revb $(addprefix $(SIGNOFF_OUT)-,$(ECO11_REVISIONS) $(ECO12_REVISIONS)); do \
	  python3 scripts/utilization.py $$report/report.json || status=1; \
	done; \
	python3 scripts/utilization.py $(SIGNOFF_OUT)-revc/report.json C || status=1; \
	python3 scripts/utilization.py $(SIGNOFF_OUT)-revd/report.json C || status=1; \
	python3 scripts/utilization.py $(SIGNOFF_OUT)-reve/report.json C || status=1; \
	python3 scripts/utilization.py $(SIGNOFF_OUT)-reve1/report.json C || status=1; \
	$(MAKE) --no-print-directory r25-sources || status=1; \
	$(MAKE) --no-print-directory unit-checks UNIT_DESIGN=eco/design_2.5_1.0.json || status=1; \
	$(MAKE) --no-print-directory unit-checks UNIT_DESIGN=eco/design_2.5_1.1.json \
	  UNIT_DIR=build/unit_checks_release_1.1 || status=1; \
	$(MAKE) --no-print-directory unit-checks UNIT_DESIGN=eco/design_2.5_1.2.json \
	  UNIT_DIR=build/unit_checks_release_1.2 || status=1; \
	$(MAKE) --no-print-directory gate-checks || status=1; \
	$(MAKE) --no-print-directory apb-reset-check || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

# POST-ROUTE ECO

# Delay cells in front of the hold endpoints that keep less than 0.03 ns at either corner,
# placed and routed into the routed layout of FLOW_VARIANT without running the flow again.
# The result is the ECO variant's fill stage, from which the flow's own final step and GDS
# merge write its 6_final files. Those files are the layout that is signed off.
ECO_VARIANT ?= $(FLOW_VARIANT)_eco
ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/channelizer/$(ECO_VARIANT)

# Rev A as handed off: the ECO variant with release 2.5's bridge laid in (make reva). Rev B's
# rounds and release 1.1's functional ECO start from it.
REVA_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/channelizer/$(FLOW_VARIANT)_reva_bridge
ECO_MAKE = $(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT)

.PHONY: eco-hold

eco-hold: $(addprefix $(FLOW_RESULTS)/6_final.,odb sdc spef)
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/6_*
	$(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=6_eco_hold \
	  ECO_SOURCE=$(FLOW_RESULTS) CLK_PERIOD=8.85 SCAN_PORTS_FREE=0
	test -f $(ECO_RESULTS)/6_1_fill.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_MAKE) do-6_report do-gds

# REV B

# Rev B's rounds run on the signed-off Rev A layout with the clock at
# 8.51 ns and scan_en free, so that hold repair and its guard see the shift paths too. The
# flow's own final step and GDS merge then write the Rev B variant's files.
REVB_VARIANT ?= $(FLOW_VARIANT)_revb
REVB_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/channelizer/$(REVB_VARIANT)
REVB_MAKE = $(FLOW_MAKE) FLOW_VARIANT=$(REVB_VARIANT)

.PHONY: revb

revb: $(addprefix $(REVA_RESULTS)/6_final.,odb sdc spef)
	mkdir -p $(REVB_RESULTS)
	rm -f $(REVB_RESULTS)/6_*
	$(REVB_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/revb_eco.tcl RUN_LOG_NAME_STEM=6_revb \
	  ECO_SOURCE=$(REVA_RESULTS) CLK_PERIOD=8.51 SCAN_PORTS_FREE=1
	cp $(REVA_RESULTS)/6_final.sdc $(REVB_RESULTS)/6_1_fill.sdc
	cp $(REVA_RESULTS)/6_final.sdc $(REVB_RESULTS)/6_final.sdc
	$(REVB_MAKE) do-6_report do-gds
	python3 scripts/eco_diff.py $(REVA_RESULTS)/6_final.def $(REVB_RESULTS)/6_final.def

# RELEASE 1.1

# The back-pressure monitor is a patch on the 1.0 RTL and bench. A copy of both with the
# patch applied goes to ECO_SRC, where only files whose content changed are replaced, so
# that an unchanged patch keeps the patched netlist and the layouts after it.
ECO_PATCH := eco/monitor.patch
ECO_SRC := build/release_1.1
R25_SRC := build/release_2.5
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco-sources eco-synth

eco-sources:
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC).new/
	patch -p1 -s -d $(ECO_SRC).new < $(ECO_PATCH)
	rsync -rc $(ECO_SRC).new/ $(ECO_SRC)/
	rm -rf $(ECO_SRC).new

eco-synth: eco-sources
	$(MAKE) --no-print-directory synth RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SRC)/synth

# The functional ECO on one signed-off 1.0 layout (ECO11_BASE) at its clock: the netlist
# patch against the patched netlist, then the patch placed, clocked, stitched, repaired and
# routed, then the timing rounds of Rev B, the flow's final step and GDS merge, and the
# change list against the 1.0 layout.
ECO11_VARIANT = $(FLOW_VARIANT)_$(ECO11_REVISION)
ECO11_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/channelizer/$(ECO11_VARIANT)
ECO11_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/channelizer/$(ECO11_VARIANT)
ECO11_MAKE = $(FLOW_MAKE) FLOW_VARIANT=$(ECO11_VARIANT) NUM_CORES=4
ECO11_PATCH = $(R25_SRC)/patch_$(ECO11_REVISION)
ECO11_SYNTH := $(R25_SRC)/1.1/synth
CELL_LIB_TYP := $(CELL_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: reva1 revb1 eco11

reva1: r25-synth-1.0 r25-synth-1.1
	$(MAKE) --no-print-directory eco11 ECO11_REVISION=reva1 ECO11_BASE=$(REVA_RESULTS) ECO11_PERIOD=8.85 \
	  ECO11_LABEL="Rev A1" ECO11_BASE_LABEL="Rev A"

revb1: r25-synth-1.0 r25-synth-1.1
	$(MAKE) --no-print-directory eco11 ECO11_REVISION=revb1 ECO11_BASE=$(REVB_RESULTS) ECO11_PERIOD=8.51 \
	  ECO11_LABEL="Rev B1" ECO11_BASE_LABEL="Rev B"

eco11: $(ECO11_SYNTH)/channelizer.v $(addprefix $(ECO11_BASE)/6_final.,odb sdc spef v def)
	mkdir -p $(ECO11_PATCH)
	cat $(SYNTH_DIR)/reports/registers.tsv $(R25_SRC)/1.0/synth/reports/registers.tsv \
	  > $(ECO11_PATCH)/layout_registers.tsv
	python3 scripts/eco_netlist.py $(ECO11_BASE)/6_final.v $(ECO11_PATCH)/layout_registers.tsv \
	  $(ECO11_SYNTH)/channelizer.v $(ECO11_SYNTH)/reports/registers.tsv $(ECO11_PATCH) $(CELL_LIB_TYP)
	mkdir -p $(ECO11_RESULTS)
	rm -f $(ECO11_RESULTS)/6_*
	$(ECO11_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/functional_eco.tcl RUN_LOG_NAME_STEM=6_patch \
	  ECO_SOURCE=$(abspath $(ECO11_BASE)) ECO_PATCH=$(abspath $(ECO11_PATCH))/patch.tcl \
	  CLK_PERIOD=$(ECO11_PERIOD) SCAN_PORTS_FREE=1
	$(ECO11_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/revb_eco.tcl RUN_LOG_NAME_STEM=6_rounds \
	  ECO_SOURCE=$(ECO11_RESULTS) ECO_START=6_patch ECO_STEM=6_rounds ECO_TOUCHED_LIMIT=1.0 \
	  ECO_LABEL="$(ECO11_LABEL)" ECO_BASE_LABEL="$(ECO11_LABEL) patch" CLK_PERIOD=$(ECO11_PERIOD) SCAN_PORTS_FREE=1
	cp $(ECO11_BASE)/6_final.sdc $(ECO11_RESULTS)/6_1_fill.sdc
	cp $(ECO11_BASE)/6_final.sdc $(ECO11_RESULTS)/6_final.sdc
	$(ECO11_MAKE) do-6_report do-gds
	python3 scripts/eco_changes.py $(ECO11_BASE)/6_final.def $(ECO11_RESULTS)/6_final.def \
	  $(ECO11_REPORTS)/6_release_1.1 --label "$(ECO11_LABEL) against $(ECO11_BASE_LABEL)"
	python3 scripts/eco_diff.py $(ECO11_BASE)/6_final.def $(ECO11_RESULTS)/6_final.def

# RELEASE 1.2

# STALL_COUNT and the new ID of Rev B3 are a second patch, applied after the release 1.1
# patch to a copy of the sources under ECO12_SRC, in the same way as the first.
ECO12_PATCH := eco/stall_count.patch
ECO12_SRC := build/release_1.2
ECO12_RTL_FILES = $(patsubst rtl/%,$(ECO12_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco12-sources eco12-synth

eco12-sources:
	rm -rf $(ECO12_SRC).new
	mkdir -p $(ECO12_SRC).new $(ECO12_SRC)
	cp -r rtl tb $(ECO12_SRC).new/
	patch -p1 -s -d $(ECO12_SRC).new < $(ECO_PATCH)
	patch -p1 -s -d $(ECO12_SRC).new < $(ECO12_PATCH)
	rsync -rc $(ECO12_SRC).new/ $(ECO12_SRC)/
	rm -rf $(ECO12_SRC).new

eco12-synth: eco12-sources
	$(MAKE) --no-print-directory synth RTL_FILES="$(ECO12_RTL_FILES)" SYNTH_DIR=$(ECO12_SRC)/synth

# Rev B2: spare groups in the filler space of Rev B1's signed-off layout, their tie nets
# routed incrementally, then the flow's final step and GDS merge, the change list against
# Rev B1 and the comparison of macros and grid.
REVB1_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/channelizer/$(FLOW_VARIANT)_revb1
REVB2_VARIANT := $(FLOW_VARIANT)_revb2
REVB2_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/channelizer/$(REVB2_VARIANT)
REVB2_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/channelizer/$(REVB2_VARIANT)
REVB2_MAKE = $(FLOW_MAKE) FLOW_VARIANT=$(REVB2_VARIANT) NUM_CORES=4

.PHONY: revb2 spares-picture

# Rev B2's layout with the spare groups highlighted on the cell outlines.
spares-picture: $(REVB2_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$< LAYOUT_PICTURE=doc/layout_spares.png LAYOUT_HIGHLIGHT="spare_*" \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl

revb2: $(addprefix $(REVB1_RESULTS)/6_final.,odb sdc spef def)
	mkdir -p $(REVB2_RESULTS)
	rm -f $(REVB2_RESULTS)/6_*
	python3 scripts/spare_keepout.py $(REVB1_RESULTS)/6_final.def $(REVB2_RESULTS)/6_spare_keepout.txt
	$(REVB2_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/spare_cells.tcl RUN_LOG_NAME_STEM=6_spares \
	  ECO_SOURCE=$(REVB1_RESULTS) SPARE_KEEPOUT=$(abspath $(REVB2_RESULTS))/6_spare_keepout.txt \
	  CLK_PERIOD=8.51 SCAN_PORTS_FREE=1
	cp $(REVB1_RESULTS)/6_final.sdc $(REVB2_RESULTS)/6_1_fill.sdc
	cp $(REVB1_RESULTS)/6_final.sdc $(REVB2_RESULTS)/6_final.sdc
	$(REVB2_MAKE) do-6_report do-gds
	python3 scripts/eco_changes.py $(REVB1_RESULTS)/6_final.def $(REVB2_RESULTS)/6_final.def \
	  $(REVB2_REPORTS)/6_release_1.2 --label "Rev B2 against Rev B1"
	python3 scripts/eco_diff.py $(REVB1_RESULTS)/6_final.def $(REVB2_RESULTS)/6_final.def

# Rev B3: STALL_COUNT and the new ID in metal only on Rev B2's signed-off layout. The cones
# that the layout lacks are cut at its nets, mapped onto the spare types alone, and each gate
# takes the nearest free spare of its type; then the rewired nets are routed, the flow's
# final step and GDS merge run, and the change list is written against Rev B2.
REVB3_VARIANT := $(FLOW_VARIANT)_revb3
REVB3_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/channelizer/$(REVB3_VARIANT)
REVB3_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/channelizer/$(REVB3_VARIANT)
REVB3_MAKE = $(FLOW_MAKE) FLOW_VARIANT=$(REVB3_VARIANT) NUM_CORES=4
REVB3_PATCH := $(R25_SRC)/patch_revb3
REVB3_SYNTH := $(R25_SRC)/1.2/synth
REVB2_SPARES := $(FLOW_WORK)/reports/ihp-sg13g2/channelizer/$(REVB2_VARIANT)/6_spares.rpt

.PHONY: revb3 revb3-cones eco12

eco12:
	$(MAKE) --no-print-directory revb2
	$(MAKE) --no-print-directory revb3

revb3-cones: $(REVB3_SYNTH)/channelizer.v $(addprefix $(REVB2_RESULTS)/6_final.,v def)
	mkdir -p $(REVB3_PATCH)
	cat $(SYNTH_DIR)/reports/registers.tsv $(R25_SRC)/1.0/synth/reports/registers.tsv \
	  $(ECO11_SYNTH)/reports/registers.tsv > $(REVB3_PATCH)/layout_registers.tsv
	python3 scripts/eco_netlist.py --cones $(REVB2_RESULTS)/6_final.v $(REVB3_PATCH)/layout_registers.tsv \
	  $(REVB3_SYNTH)/channelizer.v $(REVB3_SYNTH)/reports/registers.tsv $(REVB3_PATCH) $(CELL_LIB_TYP)
	$(MAKE) --no-print-directory $(REVB3_PATCH)/cones_mapped.v
	python3 scripts/spare_map.py $(REVB3_PATCH)/cones_mapped.v $(REVB3_PATCH)/cones.map \
	  $(REVB2_RESULTS)/6_final.def $(REVB2_SPARES) $(REVB3_PATCH)

REVB3_PATCH_TCL ?= $(REVB3_PATCH)/patch.tcl

revb3: r25-synth-1.0 r25-synth-1.1 r25-synth-1.2 $(addprefix $(REVB2_RESULTS)/6_final.,odb sdc spef v def)
	$(MAKE) --no-print-directory revb3-cones
	mkdir -p $(REVB3_RESULTS)
	rm -f $(REVB3_RESULTS)/6_*
	$(REVB3_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/metal_eco.tcl RUN_LOG_NAME_STEM=6_metal \
	  ECO_SOURCE=$(REVB2_RESULTS) ECO_PATCH=$(abspath $(REVB3_PATCH_TCL)) CLK_PERIOD=8.51 SCAN_PORTS_FREE=1
	cp $(REVB2_RESULTS)/6_final.sdc $(REVB3_RESULTS)/6_1_fill.sdc
	cp $(REVB2_RESULTS)/6_final.sdc $(REVB3_RESULTS)/6_final.sdc
	$(REVB3_MAKE) do-6_report do-gds
	python3 scripts/eco_changes.py $(REVB2_RESULTS)/6_final.def $(REVB3_RESULTS)/6_final.def \
	  $(REVB3_REPORTS)/6_release_1.2 --label "Rev B3 against Rev B2"
	python3 scripts/eco_diff.py $(REVB2_RESULTS)/6_final.def $(REVB3_RESULTS)/6_final.def

# REV C

# Release 1.2's design laid out afresh at 8.51 ns in the die that the area bound allows,
# with its own floorplan hooks (flow/revc) and its own variant.
REVC_VARIANT := $(FLOW_VARIANT)_revc
REVC_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/channelizer/$(REVC_VARIANT)
REVC_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/channelizer/$(REVC_VARIANT)
REVC_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/channelizer/$(REVC_VARIANT)
REVC_SYNTH_DIR := build/revc/synth
REVC_NETLIST := $(REVC_SYNTH_DIR)/channelizer.v
REVC_ECO_VARIANT := $(REVC_VARIANT)_eco
REVC_ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/channelizer/$(REVC_ECO_VARIANT)
REVC_BRIDGE_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/channelizer/$(REVC_VARIANT)_bridge
REVC_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/revc/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(REVC_VARIANT) \
	OPENROAD_EXE=$(PNR_EXE) \
	SYNTH_NETLIST_FILES=$(abspath $(REVC_NETLIST)) \
	-o $(REVC_RESULTS)/1_2_yosys.v \
	-o $(REVC_RESULTS)/1_2_yosys.sdc

.PHONY: revc revc-synth revc-netlist revc-floorplan revc-place revc-cts revc-grt revc-route revc-final \
	revc-eco revc-report

revc: revc-synth
	$(MAKE) --no-print-directory revc-final
	$(MAKE) --no-print-directory revc-eco
	$(MAKE) --no-print-directory revc-bridge

revc-synth: eco12-sources
	$(MAKE) --no-print-directory synth RTL_FILES="$(ECO12_RTL_FILES)" SYNTH_DIR=$(REVC_SYNTH_DIR) \
	  SYNTH_SCRIPT=tools/synth_area.tcl

revc-netlist: $(REVC_NETLIST) constraints/func.sdc
	mkdir -p $(REVC_RESULTS)
	if cmp -s $(REVC_NETLIST) $(REVC_RESULTS)/1_2_yosys.v && \
	    cmp -s constraints/func.sdc $(REVC_RESULTS)/1_2_yosys.sdc; then \
	  touch $(REVC_RESULTS)/1_2_yosys.v; \
	else \
	  rm -f $(REVC_RESULTS)/[1-6]_*; \
	  cp $(REVC_NETLIST) $(REVC_RESULTS)/1_2_yosys.v; \
	  cp constraints/func.sdc $(REVC_RESULTS)/1_2_yosys.sdc; \
	fi

revc-floorplan revc-place revc-cts revc-grt revc-route revc-final: revc-%: revc-netlist
	$(REVC_MAKE) $*

# The last setup and hold misses are mended on the routed database by the rounds of Rev B
# (sizing, then delay cells, with sign-off's margins), at 8.51 ns, into the ECO variant,
# whose final files are the layout that is signed off.
REVC_ECO_MAKE = $(REVC_MAKE) FLOW_VARIANT=$(REVC_ECO_VARIANT)

revc-eco: $(addprefix $(REVC_RESULTS)/6_final.,odb sdc spef)
	mkdir -p $(REVC_ECO_RESULTS)
	rm -f $(REVC_ECO_RESULTS)/6_*
	$(REVC_ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/revb_eco.tcl RUN_LOG_NAME_STEM=6_revc_eco \
	  ECO_SOURCE=$(REVC_RESULTS) ECO_STEM=6_revc_eco ECO_LABEL="Rev C" ECO_BASE_LABEL="Rev C flow" \
	  SCAN_PORTS_FREE=1
	cp $(REVC_RESULTS)/6_final.sdc $(REVC_ECO_RESULTS)/6_1_fill.sdc
	cp $(REVC_RESULTS)/6_final.sdc $(REVC_ECO_RESULTS)/6_final.sdc
	$(REVC_ECO_MAKE) do-6_report do-gds
	python3 scripts/eco_diff.py $(REVC_RESULTS)/6_final.def $(REVC_ECO_RESULTS)/6_final.def

# Figures of one saved stage of Rev C at 8.51 ns, as sign-off reads the constraints, and
# its clock report. REVC_STAGE_VARIANT picks the ECO variant.
REVC_STAGE_VARIANT ?= $(REVC_VARIANT)

revc-report:
	$(REVC_MAKE) FLOW_VARIANT=$(REVC_STAGE_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl \
	  RUN_LOG_NAME_STEM=$(STAGE)_figures_8.51 STAGE=$(STAGE) SLACK_MARGIN=0.08 SCAN_PORTS_FREE=0
	$(REVC_MAKE) FLOW_VARIANT=$(REVC_STAGE_VARIANT) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl \
	  RUN_LOG_NAME_STEM=$(STAGE)_clocks STAGE=$(STAGE) SCAN_PORTS_FREE=0

# Rev C's pictures: the routed layout, and the congestion at global routing drawn from the
# router's own gcell grid.
AREA_LEFS = --lef $(CELL_DIR)/lef/sg13g2_stdcell.lef \
	--lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
	--lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

.PHONY: revc-pictures revc-area revc-checks

# The grid's capacity, blocked tracks and usage of every gcell and layer, read from the
# global-route database of one variant ($(1): make command, $(2) reports, $(3) logs), then
# drawn over the floorplan as the viewer's routing congestion heat map ($(4) DEF, $(5) PNG).
define congestion_picture
	$(1) run RUN_SCRIPT=$(CURDIR)/scripts/congestion_grid.tcl RUN_LOG_NAME_STEM=5_congestion_grid \
	  NUM_CORES=4 CONGESTION_GRID=$(2)/5_congestion_grid.csv
	sed -n '/^Gcell grid/,$$p' $(3)/5_congestion_grid.log > $(2)/5_congestion.txt
	cat $(2)/5_congestion.txt
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(4) CONGESTION_GRID=$(2)/5_congestion_grid.csv LAYOUT_PICTURE=$(5) \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl
endef

revc-pictures: $(REVC_BRIDGE_RESULTS)/6_final.def $(REVC_RESULTS)/5_1_grt.odb $(REVC_RESULTS)/4_cts.def
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(REVC_BRIDGE_RESULTS)/6_final.def LAYOUT_PICTURE=doc/layout_revc.png \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl
	$(call congestion_picture,$(REVC_MAKE),$(REVC_REPORTS),$(REVC_LOGS),$(REVC_RESULTS)/4_cts.def,doc/congestion_revc.png)

# Cell area by unit of Rev C's netlist, and by unit and region at placement and routed.
revc-area: $(REVC_NETLIST) $(REVC_RESULTS)/3_place.def $(REVC_BRIDGE_RESULTS)/6_final.def
	python3 scripts/unit_area.py $(AREA_LEFS) --netlist $(REVC_NETLIST) --out $(REVC_REPORTS)/area_netlist.txt
	python3 scripts/unit_area.py $(AREA_LEFS) --def $(REVC_RESULTS)/3_place.def --out $(REVC_REPORTS)/area_placed.txt
	python3 scripts/unit_area.py $(AREA_LEFS) --def $(REVC_BRIDGE_RESULTS)/6_final.def --out $(REVC_REPORTS)/area_routed.txt

# The floorplan and scan check of Rev C against its own bars: at the floorplan, placed and
# routed.
revc-checks: $(REVC_RESULTS)/2_floorplan.def $(REVC_RESULTS)/3_place.def $(REVC_BRIDGE_RESULTS)/6_final.def
	CHECK_REVISION=C CHECK_FLOORPLAN=1 PLACED_DEF=$(REVC_RESULTS)/2_floorplan.def \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	CHECK_REVISION=C PLACED_DEF=$(REVC_RESULTS)/3_place.def openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	CHECK_REVISION=C CHECK_ROUTED=1 PLACED_DEF=$(REVC_BRIDGE_RESULTS)/6_final.def \
	  SCAN_ECO_FLOPS=$$(sed -n 's/^new registers *//p' $(R25_SRC)/patch_revc/patch.txt) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# REV D

# Rev C's function, die, pins and grid laid out afresh at 8.00 ns from Rev C's netlist,
# with its own hooks (flow/revd) and its own variant. The pins are read from Rev C's final
# layout, so Rev D follows it.
REVD_VARIANT := $(FLOW_VARIANT)_revd
REVD_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/channelizer/$(REVD_VARIANT)
REVD_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/channelizer/$(REVD_VARIANT)
REVD_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/channelizer/$(REVD_VARIANT)
REVD_NETLIST := $(REVC_NETLIST)
REVD_PIN_DEF := $(REVC_ECO_RESULTS)/6_final.def
REVD_ECO_VARIANT := $(REVD_VARIANT)_eco
REVD_ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/channelizer/$(REVD_ECO_VARIANT)
REVD_BRIDGE_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/channelizer/$(REVD_VARIANT)_bridge
REVD_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/revd/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(REVD_VARIANT) \
	OPENROAD_EXE=$(PNR_EXE) \
	SYNTH_NETLIST_FILES=$(abspath $(REVD_NETLIST)) \
	PIN_SOURCE_DEF=$(abspath $(REVD_PIN_DEF)) \
	-o $(REVD_RESULTS)/1_2_yosys.v \
	-o $(REVD_RESULTS)/1_2_yosys.sdc

.PHONY: revd revd-netlist revd-floorplan revd-place revd-cts revd-grt revd-route revd-final revd-eco \
	revd-report

revd: revc-synth
	$(MAKE) --no-print-directory revd-final
	$(MAKE) --no-print-directory revd-eco
	$(MAKE) --no-print-directory revd-bridge

# The stages are redone when the netlist, the constraints or Rev C's pins change.
revd-netlist: $(REVD_NETLIST) constraints/func.sdc $(REVD_PIN_DEF)
	mkdir -p $(REVD_RESULTS)
	sed -n '/^PINS /,/^END PINS/p' $(REVD_PIN_DEF) > $(REVD_RESULTS)/pins_revc.new
	if cmp -s $(REVD_NETLIST) $(REVD_RESULTS)/1_2_yosys.v && \
	    cmp -s constraints/func.sdc $(REVD_RESULTS)/1_2_yosys.sdc && \
	    cmp -s $(REVD_RESULTS)/pins_revc.new $(REVD_RESULTS)/pins_revc.def; then \
	  touch $(REVD_RESULTS)/1_2_yosys.v; \
	else \
	  rm -f $(REVD_RESULTS)/[1-6]_*; \
	  cp $(REVD_NETLIST) $(REVD_RESULTS)/1_2_yosys.v; \
	  cp constraints/func.sdc $(REVD_RESULTS)/1_2_yosys.sdc; \
	  mv $(REVD_RESULTS)/pins_revc.new $(REVD_RESULTS)/pins_revc.def; \
	fi
	rm -f $(REVD_RESULTS)/pins_revc.new

revd-floorplan: revd-netlist
	$(REVD_MAKE) floorplan

# The flow's pin placement step is taken by a copy of the database, as the flow itself does
# when a footprint fixes the pins, so that the pin placer never runs.
revd-place: revd-floorplan
	$(REVD_MAKE) $(REVD_RESULTS)/3_1_place_gp_skip_io.odb
	test $(REVD_RESULTS)/3_2_place_iop.odb -nt $(REVD_RESULTS)/3_1_place_gp_skip_io.odb || \
	  { cp $(REVD_RESULTS)/3_1_place_gp_skip_io.odb $(REVD_RESULTS)/3_2_place_iop.odb; \
	    rm -f $(REVD_LOGS)/3_2_place_iop.*; }
	$(REVD_MAKE) place

revd-cts revd-grt revd-route revd-final: revd-%: revd-place
	$(REVD_MAKE) $*

# The last setup and hold misses are mended on the routed database by the Rev B rounds at
# 8.00 ns, into the ECO variant, whose final files are the layout that is signed off.
REVD_ECO_MAKE = $(REVD_MAKE) FLOW_VARIANT=$(REVD_ECO_VARIANT)

revd-eco: $(addprefix $(REVD_RESULTS)/6_final.,odb sdc spef)
	mkdir -p $(REVD_ECO_RESULTS)
	rm -f $(REVD_ECO_RESULTS)/6_*
	$(REVD_ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/revb_eco.tcl RUN_LOG_NAME_STEM=6_revd_eco \
	  ECO_SOURCE=$(REVD_RESULTS) ECO_STEM=6_revd_eco ECO_LABEL="Rev D" ECO_BASE_LABEL="Rev D flow" \
	  SCAN_PORTS_FREE=1
	cp $(REVD_RESULTS)/6_final.sdc $(REVD_ECO_RESULTS)/6_1_fill.sdc
	cp $(REVD_RESULTS)/6_final.sdc $(REVD_ECO_RESULTS)/6_final.sdc
	$(REVD_ECO_MAKE) do-6_report do-gds
	python3 scripts/eco_diff.py $(REVD_RESULTS)/6_final.def $(REVD_ECO_RESULTS)/6_final.def

# Figures of one saved stage of Rev D at 8.00 ns, as sign-off reads the constraints, and
# its clock report. REVD_STAGE_VARIANT picks the ECO variant.
REVD_STAGE_VARIANT ?= $(REVD_VARIANT)

revd-report:
	$(REVD_MAKE) FLOW_VARIANT=$(REVD_STAGE_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl \
	  RUN_LOG_NAME_STEM=$(STAGE)_figures_8.00 STAGE=$(STAGE) SLACK_MARGIN=0.08 SCAN_PORTS_FREE=0
	$(REVD_MAKE) FLOW_VARIANT=$(REVD_STAGE_VARIANT) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl \
	  RUN_LOG_NAME_STEM=$(STAGE)_clocks STAGE=$(STAGE) SCAN_PORTS_FREE=0

.PHONY: revd-pictures revd-area revd-checks

revd-pictures: $(REVD_BRIDGE_RESULTS)/6_final.def $(REVD_RESULTS)/5_1_grt.odb $(REVD_RESULTS)/4_cts.def
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(REVD_BRIDGE_RESULTS)/6_final.def LAYOUT_PICTURE=doc/layout_revd.png \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl
	$(call congestion_picture,$(REVD_MAKE),$(REVD_REPORTS),$(REVD_LOGS),$(REVD_RESULTS)/4_cts.def,doc/congestion_revd.png)

# Cell area by unit and region of Rev D at placement and routed.
revd-area: $(REVD_RESULTS)/3_place.def $(REVD_BRIDGE_RESULTS)/6_final.def
	python3 scripts/unit_area.py $(AREA_LEFS) --def $(REVD_RESULTS)/3_place.def --out $(REVD_REPORTS)/area_placed.txt
	python3 scripts/unit_area.py $(AREA_LEFS) --def $(REVD_BRIDGE_RESULTS)/6_final.def --out $(REVD_REPORTS)/area_routed.txt

# The floorplan and scan check of Rev D against Rev C's bars: at the floorplan, placed and
# routed.
revd-checks: $(REVD_RESULTS)/2_floorplan.def $(REVD_RESULTS)/3_place.def $(REVD_BRIDGE_RESULTS)/6_final.def
	CHECK_REVISION=C CHECK_FLOORPLAN=1 PLACED_DEF=$(REVD_RESULTS)/2_floorplan.def \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	CHECK_REVISION=C PLACED_DEF=$(REVD_RESULTS)/3_place.def openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	CHECK_REVISION=C CHECK_ROUTED=1 PLACED_DEF=$(REVD_BRIDGE_RESULTS)/6_final.def \
	  SCAN_ECO_FLOPS=$$(sed -n 's/^new registers *//p' $(R25_SRC)/patch_revd/patch.txt) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# REV E

# Rev D's function, clock and abstract within Rev C's power. The third patch gates the clocks
# of the register banks that load rarely and writes two of the forward transform's delay lines
# as addressed lines. It is applied after the other two to a copy of the sources, and the
# result is synthesized as Rev C's netlist is.
REVE_PATCH := eco/low_power.patch
REVE_SRC := build/release_2.2
REVE_RTL_FILES = $(patsubst rtl/%,$(REVE_SRC)/rtl/%,$(RTL_FILES))
REVE_SYNTH_DIR := build/reve/synth
REVE_NETLIST := $(REVE_SYNTH_DIR)/channelizer.v

.PHONY: reve-sources reve-synth

reve-sources:
	rm -rf $(REVE_SRC).new
	mkdir -p $(REVE_SRC).new $(REVE_SRC)
	cp -r rtl tb $(REVE_SRC).new/
	patch -p1 -s -d $(REVE_SRC).new < $(ECO_PATCH)
	patch -p1 -s -d $(REVE_SRC).new < $(ECO12_PATCH)
	patch -p1 -s -d $(REVE_SRC).new < $(REVE_PATCH)
	rsync -rc $(REVE_SRC).new/ $(REVE_SRC)/
	rm -rf $(REVE_SRC).new

reve-synth: reve-sources
	$(MAKE) --no-print-directory synth RTL_FILES="$(REVE_RTL_FILES)" SYNTH_DIR=$(REVE_SYNTH_DIR) \
	  SYNTH_SCRIPT=tools/synth_area.tcl

# The layout follows Rev D's flow with Rev E's own hooks (flow/reve), from Rev E's netlist, in
# its own variant, with the pins of Rev C's final layout.
REVE_VARIANT := $(FLOW_VARIANT)_reve
REVE_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/channelizer/$(REVE_VARIANT)
REVE_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/channelizer/$(REVE_VARIANT)
REVE_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/channelizer/$(REVE_VARIANT)
REVE_PIN_DEF := $(REVC_ECO_RESULTS)/6_final.def
REVE_ECO_VARIANT := $(REVE_VARIANT)_eco
REVE_ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/channelizer/$(REVE_ECO_VARIANT)
REVE_BRIDGE_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/channelizer/$(REVE_VARIANT)_bridge
REVE_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/reve/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(REVE_VARIANT) \
	OPENROAD_EXE=$(PNR_EXE) \
	SYNTH_NETLIST_FILES=$(abspath $(REVE_NETLIST)) \
	PIN_SOURCE_DEF=$(abspath $(REVE_PIN_DEF)) \
	-o $(REVE_RESULTS)/1_2_yosys.v \
	-o $(REVE_RESULTS)/1_2_yosys.sdc

.PHONY: reve reve-netlist reve-floorplan reve-place reve-cts reve-grt reve-route reve-final reve-eco \
	reve-report reve-pictures reve-area reve-checks

reve: reve-synth
	$(MAKE) --no-print-directory reve-final
	$(MAKE) --no-print-directory reve-eco
	$(MAKE) --no-print-directory reve-bridge

# The stages are redone when the netlist, the constraints or Rev C's pins change.
reve-netlist: $(REVE_NETLIST) constraints/func.sdc $(REVE_PIN_DEF)
	mkdir -p $(REVE_RESULTS)
	sed -n '/^PINS /,/^END PINS/p' $(REVE_PIN_DEF) > $(REVE_RESULTS)/pins_revc.new
	if cmp -s $(REVE_NETLIST) $(REVE_RESULTS)/1_2_yosys.v && \
	    cmp -s constraints/func.sdc $(REVE_RESULTS)/1_2_yosys.sdc && \
	    cmp -s $(REVE_RESULTS)/pins_revc.new $(REVE_RESULTS)/pins_revc.def; then \
	  touch $(REVE_RESULTS)/1_2_yosys.v; \
	else \
	  rm -f $(REVE_RESULTS)/[1-6]_*; \
	  cp $(REVE_NETLIST) $(REVE_RESULTS)/1_2_yosys.v; \
	  cp constraints/func.sdc $(REVE_RESULTS)/1_2_yosys.sdc; \
	  mv $(REVE_RESULTS)/pins_revc.new $(REVE_RESULTS)/pins_revc.def; \
	fi
	rm -f $(REVE_RESULTS)/pins_revc.new

reve-floorplan: reve-netlist
	$(REVE_MAKE) floorplan

# The pin placement step is taken by a copy of the database, as for Rev D.
reve-place: reve-floorplan
	$(REVE_MAKE) $(REVE_RESULTS)/3_1_place_gp_skip_io.odb
	test $(REVE_RESULTS)/3_2_place_iop.odb -nt $(REVE_RESULTS)/3_1_place_gp_skip_io.odb || \
	  { cp $(REVE_RESULTS)/3_1_place_gp_skip_io.odb $(REVE_RESULTS)/3_2_place_iop.odb; \
	    rm -f $(REVE_LOGS)/3_2_place_iop.*; }
	$(REVE_MAKE) place

reve-cts reve-grt reve-route reve-final: reve-%: reve-place
	$(REVE_MAKE) $*

# The Rev B rounds at 8.00 ns on the routed database, into the ECO variant that is signed off.
REVE_ECO_MAKE = $(REVE_MAKE) FLOW_VARIANT=$(REVE_ECO_VARIANT)

reve-eco: $(addprefix $(REVE_RESULTS)/6_final.,odb sdc spef)
	mkdir -p $(REVE_ECO_RESULTS)
	rm -f $(REVE_ECO_RESULTS)/6_*
	$(REVE_ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/revb_eco.tcl RUN_LOG_NAME_STEM=6_reve_eco \
	  ECO_SOURCE=$(REVE_RESULTS) ECO_STEM=6_reve_eco ECO_LABEL="Rev E" ECO_BASE_LABEL="Rev E flow" \
	  SCAN_PORTS_FREE=1
	cp $(REVE_RESULTS)/6_final.sdc $(REVE_ECO_RESULTS)/6_1_fill.sdc
	cp $(REVE_RESULTS)/6_final.sdc $(REVE_ECO_RESULTS)/6_final.sdc
	$(REVE_ECO_MAKE) do-6_report do-gds
	python3 scripts/eco_diff.py $(REVE_RESULTS)/6_final.def $(REVE_ECO_RESULTS)/6_final.def

REVE_STAGE_VARIANT ?= $(REVE_VARIANT)

reve-report:
	$(REVE_MAKE) FLOW_VARIANT=$(REVE_STAGE_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl \
	  RUN_LOG_NAME_STEM=$(STAGE)_figures_8.00 STAGE=$(STAGE) SLACK_MARGIN=0.08 SCAN_PORTS_FREE=0
	$(REVE_MAKE) FLOW_VARIANT=$(REVE_STAGE_VARIANT) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl \
	  RUN_LOG_NAME_STEM=$(STAGE)_clocks STAGE=$(STAGE) SCAN_PORTS_FREE=0

reve-pictures: $(REVE_BRIDGE_RESULTS)/6_final.def $(REVE_RESULTS)/5_1_grt.odb $(REVE_RESULTS)/4_cts.def
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(REVE_BRIDGE_RESULTS)/6_final.def LAYOUT_PICTURE=doc/layout_reve.png \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl
	$(call congestion_picture,$(REVE_MAKE),$(REVE_REPORTS),$(REVE_LOGS),$(REVE_RESULTS)/4_cts.def,doc/congestion_reve.png)

reve-area: $(REVE_NETLIST) $(REVE_RESULTS)/3_place.def $(REVE_BRIDGE_RESULTS)/6_final.def
	python3 scripts/unit_area.py $(AREA_LEFS) --netlist $(REVE_NETLIST) --out $(REVE_REPORTS)/area_netlist.txt
	python3 scripts/unit_area.py $(AREA_LEFS) --def $(REVE_RESULTS)/3_place.def --out $(REVE_REPORTS)/area_placed.txt
	python3 scripts/unit_area.py $(AREA_LEFS) --def $(REVE_BRIDGE_RESULTS)/6_final.def --out $(REVE_REPORTS)/area_routed.txt

# Rev C's pins for CI's Rev E placement, which has no Rev C layout: the units and the PINS
# section of Rev C's final DEF, committed. make revc-pins-check compares the committed file
# with the one that make revc-pins writes from the final DEF of a Rev C layout.
REVC_PINS := flow/reve/revc_pins.def
REVC_PINS_SOURCE ?= $(REVC_ECO_RESULTS)/6_final.def

.PHONY: revc-pins revc-pins-check build/revc_pins.def

revc-pins:
	$(MAKE) --no-print-directory build/revc_pins.def
	cp build/revc_pins.def $(REVC_PINS)

revc-pins-check:
	$(MAKE) --no-print-directory build/revc_pins.def
	cmp build/revc_pins.def $(REVC_PINS)
	@echo "revc-pins-check: $(REVC_PINS) equals the pins of $(REVC_PINS_SOURCE)"

build/revc_pins.def: $(REVC_PINS_SOURCE)
	{ echo "# Generated by make revc-pins from Rev C's final DEF: its units and PINS section."; \
	  sed -n '/^VERSION /p; /^DESIGN /p; /^UNITS /p' $(REVC_PINS_SOURCE); \
	  sed -n '/^PINS /,/^END PINS/p' $(REVC_PINS_SOURCE); \
	  echo "END DESIGN"; } > $@.new
	grep -q '^END PINS' $@.new || { echo "revc-pins: no PINS section in $(REVC_PINS_SOURCE)" >&2; exit 1; }
	mv $@.new $@

reve-checks: $(REVE_RESULTS)/2_floorplan.def $(REVE_RESULTS)/3_place.def $(REVE_BRIDGE_RESULTS)/6_final.def
	CHECK_REVISION=C CHECK_FLOORPLAN=1 PLACED_DEF=$(REVE_RESULTS)/2_floorplan.def \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	CHECK_REVISION=C PLACED_DEF=$(REVE_RESULTS)/3_place.def openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	CHECK_REVISION=C CHECK_ROUTED=1 PLACED_DEF=$(REVE_BRIDGE_RESULTS)/6_final.def \
	  SCAN_ECO_FLOPS=$$(sed -n 's/^new registers *//p' $(R25_SRC)/patch_reve/patch.txt) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# REV E1

# Release 2.3 mends a reset race in the register bridge: its transfer logic is cleared from a
# copy of presetn whose assertion is synchronized too. The fourth patch is applied after the
# other three to a copy of the sources, the copy is synthesized as Rev E's netlist is, and
# Rev E1 is Rev E's signed-off layout with the change laid in by the functional ECO of
# release 1.1, then Rev E's rounds at 8.00 ns, the flow's final step and the GDS merge.
REVE1_PATCH := eco/apb_reset.patch
REVE1_SRC := build/release_2.3
REVE1_RTL_FILES = $(patsubst rtl/%,$(REVE1_SRC)/rtl/%,$(RTL_FILES))
REVE1_SYNTH_DIR := build/reve1/synth
REVE1_NETLIST := $(REVE1_SYNTH_DIR)/channelizer.v
REVE1_NETLIST_PATCH := $(REVE1_SRC)/patch_reve1
REVE1_VARIANT := $(FLOW_VARIANT)_reve1
REVE1_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/channelizer/$(REVE1_VARIANT)
REVE1_BRIDGE_VARIANT := $(REVE1_VARIANT)_bridge
REVE1_BRIDGE_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/channelizer/$(REVE1_BRIDGE_VARIANT)
REVE1_BRIDGE_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/channelizer/$(REVE1_BRIDGE_VARIANT)
REVE1_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/channelizer/$(REVE1_VARIANT)
REVE1_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/channelizer/$(REVE1_VARIANT)
REVE1_MAKE = $(REVE_MAKE) FLOW_VARIANT=$(REVE1_VARIANT) NUM_CORES=4

.PHONY: reve1-sources reve1-synth reve1 reve1-eco reve1-report reve1-picture reve1-checks

reve1-sources:
	rm -rf $(REVE1_SRC).new
	mkdir -p $(REVE1_SRC).new $(REVE1_SRC)
	cp -r rtl tb $(REVE1_SRC).new/
	patch -p1 -s -d $(REVE1_SRC).new < $(ECO_PATCH)
	patch -p1 -s -d $(REVE1_SRC).new < $(ECO12_PATCH)
	patch -p1 -s -d $(REVE1_SRC).new < $(REVE_PATCH)
	patch -p1 -s -d $(REVE1_SRC).new < $(REVE1_PATCH)
	rsync -rc $(REVE1_SRC).new/ $(REVE1_SRC)/
	rm -rf $(REVE1_SRC).new

reve1-synth: reve1-sources
	$(MAKE) --no-print-directory synth RTL_FILES="$(REVE1_RTL_FILES)" SYNTH_DIR=$(REVE1_SYNTH_DIR) \
	  SYNTH_SCRIPT=tools/synth_area.tcl

reve1: reve1-synth
	$(MAKE) --no-print-directory reve1-eco
	$(MAKE) --no-print-directory reve1-bridge

reve1-eco: $(REVE1_NETLIST) $(addprefix $(REVE_ECO_RESULTS)/6_final.,odb sdc spef v def)
	python3 scripts/eco_netlist.py $(REVE_ECO_RESULTS)/6_final.v $(REVE_SYNTH_DIR)/reports/registers.tsv \
	  $(REVE1_NETLIST) $(REVE1_SYNTH_DIR)/reports/registers.tsv $(REVE1_NETLIST_PATCH) $(CELL_LIB_TYP)
	mkdir -p $(REVE1_RESULTS)
	rm -f $(REVE1_RESULTS)/6_*
	$(REVE1_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/functional_eco.tcl RUN_LOG_NAME_STEM=6_patch \
	  ECO_SOURCE=$(REVE_ECO_RESULTS) ECO_PATCH=$(abspath $(REVE1_NETLIST_PATCH))/patch.tcl \
	  CLK_PERIOD=8.00 SCAN_PORTS_FREE=1
	$(REVE1_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/revb_eco.tcl RUN_LOG_NAME_STEM=6_rounds \
	  ECO_SOURCE=$(REVE1_RESULTS) ECO_START=6_patch ECO_STEM=6_rounds ECO_TOUCHED_LIMIT=1.0 \
	  ECO_LABEL="Rev E1" ECO_BASE_LABEL="Rev E1 patch" CLK_PERIOD=8.00 SCAN_PORTS_FREE=1
	cp $(REVE_ECO_RESULTS)/6_final.sdc $(REVE1_RESULTS)/6_1_fill.sdc
	cp $(REVE_ECO_RESULTS)/6_final.sdc $(REVE1_RESULTS)/6_final.sdc
	$(REVE1_MAKE) do-6_report do-gds
	python3 scripts/eco_changes.py $(REVE_ECO_RESULTS)/6_final.def $(REVE1_RESULTS)/6_final.def \
	  $(REVE1_REPORTS)/6_release_2.3 --label "Rev E1 against Rev E"
	python3 scripts/eco_diff.py $(REVE_ECO_RESULTS)/6_final.def $(REVE1_RESULTS)/6_final.def

reve1-report:
	$(REVE1_MAKE) FLOW_VARIANT=$(REVE1_BRIDGE_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl \
	  RUN_LOG_NAME_STEM=6_final_figures_8.00 STAGE=6_final SLACK_MARGIN=0.08 SCAN_PORTS_FREE=0
	$(REVE1_MAKE) FLOW_VARIANT=$(REVE1_BRIDGE_VARIANT) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl \
	  RUN_LOG_NAME_STEM=6_final_clocks STAGE=6_final SCAN_PORTS_FREE=0

reve1-picture: $(REVE1_BRIDGE_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$< LAYOUT_PICTURE=doc/layout_reve1.png \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl

reve1-checks: $(REVE1_BRIDGE_RESULTS)/6_final.def
	CHECK_REVISION=C CHECK_ROUTED=1 PLACED_DEF=$< \
	  SCAN_ECO_FLOPS=$$(( $$(sed -n 's/^new registers *//p' $(REVE1_NETLIST_PATCH)/patch.txt) + \
	    $$(sed -n 's/^new registers *//p' $(R25_SRC)/patch_reve1/patch.txt) )) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# RELEASE 2.5

# The bridge of every revision takes three patches after the design's own: the transfer reset
# (eco/apb_reset.patch), the held words that follow the bus while the bridge is idle with the
# request one pclk edge after the take (eco/apb_request.patch), and the end with an error of a
# transfer that meets a core reset after its take (eco/apb_core_reset.patch). Each released
# design gets a copy under R25_SRC with them applied.
BRIDGE_PATCHES_2.3 := eco/apb_reset.patch
BRIDGE_PATCHES_2.4 := $(BRIDGE_PATCHES_2.3) eco/apb_request.patch
R25_PATCHES := $(BRIDGE_PATCHES_2.4) eco/apb_core_reset.patch
R25_RELEASE_PATCHES_1.0 :=
R25_RELEASE_PATCHES_1.1 := $(ECO_PATCH)
R25_RELEASE_PATCHES_1.2 := $(ECO_PATCH) $(ECO12_PATCH)
R25_RELEASE_PATCHES_2.2 := $(ECO_PATCH) $(ECO12_PATCH) $(REVE_PATCH)
r25_rtl = $(patsubst rtl/%,$(R25_SRC)/$(1)/rtl/%,$(RTL_FILES))

.PHONY: r25-sources r25-synth

r25-sources: r25-sources-1.0 r25-sources-1.1 r25-sources-1.2 r25-sources-2.2

r25-sources-%:
	rm -rf $(R25_SRC)/$*.new
	mkdir -p $(R25_SRC)/$*.new $(R25_SRC)/$*
	cp -r rtl tb $(R25_SRC)/$*.new/
	for patch in $(R25_RELEASE_PATCHES_$*) $(R25_PATCHES); do \
	  patch -p1 -s -d $(R25_SRC)/$*.new < $$patch || exit 1; \
	done
	rsync -rc $(R25_SRC)/$*.new/ $(R25_SRC)/$*/
	rm -rf $(R25_SRC)/$*.new

# Reference netlists of the ECOs, each synthesized as the netlist of the layout it changes:
# Rev A's line with the default script (1.0 for Rev A, 1.1 for Rev A1 and B1, 1.2 for Rev B3's
# cones), Rev C and Rev D with Rev C's script, Rev E and Rev E1 with Rev E's.
R25_SYNTH_REVC := build/r25_revc/synth
R25_SYNTH_REVE := build/r25_reve/synth

r25-synth: r25-synth-1.0 r25-synth-1.1 r25-synth-1.2 r25-synth-revc r25-synth-reve

r25-synth-1.0 r25-synth-1.1 r25-synth-1.2: r25-synth-%: r25-sources-%
	$(MAKE) --no-print-directory synth RTL_FILES="$(call r25_rtl,$*)" SYNTH_DIR=$(R25_SRC)/$*/synth

r25-synth-revc: r25-sources-1.2
	$(MAKE) --no-print-directory synth RTL_FILES="$(call r25_rtl,1.2)" SYNTH_DIR=$(R25_SYNTH_REVC) \
	  SYNTH_SCRIPT=tools/synth_area.tcl

r25-synth-reve: r25-sources-2.2
	$(MAKE) --no-print-directory synth RTL_FILES="$(call r25_rtl,2.2)" SYNTH_DIR=$(R25_SYNTH_REVE) \
	  SYNTH_SCRIPT=tools/synth_area.tcl

# The bridge ECO on one signed-off layout (BRIDGE_BASE) at its clock, as release 1.1's
# functional ECO: the netlist patch against the reference netlist, the patch placed, clocked,
# stitched, repaired and routed, the timing rounds, the flow's final step and GDS merge, and the
# change list. The layout's registers are named by the syntheses of every netlist it was made
# from (BRIDGE_REGISTERS). BRIDGE_FLOW names the flow call of the revision's own settings.
BRIDGE_VARIANT = $(FLOW_VARIANT)_$(BRIDGE_REVISION)_bridge
BRIDGE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/channelizer/$(BRIDGE_VARIANT)
BRIDGE_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/channelizer/$(BRIDGE_VARIANT)
BRIDGE_MAKE = $($(BRIDGE_FLOW)) FLOW_VARIANT=$(BRIDGE_VARIANT) NUM_CORES=4
BRIDGE_PATCH = $(R25_SRC)/patch_$(BRIDGE_REVISION)
bridge_changes = $(addprefix $(FLOW_WORK)/reports/ihp-sg13g2/channelizer/$(FLOW_VARIANT)_$(1)_bridge/6_release_2.5_,changes.txt touched.txt)

.PHONY: bridge-eco reva revc-bridge revd-bridge reve-bridge reve1-bridge

bridge-eco: $(BRIDGE_SYNTH)/channelizer.v $(addprefix $(BRIDGE_BASE)/6_final.,odb sdc spef v def)
	mkdir -p $(BRIDGE_PATCH)
	cat $(BRIDGE_REGISTERS) > $(BRIDGE_PATCH)/layout_registers.tsv
	python3 scripts/eco_netlist.py --prefix bridge_ $(BRIDGE_BASE)/6_final.v $(BRIDGE_PATCH)/layout_registers.tsv \
	  $(BRIDGE_SYNTH)/channelizer.v $(BRIDGE_SYNTH)/reports/registers.tsv $(BRIDGE_PATCH) $(CELL_LIB_TYP)
	mkdir -p $(BRIDGE_RESULTS)
	rm -f $(BRIDGE_RESULTS)/6_*
	$(BRIDGE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/functional_eco.tcl RUN_LOG_NAME_STEM=6_patch \
	  ECO_SOURCE=$(abspath $(BRIDGE_BASE)) ECO_PATCH=$(abspath $(BRIDGE_PATCH))/patch.tcl \
	  CLK_PERIOD=$(BRIDGE_PERIOD) SCAN_PORTS_FREE=1
	$(BRIDGE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/revb_eco.tcl RUN_LOG_NAME_STEM=6_rounds \
	  ECO_SOURCE=$(BRIDGE_RESULTS) ECO_START=6_patch ECO_STEM=6_rounds ECO_TOUCHED_LIMIT=1.0 \
	  ECO_LABEL="$(BRIDGE_LABEL)" ECO_BASE_LABEL="$(BRIDGE_LABEL) patch" CLK_PERIOD=$(BRIDGE_PERIOD) \
	  SCAN_PORTS_FREE=1
	cp $(BRIDGE_BASE)/6_final.sdc $(BRIDGE_RESULTS)/6_1_fill.sdc
	cp $(BRIDGE_BASE)/6_final.sdc $(BRIDGE_RESULTS)/6_final.sdc
	$(BRIDGE_MAKE) do-6_report do-gds
	python3 scripts/eco_changes.py $(BRIDGE_BASE)/6_final.def $(BRIDGE_RESULTS)/6_final.def \
	  $(BRIDGE_REPORTS)/6_release_2.5 --label "$(BRIDGE_LABEL) against $(BRIDGE_BASE_LABEL)"
	python3 scripts/eco_diff.py $(BRIDGE_BASE)/6_final.def $(BRIDGE_RESULTS)/6_final.def

reva: r25-synth-1.0
	$(MAKE) --no-print-directory bridge-eco BRIDGE_REVISION=reva BRIDGE_BASE=$(ECO_RESULTS) \
	  BRIDGE_REGISTERS="$(SYNTH_DIR)/reports/registers.tsv" BRIDGE_SYNTH=$(R25_SRC)/1.0/synth \
	  BRIDGE_FLOW=FLOW_MAKE BRIDGE_PERIOD=8.85 BRIDGE_LABEL="Rev A" BRIDGE_BASE_LABEL="Rev A of release 1.0"

revc-bridge: r25-synth-revc
	$(MAKE) --no-print-directory bridge-eco BRIDGE_REVISION=revc BRIDGE_BASE=$(REVC_ECO_RESULTS) \
	  BRIDGE_REGISTERS="$(REVC_SYNTH_DIR)/reports/registers.tsv" BRIDGE_SYNTH=$(R25_SYNTH_REVC) \
	  BRIDGE_FLOW=REVC_MAKE BRIDGE_PERIOD=8.51 BRIDGE_LABEL="Rev C" BRIDGE_BASE_LABEL="Rev C of release 2.0"

revd-bridge: r25-synth-revc
	$(MAKE) --no-print-directory bridge-eco BRIDGE_REVISION=revd BRIDGE_BASE=$(REVD_ECO_RESULTS) \
	  BRIDGE_REGISTERS="$(REVC_SYNTH_DIR)/reports/registers.tsv" BRIDGE_SYNTH=$(R25_SYNTH_REVC) \
	  BRIDGE_FLOW=REVD_MAKE BRIDGE_PERIOD=8.00 BRIDGE_LABEL="Rev D" BRIDGE_BASE_LABEL="Rev D of release 2.1"

reve-bridge: r25-synth-reve
	$(MAKE) --no-print-directory bridge-eco BRIDGE_REVISION=reve BRIDGE_BASE=$(REVE_ECO_RESULTS) \
	  BRIDGE_REGISTERS="$(REVE_SYNTH_DIR)/reports/registers.tsv" BRIDGE_SYNTH=$(R25_SYNTH_REVE) \
	  BRIDGE_FLOW=REVE_MAKE BRIDGE_PERIOD=8.00 BRIDGE_LABEL="Rev E" BRIDGE_BASE_LABEL="Rev E of release 2.2"

reve1-bridge: r25-synth-reve
	$(MAKE) --no-print-directory bridge-eco BRIDGE_REVISION=reve1 BRIDGE_BASE=$(REVE1_RESULTS) \
	  BRIDGE_REGISTERS="$(REVE_SYNTH_DIR)/reports/registers.tsv $(REVE1_SYNTH_DIR)/reports/registers.tsv" \
	  BRIDGE_SYNTH=$(R25_SYNTH_REVE) BRIDGE_FLOW=REVE_MAKE BRIDGE_PERIOD=8.00 BRIDGE_LABEL="Rev E1" \
	  BRIDGE_BASE_LABEL="Rev E1 of release 2.3"

# The bridge's reset check: release 2.5's bridge must pass, and the bridges of releases 2.4,
# 2.3 and 2.2, which the layouts carried before it, must fail. The earlier bridges are made
# from the bridge file and their patches.
APB_RESET_DIR ?= build/apb_reset

.PHONY: apb-reset-check

apb-reset-check: r25-sources-2.2
	mkdir -p $(APB_RESET_DIR)
	scripts/apb_reset_check.sh $(R25_SRC)/2.2/rtl/apb_bridge.v $(APB_RESET_DIR)/mended
	for release in 2.4 2.3; do \
	  rm -rf $(APB_RESET_DIR)/bridge_$$release; \
	  mkdir -p $(APB_RESET_DIR)/bridge_$$release/rtl; \
	  cp rtl/apb_bridge.v $(APB_RESET_DIR)/bridge_$$release/rtl/; \
	  for patch in $(BRIDGE_PATCHES_2.4); do \
	    test $$release = 2.3 -a $$patch != eco/apb_reset.patch && continue; \
	    patch -p1 -s -d $(APB_RESET_DIR)/bridge_$$release < $$patch || exit 1; \
	  done; \
	done
	for release in 2.4 2.3 2.2; do \
	  bridge=$$(test $$release = 2.2 && echo rtl/apb_bridge.v || echo $(APB_RESET_DIR)/bridge_$$release/rtl/apb_bridge.v); \
	  if scripts/apb_reset_check.sh $$bridge $(APB_RESET_DIR)/release_$$release \
	      > $(APB_RESET_DIR)/release_$$release.log 2>&1; then \
	    cat $(APB_RESET_DIR)/release_$$release.log; \
	    echo "apb-reset-check: release $$release's bridge passed" >&2; exit 1; \
	  fi; \
	  grep -m 3 "FAIL" $(APB_RESET_DIR)/release_$$release.log || exit 1; \
	done
	@echo "apb-reset-check: the mended bridge passed, and the bridges of releases 2.4, 2.3 and 2.2 failed"

# Workload power of Rev C, Rev D and Rev E by group, unit and bank, summed from the instances
# of their sign-off power runs.
POWER_REVC ?= $(SIGNOFF_OUT)-revc
POWER_REVD ?= $(SIGNOFF_OUT)-revd
POWER_REVE ?= $(SIGNOFF_OUT)-reve
POWER_OUT ?= build/power_breakdown.txt

.PHONY: power-breakdown

power-breakdown:
	python3 scripts/power_breakdown.py $(AREA_LEFS) --run "Rev C=$(POWER_REVC)" --run "Rev D=$(POWER_REVD)" \
	  --run "Rev E=$(POWER_REVE)" --out $(POWER_OUT)
	cat $(POWER_OUT)

# Rev E's gate checks: every bench run and the slot order run with the unit checks and one
# check for each new clock gate, and each run's port record against release 1.2's.
GATE_DIR ?= build/gate_checks

.PHONY: gate-checks

gate-checks: r25-sources-2.2 r25-sources-1.2
	UNIT_DESIGN=eco/design_2.5_2.2.json REFERENCE_DESIGN=eco/design_2.5_1.2.json scripts/gate_checks.sh $(GATE_DIR)
