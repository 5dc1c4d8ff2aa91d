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

# With FLOW_CHECK_ONLY set, no stage rule is defined, so the checks below
# can read a layout that another script built (the ECO's) in FLOW_DIR
# without ever starting a stage there.
ifndef FLOW_CHECK_ONLY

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
$(eval $(call flow_stage,2_2_pins,flow/2_2_pins.tcl flow/pins.csv $(FLOW_COMMON) $(FLOW_DIR)/2_1_macros.odb))
$(eval $(call flow_stage,2_3_grid,flow/2_3_grid.tcl $(FLOW_COMMON) $(FLOW_DIR)/2_2_pins.odb))
$(eval $(call flow_stage,2_4_spares,flow/2_4_spares.tcl $(FLOW_COMMON) $(FLOW_DIR)/2_3_grid.odb))
$(eval $(call flow_stage,3_scan,flow/3_scan.tcl $(FLOW_COMMON) $(FLOW_DIR)/2_4_spares.odb))
$(eval $(call flow_stage,4_place,flow/4_place.tcl $(FLOW_COMMON) $(FLOW_DIR)/3_scan.odb))

$(FLOW_DIR)/1_floorplan.def: $(FLOW_DIR)/1_floorplan.odb ;
$(FLOW_DIR)/4_place.def $(FLOW_DIR)/4_place.v: $(FLOW_DIR)/4_place.odb ;

endif

flow-inputs:

# Floorplan and scan targets on the placed design
FLOW_CHECK = python3 flow/check_floorplan.py --lef-dir $(FLOW_PLATFORM)/lef --flow flow

FLOORPLAN_DEF ?= $(FLOW_DIR)/1_floorplan.def
CHECKED_DEF ?= $(FLOW_DIR)/4_place.def

check-floorplan: $(FLOORPLAN_DEF) $(CHECKED_DEF)
	$(FLOW_CHECK) --floorplan $(FLOORPLAN_DEF) --placed $(CHECKED_DEF)

# The same check must fail on a layout that breaks the targets, and on this
# floorplan drawn on the earlier 3.885:1 die
OLD_DIE ?= build/pd/old_die.def
# and on the placed layout with one SRAM clock gate of the main copy moved
# into the band's group
MOVED_GATE = u_main.u_tag_lookup.u_ways01.u_gate.u_cell
GATE_ASTRAY ?= build/pd/gate_astray.def
# and on spare cells out of place: a main-copy spare moved into the band's
# group, a cluster taken out, and a main-copy spare's output joined to the
# first net that connects checker cells alone
MOVED_SPARE = spare_main_c00_nand2_0
SPARE_ASTRAY ?= build/pd/spare_astray.def
# Cluster 19 of the main group stands near the north edge of the control
# channel, at about (174.8, 94.9) um. Without it, 13 registers there stand
# up to 21.4 um from the nearest main cluster.
REMOVED_CLUSTER = spare_main_c19
CLUSTER_GONE ?= build/pd/cluster_gone.def
JOINED_SPARE = spare_main_c00_nand2_0
SPARE_CROSSED ?= build/pd/spare_crossed.def

