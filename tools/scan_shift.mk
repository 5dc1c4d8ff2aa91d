# Scan shift simulation of the routed netlist in poppy

export FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR ?= build/flow

SCAN_DIR ?= build/scan_shift
SCAN_NETLIST ?= $(FLOW_DIR)/6_final.v
SCAN_CHAINS ?= $(FLOW_DIR)/reports/scan_chains.rpt
SCAN_SEED ?= 1
SCAN_TIMEOUT ?= 1800
SCAN_BAD_CHAIN ?= 5

SCAN_KIT_MODELS := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 \
  SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020,$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$(group).v)
SCAN_PROJECT_MODELS := $(wildcard tb/models/*.v)
SCAN_BENCH := tb/scan_shift_tb.sv

SCAN_SIM = timeout $(SCAN_TIMEOUT) poppy sim --top scan_shift_tb -nospecify --timescale 1ns/1ps \
  --seed $(SCAN_SEED) +seed=$(SCAN_SEED) --threads 4 --build-threads 4

.PHONY: scan-shift scan-shift-bad

# Cell wrappers
# The kit has models of its RVT cells only. Each gets an L and an SL
# wrapper of the same ports, since the three differ only in timing. Cells
# that tb/models holds are left out, so that the project's own model is used.
define SCAN_WRAPPER_AWK
/^module [A-Za-z0-9_]+_ASAP7_75t_R *\(/ {
  base = $$2
  sub(/_ASAP7_75t_R$$/, "", base)
  ports = $$0
  sub(/^[^(]*\(/, "", ports)
  sub(/\);.*$$/, "", ports)
  declarations = ""
  header = 1
  next
}
header && /^[ \t]*(input|output)[ \t]/ {
  declarations = declarations $$0 "\n"
  next
}
header {
  header = 0
  split("L SL", flavours, " ")
  for (flavour = 1; flavour <= 2; flavour++) {
    cell = base "_ASAP7_75t_" flavours[flavour]
    if (index(" " skip " ", " " cell " "))
      continue
    printf "module %s (%s);\n%s  %s_ASAP7_75t_R model (%s);\nendmodule\n\n", cell, ports, declarations, base, ports
  }
}
endef
export SCAN_WRAPPER_AWK

# Inputs of one run: $(1) netlist
define scan_shift_inputs
	@for file in $(1) $(SCAN_CHAINS) $(SCAN_BENCH) $(SCAN_KIT_MODELS) $(SCAN_PROJECT_MODELS); do \
	  test -f $$file || { echo "scan-shift: $$file is missing"; exit 1; }; \
	done
endef

# One run: $(1) netlist, $(2) run folder
# The run fails unless the record accounts for every scan flop of the
# netlist, so that no flop is left out of the check.
define scan_shift_run
	@mkdir -p $(2)
	@awk -v skip="$(notdir $(basename $(SCAN_PROJECT_MODELS)))" "$$SCAN_WRAPPER_AWK" $(SCAN_KIT_MODELS) > $(2)/cells.v
	@grep -q "^module SDFHx1_ASAP7_75t_L " $(2)/cells.v || { echo "scan-shift: no cell wrappers in $(2)/cells.v"; exit 1; }
	@awk 'NR == 1 { next } \
	  $$3 !~ /^[0-9]+$$/ || ($$4 != "same" && $$4 != "inverted") { print "scan-shift: bad row in the chain record: " $$0; failed = 1; exit } \
	  { printf "+scan_length_%d=%d\n+scan_polarity_%d=%s\n", $$1, $$3, $$1, $$4 } \
	  END { exit failed }' $(SCAN_CHAINS) > $(2)/chains.f || { cat $(2)/chains.f; exit 1; }
	@chained=$$(awk 'NR > 1 { sum += $$3 } END { print sum + 0 }' $(SCAN_CHAINS)); \
	  flops=$$(grep -c "^ *SDFH" $(1)); \
	  if [ "$$chained" != "$$flops" ]; then \
	    echo "scan-shift: the chain record holds $$chained flops and $(1) has $$flops"; exit 1; \
	  fi; \
	  echo "scan-shift: $$flops scan flops in $(1)"
	@{ echo $(SCAN_KIT_MODELS) $(2)/cells.v $(SCAN_PROJECT_MODELS) $(1) $(SCAN_BENCH) | tr ' ' '\n'; } > $(2)/files.f
	@start=$$(date +%s); \
	  $(SCAN_SIM) -f $(2)/files.f -f $(2)/chains.f > $(2)/scan_shift.log 2>&1; \
	  echo $$? > $(2)/exit_status; \
	  echo "scan-shift: simulated in $$(( $$(date +%s) - start )) s, exit status $$(cat $(2)/exit_status), log in $(2)/scan_shift.log"
	@grep "^scan chain \|^scan shift: [PF]" $(2)/scan_shift.log || true
endef

# Every chain of the routed netlist
scan-shift:
	$(call scan_shift_inputs,$(SCAN_NETLIST))
	$(call scan_shift_run,$(SCAN_NETLIST),$(SCAN_DIR))
	@if [ "$$(cat $(SCAN_DIR)/exit_status)" = 0 ] && grep -q "^scan shift: PASS" $(SCAN_DIR)/scan_shift.log; then \
	  echo "scan-shift: PASS"; \
	else \
	  tail -n 20 $(SCAN_DIR)/scan_shift.log; echo "scan-shift: FAIL"; exit 1; \
	fi

# The same bench on a copy with one chain broken must fail on that chain alone
scan-shift-bad:
	$(call scan_shift_inputs,$(SCAN_NETLIST))
	@mkdir -p $(SCAN_DIR)/bad
	@python3 tests/break_scan_chain.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --chain $(SCAN_BAD_CHAIN) --out $(SCAN_DIR)/bad/6_final.v
	$(call scan_shift_run,$(SCAN_DIR)/bad/6_final.v,$(SCAN_DIR)/bad)
	@failed=$$(sed -n 's/^scan chain *\([0-9]*\):.*: FAIL$$/\1/p' $(SCAN_DIR)/bad/scan_shift.log | tr '\n' ' '); \
	if [ "$$(cat $(SCAN_DIR)/bad/exit_status)" != 0 ] && [ "$$failed" = "$(SCAN_BAD_CHAIN) " ] \
	    && grep -q "^scan shift: FAIL" $(SCAN_DIR)/bad/scan_shift.log; then \
	  echo "scan-shift-bad: the bench failed on chain $(SCAN_BAD_CHAIN) alone, as it must"; \
	else \
	  tail -n 20 $(SCAN_DIR)/bad/scan_shift.log; \
	  echo "scan-shift-bad: the bench did not fail on chain $(SCAN_BAD_CHAIN) alone (failed: $${failed:-none})"; exit 1; \
	fi
