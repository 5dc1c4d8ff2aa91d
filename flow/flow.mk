# Floorplan and placement, one database a stage

include tools/pnr.mk

FLOW_DIR ?= build/flow
FLOW_NETLIST ?= build/synth/tegmine_tl1.v
FLOW_SDC ?= constraints/func.sdc
FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7
FLOW_ENV = PLATFORM_DIR=$(FLOW_PLATFORM) RESULTS_DIR=$(FLOW_DIR) NETLIST=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC)

.PHONY: floorplan place flow-ci picture check-floorplan check-floorplan-bad flow-inputs

floorplan: $(FLOW_DIR)/2_3_grid.odb
place: $(FLOW_DIR)/4_place.odb
flow-ci: place check-floorplan check-floorplan-bad

# A stage runs again only when the content of one of its inputs changed:
# each stage's inputs are summed into a file that is rewritten only when the
# sum differs, and the stage depends on that file alone.
define flow_stage
$(FLOW_DIR)/$(1).inputs: $(2) flow-inputs
	@mkdir -p $(FLOW_DIR)/logs
	@{ md5sum $(2); echo '$(PNR_RUN) $(FLOW_PLATFORM)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).inputs
	@echo "flow: $(1), log in $(FLOW_DIR)/logs/$(1).log"
	@start=$$$$(date +%s); \
	  $(FLOW_ENV) $(PNR_RUN) flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 \
	    || { tail -n 40 $(FLOW_DIR)/logs/$(1).log; exit 1; }; \
	  echo "flow: $(1) took $$$$(( $$$$(date +%s) - start )) s"
endef

FLOW_COMMON := flow/setup.tcl $(FLOW_SDC)
$(eval $(call flow_stage,1_floorplan,flow/1_floorplan.tcl $(FLOW_COMMON) $(FLOW_NETLIST)))
$(eval $(call flow_stage,2_1_macros,flow/2_1_macros.tcl $(FLOW_COMMON) $(FLOW_DIR)/1_floorplan.odb))
$(eval $(call flow_stage,2_2_pins,flow/2_2_pins.tcl $(FLOW_COMMON) $(FLOW_DIR)/2_1_macros.odb))
$(eval $(call flow_stage,2_3_grid,flow/2_3_grid.tcl $(FLOW_COMMON) $(FLOW_DIR)/2_2_pins.odb))
$(eval $(call flow_stage,3_scan,flow/3_scan.tcl $(FLOW_COMMON) $(FLOW_DIR)/2_3_grid.odb))
$(eval $(call flow_stage,4_place,flow/4_place.tcl $(FLOW_COMMON) $(FLOW_DIR)/3_scan.odb))

$(FLOW_DIR)/1_floorplan.def: $(FLOW_DIR)/1_floorplan.odb ;
$(FLOW_DIR)/4_place.def $(FLOW_DIR)/4_place.v: $(FLOW_DIR)/4_place.odb ;

flow-inputs:

# Floorplan and scan targets on the placed design
FLOW_CHECK = python3 flow/check_floorplan.py --lef-dir $(FLOW_PLATFORM)/lef --flow flow

check-floorplan: $(FLOW_DIR)/1_floorplan.def $(FLOW_DIR)/4_place.def
	$(FLOW_CHECK) --floorplan $(FLOW_DIR)/1_floorplan.def --placed $(FLOW_DIR)/4_place.def

# The same check must fail on a layout that breaks the targets
check-floorplan-bad:
	@if $(FLOW_CHECK) --floorplan tests/cases/floorplan_bad.def --placed tests/cases/floorplan_bad.def; then \
	  echo "check-floorplan-bad: the check passed a bad layout"; exit 1; \
	else \
	  echo "check-floorplan-bad: the check failed, as it must"; \
	fi

# Placed layout picture, drawn by OpenROAD's viewer from the DEF
picture: doc/floorplan.png

doc/floorplan.png: $(FLOW_DIR)/4_place.def flow/picture.tcl
	@rm -f $(FLOW_DIR)/4_place.png
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_PLATFORM) PICTURE_DEF=$(FLOW_DIR)/4_place.def PICTURE_PNG=$(FLOW_DIR)/4_place.png \
	  openroad -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/logs/picture.log; exit 1; }
	cp $(FLOW_DIR)/4_place.png $@