check-floorplan-bad: $(FLOORPLAN_DEF) $(CHECKED_DEF)
	@if $(FLOW_CHECK) --floorplan tests/cases/floorplan_bad.def --placed tests/cases/floorplan_bad.def; then \
	  echo "check-floorplan-bad: the check passed a bad layout"; exit 1; \
	else \
	  echo "check-floorplan-bad: the check failed, as it must"; \
	fi
	@mkdir -p $(dir $(OLD_DIE))
	@sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 415368 106920 ) ;/' $< > $(OLD_DIE)
	@$(FLOW_CHECK) --floorplan $(OLD_DIE) --placed $(CHECKED_DEF) > $(OLD_DIE:.def=.log); \
	if [ $$? -ne 0 ] && grep -q "^FAIL  floorplan: die aspect ratio" $(OLD_DIE:.def=.log); then \
	  echo "check-floorplan-bad: the check failed on the 415.368 x 106.92 um die, as it must"; \
	else \
	  echo "check-floorplan-bad: the check did not fail on the 415.368 x 106.92 um die"; exit 1; \
	fi
	@sed -e '/^GROUPS/,/^END GROUPS/{s/ $(MOVED_GATE)//;s/^\( *- band \)/\1$(MOVED_GATE) /}' $(CHECKED_DEF) > $(GATE_ASTRAY)
	@$(FLOW_CHECK) --floorplan $(FLOORPLAN_DEF) --placed $(GATE_ASTRAY) > $(GATE_ASTRAY:.def=.log); \
	if [ $$? -ne 0 ] && grep -q "^FAIL  regions: each of .* clock gates stands in the region of the registers it clocks (1 do not" $(GATE_ASTRAY:.def=.log); then \
	  echo "check-floorplan-bad: the check failed on a clock gate grouped with the band, as it must"; \
	else \
	  echo "check-floorplan-bad: the check did not fail on a clock gate grouped with the band"; exit 1; \
	fi
	@mkdir -p $(dir $(SPARE_ASTRAY)) $(dir $(CLUSTER_GONE)) $(dir $(SPARE_CROSSED))
	@sed -e '/^GROUPS/,/^END GROUPS/{s/ $(MOVED_SPARE)\>//;s/^\( *- band \)/\1$(MOVED_SPARE) /}' $(CHECKED_DEF) > $(SPARE_ASTRAY)
	@$(FLOW_CHECK) --floorplan $(FLOORPLAN_DEF) --placed $(SPARE_ASTRAY) > $(SPARE_ASTRAY:.def=.log); \
	if [ $$? -ne 0 ] && grep -q "^FAIL  spares: each inside its group's region and named for that group (1 are not, such as $(MOVED_SPARE) in group band" $(SPARE_ASTRAY:.def=.log); then \
	  echo "check-floorplan-bad: the check failed on a spare grouped with the band, as it must"; \
	else \
	  echo "check-floorplan-bad: the check did not fail on a spare grouped with the band"; exit 1; \
	fi
	@sed -e '/^COMPONENTS/,/^END COMPONENTS/{/^ *- $(REMOVED_CLUSTER)_/d}' \
	  -e '/^GROUPS/,/^END GROUPS/s/ $(REMOVED_CLUSTER)_[a-z0-9_]*//g' $(CHECKED_DEF) > $(CLUSTER_GONE)
	@$(FLOW_CHECK) --floorplan $(FLOORPLAN_DEF) --placed $(CLUSTER_GONE) > $(CLUSTER_GONE:.def=.log); \
	if [ $$? -ne 0 ] && grep -q "^FAIL  spares: every register within 20 um of a cluster of its own region (.* are not: main [1-9]" $(CLUSTER_GONE:.def=.log); then \
	  echo "check-floorplan-bad: the check failed on registers left without a spare cluster, as it must"; \
	else \
	  echo "check-floorplan-bad: the check did not fail on registers left without a spare cluster"; exit 1; \
	fi
	@awk '/^NETS/ { nets = 1 } nets && !joined && /^ *- [^ ]+ (\( u_checker\.[^ ]* [^ ]+ \) )+\+ USE SIGNAL/ { sub(/^ *- [^ ]+ /, "&( $(JOINED_SPARE) Y ) "); joined = 1 } { print }' \
	  $(CHECKED_DEF) > $(SPARE_CROSSED)
	@$(FLOW_CHECK) --floorplan $(FLOORPLAN_DEF) --placed $(SPARE_CROSSED) > $(SPARE_CROSSED:.def=.log); \
	if [ $$? -ne 0 ] && grep -q "^FAIL  spares: [0-9]* used (main [0-9]*, .* (1 are not, such as $(JOINED_SPARE) in main serves checker)" $(SPARE_CROSSED:.def=.log); then \
	  echo "check-floorplan-bad: the check failed on a main-copy spare driving a checker net, as it must"; \
	else \
	  echo "check-floorplan-bad: the check did not fail on a main-copy spare driving a checker net"; exit 1; \
	fi

