# Synthesis and equivalence runs, for the top-level Makefile

export FLOW_HOME ?= /opt/orfs/flow

DESIGN_FILES = $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# Synthesis
# SYNTH_PARAMETERS takes NAME=VALUE words for size trials; left empty, the
# RTL's own values hold. A trial goes in a folder of its own.
SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/tegmine_tl1.v
SYNTH_STAGES := $(SYNTH_DIR)/stages
SYNTH_PARAMETERS ?=

$(SYNTH_NETLIST): tools/synth.tcl constraints/func.sdc design.json $(SOURCE_RTL_SUM)
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis: $(SYNTH_DIR)/synth.log"
	@gatesyn --no-guess --run-record $(SYNTH_DIR)/run.json tools/synth.tcl \
	  $(SYNTH_DIR) constraints/func.sdc $(SYNTH_PARAMETERS) -- $(DESIGN_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

# Equivalence with the RTL
EQUIV_DIR ?= build/equiv
EQUIV_SYNTH := $(EQUIV_DIR)/synth/proved
EQUIV_PLACED := $(EQUIV_DIR)/place/proved

$(EQUIV_SYNTH): $(SYNTH_NETLIST)
	@rm -f $@
	@mkdir -p $(EQUIV_DIR)
	@echo "equivalence, synthesized netlist: $(EQUIV_DIR)/synth.log"
	@tools/equiv.sh $(SYNTH_NETLIST) $(SYNTH_STAGES) $(EQUIV_DIR)/synth $(SYNTH_PARAMETERS) \
	  -- $(DESIGN_FILES) > $(EQUIV_DIR)/synth.log 2>&1 || { tail -n 30 $(EQUIV_DIR)/synth.log; exit 1; }
	@grep -h "Verdict" $(EQUIV_DIR)/synth.log
	@touch $@

$(EQUIV_PLACED): $(PLACED_NETLIST) $(SYNTH_NETLIST)
	@rm -f $@
	@mkdir -p $(EQUIV_DIR)
	@echo "equivalence, placed netlist: $(EQUIV_DIR)/place.log"
	@tools/equiv.sh $(PLACED_NETLIST) $(SYNTH_STAGES) $(EQUIV_DIR)/place $(SYNTH_PARAMETERS) \
	  -- $(DESIGN_FILES) > $(EQUIV_DIR)/place.log 2>&1 || { tail -n 30 $(EQUIV_DIR)/place.log; exit 1; }
	@grep -h "Verdict" $(EQUIV_DIR)/place.log
	@touch $@
