# EQUIVALENCE

EQUIV_STAGE ?= 3_3_place_gp
EQUIV_DIR ?= build/equiv

.PHONY: equiv

# The netlist of EQUIV_STAGE is written from its database first, unless EQUIV_NETLIST
# names another.
equiv:
ifdef EQUIV_NETLIST
	tools/equiv.sh $(EQUIV_NETLIST) $(SYNTH_STAGES) $(EQUIV_DIR) $(RTL_FILES)
else
	$(FLOW_MAKE) $(EQUIV_STAGE).odb.v
	tools/equiv.sh $(FLOW_RESULTS)/$(EQUIV_STAGE).odb.v $(SYNTH_STAGES) $(EQUIV_DIR) $(RTL_FILES)
endif

# TOOLS

.PHONY: tool-check

tool-check:
	@for tool in gatesyn $(PNR_EXE) eqcheck; do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed" >&2; exit 1; }; \
	done