# Placed layout picture, drawn by OpenROAD's viewer from the DEF
picture: doc/floorplan.png

doc/floorplan.png: $(FLOW_DIR)/4_place.def flow/picture.tcl
	@rm -f $(FLOW_DIR)/4_place.png
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_PLATFORM) PICTURE_DEF=$(FLOW_DIR)/4_place.def PICTURE_PNG=$(FLOW_DIR)/4_place.png \
	  openroad -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/logs/picture.log; exit 1; }
	cp $(FLOW_DIR)/4_place.png $@

# Clock tree, routing and the final layout

.PHONY: cts route eco final gds

cts: $(FLOW_DIR)/5_cts.odb
route: $(FLOW_DIR)/6_route.odb
eco: $(FLOW_DIR)/6_eco.odb
gds: $(FLOW_DIR)/6_final.gds

# The final database, DEF and netlist, and the GDS that sign-off reads
final: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds

FLOW_CLOCKED := flow/corners.tcl $(FLOW_COMMON)
ifndef FLOW_CHECK_ONLY
$(eval $(call flow_stage,5_cts,flow/5_cts.tcl $(FLOW_CLOCKED) $(FLOW_DIR)/4_place.odb))
$(eval $(call flow_stage,6_route,flow/6_route.tcl $(FLOW_CLOCKED) $(FLOW_DIR)/5_cts.odb))
$(eval $(call flow_stage,6_eco,flow/6_eco.tcl $(FLOW_CLOCKED) $(FLOW_DIR)/6_route.odb))

