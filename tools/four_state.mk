# Four-state reset simulations in Poppy, for the top-level Makefile

FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR ?= build/flow

FOUR_STATE_DIR ?= build/four_state
FOUR_STATE_DESIGN ?= design.json
FOUR_STATE_RTL := $(if $(wildcard $(FOUR_STATE_DESIGN)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(FOUR_STATE_DESIGN)"))["files"]))'))
FOUR_STATE_MODELS := $(sort $(wildcard tb/models/*.v))
FOUR_STATE_BENCH := tb/four_state_tb.sv

# Four-state from X, so no register initialization option. The limit is wall-clock seconds.
FOUR_STATE_LIMIT ?= 600
FOUR_STATE_SIM = timeout $(FOUR_STATE_LIMIT) poppy sim --threads 4 --build-threads 4 \
  --timescale 1ns/1ps --top four_state_tb --seed 1

.PHONY: four-state four-state-netlist four-state-bad

# RTL with the project's macro and clock gate models
four-state: $(SOURCES)
	@mkdir -p $(FOUR_STATE_DIR)
	@echo "four-state simulation, RTL: $(FOUR_STATE_DIR)/rtl.log"
	@printf '%s\n' $(FOUR_STATE_RTL) $(FOUR_STATE_MODELS) $(FOUR_STATE_BENCH) > $(FOUR_STATE_DIR)/rtl.f
	@$(FOUR_STATE_SIM) -f $(FOUR_STATE_DIR)/rtl.f > $(FOUR_STATE_DIR)/rtl.log 2>&1 \
	  || { tail -n 40 $(FOUR_STATE_DIR)/rtl.log; exit 1; }
	@grep -q "^FOUR-STATE PASS" $(FOUR_STATE_DIR)/rtl.log || { tail -n 40 $(FOUR_STATE_DIR)/rtl.log; exit 1; }
	@sed -n '/^edges:/,/^FOUR-STATE/p' $(FOUR_STATE_DIR)/rtl.log

# Routed netlist with the kit's cell models, without timing. The kit models only the RVT cells,
# so a copy of the netlist names them in place of the LVT and SLVT ones, whose logic is the same.
# The netlist is read where the layout flow left it and is never rebuilt here.
FOUR_STATE_NETLIST ?= $(FLOW_DIR)/6_final.v
FOUR_STATE_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
  asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
FOUR_STATE_MACROS := $(filter tb/models/fake%,$(FOUR_STATE_MODELS))

four-state-netlist:
	@mkdir -p $(FOUR_STATE_DIR)
	@test -f $(FOUR_STATE_NETLIST) || { echo "four-state-netlist: $(FOUR_STATE_NETLIST) is missing"; exit 1; }
	@for cells in $(FOUR_STATE_CELLS); do \
	  test -f $$cells || { echo "four-state-netlist: $$cells is missing"; exit 1; }; \
	done
	@echo "four-state simulation, routed netlist: $(FOUR_STATE_DIR)/netlist.log"
	@sed -E 's/_ASAP7_75t_S?L\b/_ASAP7_75t_R/g' $(FOUR_STATE_NETLIST) > $(FOUR_STATE_DIR)/netlist.v
	@printf '%s\n' $(FOUR_STATE_CELLS) $(FOUR_STATE_MACROS) $(FOUR_STATE_DIR)/netlist.v $(FOUR_STATE_BENCH) \
	  > $(FOUR_STATE_DIR)/netlist.f
	@$(FOUR_STATE_SIM) -nospecify -f $(FOUR_STATE_DIR)/netlist.f +scan_stitched > $(FOUR_STATE_DIR)/netlist.log 2>&1 \
	  || { tail -n 40 $(FOUR_STATE_DIR)/netlist.log; exit 1; }
	@grep -q "^FOUR-STATE PASS" $(FOUR_STATE_DIR)/netlist.log || { tail -n 40 $(FOUR_STATE_DIR)/netlist.log; exit 1; }
	@sed -n '/^edges:/,/^FOUR-STATE/p' $(FOUR_STATE_DIR)/netlist.log

# The bench must fail, on resp_valid, when the response register loses its reset. The copy
# must differ from the RTL in that line and its added first line alone.
FOUR_STATE_BAD_RTL ?= $(SOURCE_DIR)/rtl/tl1_response.sv
FOUR_STATE_BAD_COPY := tests/cases/four_state_bad/tl1_response.sv

four-state-bad: $(SOURCES)
	@mkdir -p $(FOUR_STATE_DIR)
	@test "$$(diff $(FOUR_STATE_BAD_RTL) $(FOUR_STATE_BAD_COPY) | grep -c '^[<>]')" = 2 \
	  && diff $(FOUR_STATE_BAD_RTL) $(FOUR_STATE_BAD_COPY) | grep -q "^< *resp_valid <= 1'b0;" \
	  || { echo "four-state-bad: $(FOUR_STATE_BAD_COPY) differs from $(FOUR_STATE_BAD_RTL)" \
	    "in more than the reset of resp_valid"; exit 1; }
	@echo "four-state simulation, bad case: $(FOUR_STATE_DIR)/bad.log"
	@printf '%s\n' $(patsubst $(FOUR_STATE_BAD_RTL),$(FOUR_STATE_BAD_COPY),$(FOUR_STATE_RTL)) $(FOUR_STATE_MODELS) \
	  $(FOUR_STATE_BENCH) > $(FOUR_STATE_DIR)/bad.f
	@if $(FOUR_STATE_SIM) -f $(FOUR_STATE_DIR)/bad.f > $(FOUR_STATE_DIR)/bad.log 2>&1; then \
	  echo "four-state-bad: the bench passed a design with an unreset resp_valid"; exit 1; \
	fi
	@grep -q "^UNKNOWN resp_valid" $(FOUR_STATE_DIR)/bad.log && grep -q "^FOUR-STATE ERROR" $(FOUR_STATE_DIR)/bad.log \
	  || { echo "four-state-bad: the bench failed, but not on resp_valid"; tail -n 40 $(FOUR_STATE_DIR)/bad.log; exit 1; }
	@grep -m 3 "^UNKNOWN" $(FOUR_STATE_DIR)/bad.log
	@echo "four-state-bad: the bench failed on resp_valid, as it must"
