# Release 1.3's metal-only ECO: synthesis of its patched RTL and equivalence
# of its final netlist. Kept with eco/ and included by no make file; the
# README names the commit whose make builds the ECO.

# Synthesis of the patched RTL of an ECO, by the same script. Its sources
# are the copies that the ECO's make include patches under build/.
ECO_DESIGN ?= eco/design.json
ECO_SYNTH_DIR ?= build/eco/synth
ECO_SYNTH_NETLIST ?= $(ECO_SYNTH_DIR)/tegmine_tl1.v
ECO_DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

$(ECO_SYNTH_NETLIST): tools/synth.tcl constraints/func.sdc $(ECO_DESIGN) $(ECO_SOURCES)
	@mkdir -p $(ECO_SYNTH_DIR)
	@echo "synthesis of the ECO's RTL: $(ECO_SYNTH_DIR)/synth.log"
	@gatesyn --no-guess --run-record $(ECO_SYNTH_DIR)/run.json tools/synth.tcl \
	  $(ECO_SYNTH_DIR) constraints/func.sdc -- $(ECO_DESIGN_FILES) \
	  > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(ECO_SYNTH_DIR)/synth.log

# The ECO's final netlist against the patched RTL, with the patched RTL's
# synthesis stages guiding the search. It stands in for the sign-off
# command's equivalence check of the ECO, which leaves points of the ECC
# cones undecided between the two syntheses. The same netlist against the
# base's RTL must not be proved.
ECO_EQUIV := $(EQUIV_DIR)/eco/proved

.PHONY: eco-equiv eco-equiv-bad

eco-equiv: $(ECO_EQUIV)

$(ECO_EQUIV): $(ECO_FLOW_DIR)/6_final.v $(ECO_SYNTH_NETLIST)
	@rm -f $@
	@mkdir -p $(EQUIV_DIR)
	@echo "equivalence, the ECO's final netlist: $(EQUIV_DIR)/eco.log"
	@tools/equiv.sh $(ECO_FLOW_DIR)/6_final.v $(ECO_SYNTH_DIR)/stages $(EQUIV_DIR)/eco \
	  -- $(ECO_DESIGN_FILES) > $(EQUIV_DIR)/eco.log 2>&1 || { tail -n 30 $(EQUIV_DIR)/eco.log; exit 1; }
	@grep -h "Verdict" $(EQUIV_DIR)/eco.log
	@touch $@

eco-equiv-bad: $(ECO_FLOW_DIR)/6_final.v $(SYNTH_NETLIST)
	@mkdir -p $(EQUIV_DIR)
	@if tools/equiv.sh $(ECO_FLOW_DIR)/6_final.v $(SYNTH_STAGES) $(EQUIV_DIR)/eco_bad \
	  -- $(DESIGN_FILES) > $(EQUIV_DIR)/eco_bad.log 2>&1; then \
	  echo "eco-equiv-bad: the ECO's netlist was proved equal to the base's RTL"; exit 1; \
	elif grep -q "Verdict: NOT EQUIVALENT\|Verdict: INCONCLUSIVE\|Found difference" $(EQUIV_DIR)/eco_bad.log; then \
	  grep -h "Verdict" $(EQUIV_DIR)/eco_bad.log; \
	  echo "eco-equiv-bad: the ECO's netlist against the base's RTL failed, as it must"; \
	else \
	  tail -n 20 $(EQUIV_DIR)/eco_bad.log; echo "eco-equiv-bad: failed for another reason"; exit 1; \
	fi