# The finishing script writes the database under the name that sign-off
# and the hand-off views use
$(FLOW_DIR)/6_final.inputs: flow/7_finish.tcl $(FLOW_CLOCKED) $(FLOW_DIR)/6_eco.odb flow-inputs
	@mkdir -p $(FLOW_DIR)/logs
	@{ md5sum $(filter-out flow-inputs,$^); echo '$(PNR_RUN) $(FLOW_PLATFORM)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.inputs
	@echo "flow: 7_finish, log in $(FLOW_DIR)/logs/7_finish.log"
	@start=$$(date +%s); \
	  $(FLOW_ENV) $(PNR_RUN) flow/7_finish.tcl > $(FLOW_DIR)/logs/7_finish.log 2>&1 \
	    || { tail -n 40 $(FLOW_DIR)/logs/7_finish.log; exit 1; }; \
	  echo "flow: 7_finish took $$(( $$(date +%s) - start )) s"

$(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v: $(FLOW_DIR)/6_final.odb ;

# GDS: the routed DEF with the cells' layouts, merged by KLayout
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.def flow/merge_gds.py
	@echo "gds: $@, log in $(FLOW_DIR)/logs/merge_gds.log"
	@klayout -zz -r flow/merge_gds.py -rd platform=$(FLOW_PLATFORM) -rd def=$< -rd gds=$@ \
	  > $(FLOW_DIR)/logs/merge_gds.log 2>&1 || { tail -n 20 $(FLOW_DIR)/logs/merge_gds.log; exit 1; }
endif

# The specification's clock and cell-share targets on the final layout,
# each also run once on a bad case that must fail it
.PHONY: check-clock check-clock-bad check-clock-gate-bad check-cells check-cells-bad check-layout

check-layout: check-clock check-cells check-clock-bad check-clock-gate-bad check-cells-bad

CLOCK_CHECK = PLATFORM_DIR=$(FLOW_PLATFORM) openroad -exit -no_splash scripts/clock_report.tcl
CELL_LEFS = $(foreach lef,asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a \
  fakeram_256x128 fakeram7_256x32 fakeregfile_64x64,--lef $(FLOW_PLATFORM)/lef/$(lef).lef)
CELL_CHECK = python3 scripts/cell_share.py $(CELL_LEFS)

check-clock: $(FLOW_DIR)/6_final.def
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@status=0; for corner in SS FF; do \
	  report=$(FLOW_DIR)/reports/clock_$$corner.rpt; \
	  rm -f $$report; \
	  CLOCK_DEF=$(FLOW_DIR)/6_final.def CLOCK_SPEF=$(FLOW_DIR)/6_final.spef CLOCK_SDC=$(FLOW_SDC) \
	  CLOCK_CORNER=$$corner CLOCK_REPORT=$$report \
	    $(CLOCK_CHECK) > $(FLOW_DIR)/logs/clock_$$corner.log 2>&1 || status=1; \
	  if grep -q "^clock: " $$report 2> /dev/null; then cat $$report; else tail -n 12 $(FLOW_DIR)/logs/clock_$$corner.log; fi; \
	done; exit $$status

check-clock-bad:
	@mkdir -p build/pd
	@CLOCK_DEF=tests/cases/clock_bad.def CLOCK_SPEF= CLOCK_SDC=tests/cases/clock_bad.sdc CLOCK_CORNER=SS \
	  CLOCK_REPORT=build/pd/clock_bad.rpt $(CLOCK_CHECK) > build/pd/clock_bad.log 2>&1; \
	if [ $$? -ne 0 ] && grep -q "^FAIL skew at the flops" build/pd/clock_bad.rpt && grep -q "^clock: FAIL" build/pd/clock_bad.rpt; then \
	  echo "check-clock-bad: the check failed on the bad tree, as it must"; \
	else \
	  echo "check-clock-bad: the check did not fail on its limits"; exit 1; \
	fi

# A bank macro whose clock pin hangs on clk with no gate
check-clock-gate-bad:
	@mkdir -p build/pd
	@CLOCK_DEF=tests/cases/clock_gate_bad.def CLOCK_SPEF= CLOCK_SDC=tests/cases/clock_bad.sdc CLOCK_CORNER=SS \
	  CLOCK_REPORT=build/pd/clock_gate_bad.rpt $(CLOCK_CHECK) > build/pd/clock_gate_bad.log 2>&1; \
	if [ $$? -ne 0 ] && grep -q "^FAIL ram_bad/clk: needs one clock gate" build/pd/clock_gate_bad.rpt && grep -q "^clock: FAIL" build/pd/clock_gate_bad.rpt; then \
	  echo "check-clock-gate-bad: the check failed on the ungated bank macro, as it must"; \
	else \
	  echo "check-clock-gate-bad: the check did not fail on the ungated bank macro"; exit 1; \
	fi

check-cells: $(FLOW_DIR)/6_final.def
	$(CELL_CHECK) --def $< --report $(FLOW_DIR)/reports/cell_share.rpt

check-cells-bad:
	@mkdir -p build/pd
	@$(CELL_CHECK) --def tests/cases/cell_share_bad.def --report build/pd/cell_share_bad.rpt > /dev/null; \
	if [ $$? -eq 1 ] && grep -q "^cells: FAIL" build/pd/cell_share_bad.rpt; then \
	  echo "check-cells-bad: the check failed on the bad case, as it must"; \
	else \
	  echo "check-cells-bad: the check did not fail on its limits"; exit 1; \
	fi

# Pictures of the routed layout and its clock tree, drawn by OpenROAD's
# viewer, and the placement by region with the clock gates in red
.PHONY: final-pictures

final-pictures: $(FLOW_DIR)/6_final.def flow/picture.tcl flow/clock_picture.tcl
	python3 scripts/placement_picture.py --def $< --mark '^ICG' $(CELL_LEFS) --out $(FLOW_DIR)/6_final_gates.png
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_PLATFORM) PICTURE_DEF=$< PICTURE_PNG=$(FLOW_DIR)/6_final.png \
	  openroad -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture_final.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/logs/picture_final.log; exit 1; }
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_PLATFORM) PICTURE_DEF=$< PICTURE_PNG=$(FLOW_DIR)/6_final_clock.png \
	  openroad -no_splash -exit flow/clock_picture.tcl > $(FLOW_DIR)/logs/picture_clock.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/logs/picture_clock.log; exit 1; }
