# Release 1.3: the scrub force periods halved, as a metal-only ECO on the
# base's final database. The base's RTL, bench and flow stay as they are;
# the patches here are applied to copies under build/eco.

ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_CONFIG := signoff/tegmine_tl1_metal_eco.toml
ECO_SOURCES := $(ECO_SRC)/applied
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/tegmine_tl1.v

ECO_EDIT := eco/scrub_edit.txt
TECH_LEF = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef

.PHONY: eco-sources eco-synth eco-bench eco-layout

eco-sources: $(ECO_SOURCES)
eco-synth: $(ECO_SYNTH_NETLIST)
eco-layout: $(ECO_FLOW_DIR)/6_final.gds $(ECO_FLOW_DIR)/reports/scan_chains.rpt

ifndef FLOW_CHECK_ONLY

# Patched copies of the RTL and the bench
$(ECO_SOURCES): $(wildcard $(ECO_PATCHES)) $(wildcard rtl/*.sv tb/*.sv tb/models/*.v)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch --quiet --no-backup-if-mismatch -p1 -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "eco: $(ECO_PATCHES) applied under $(ECO_SRC)"

# The metal-only edit on the base's final database, in four steps: the
# edit list applied and the touched nets' wires removed; every other net
# made a special net, its wires fixed shapes; the touched nets routed alone;
# their routes spliced into the edited layout, which becomes the final
# database with its netlist, parasitics and GDS.
ECO_ENV = PLATFORM_DIR=$(FLOW_PLATFORM) RESULTS_DIR=$(ECO_FLOW_DIR) SDC_FILE=$(FLOW_SDC) \
  ECO_BASE_DB=$(FLOW_DIR)/6_final.odb ECO_EDIT=$(ECO_EDIT) ECO_HELD_DEF=$(ECO_FLOW_DIR)/eco_held.def \
  ECO_ROUTED_DEF=$(ECO_FLOW_DIR)/eco_routed.def ECO_FINAL_DEF=$(ECO_FLOW_DIR)/eco_final.def

define eco_session
@mkdir -p $(ECO_FLOW_DIR)/logs
@echo "eco: $(1), log in $(ECO_FLOW_DIR)/logs/$(1).log"
@start=$$(date +%s); \
  $(ECO_ENV) $(PNR_RUN) flow/$(1).tcl > $(ECO_FLOW_DIR)/logs/$(1).log 2>&1 \
    || { tail -n 20 $(ECO_FLOW_DIR)/logs/$(1).log; exit 1; }; \
  echo "eco: $(1) took $$(( $$(date +%s) - start )) s"
endef

$(ECO_FLOW_DIR)/eco_edit.def: flow/eco_metal.tcl flow/setup.tcl $(ECO_EDIT) $(FLOW_DIR)/6_final.odb
	$(call eco_session,eco_metal)
	@grep -h "^spare \|^edit:" $(ECO_FLOW_DIR)/logs/eco_metal.log

$(ECO_FLOW_DIR)/eco_nets.txt: $(ECO_FLOW_DIR)/eco_edit.def ;

$(ECO_FLOW_DIR)/eco_held.def: $(ECO_FLOW_DIR)/eco_edit.def $(ECO_FLOW_DIR)/eco_nets.txt flow/eco_wires.py
	python3 flow/eco_wires.py hold --def $< --nets $(ECO_FLOW_DIR)/eco_nets.txt --lef $(TECH_LEF) --out $@

$(ECO_FLOW_DIR)/eco_routed.def: $(ECO_FLOW_DIR)/eco_held.def flow/eco_route.tcl flow/setup.tcl
	$(call eco_session,eco_route)

$(ECO_FLOW_DIR)/eco_final.def: $(ECO_FLOW_DIR)/eco_routed.def $(ECO_FLOW_DIR)/eco_edit.def flow/eco_wires.py
	python3 flow/eco_wires.py splice --def $(ECO_FLOW_DIR)/eco_edit.def --nets $(ECO_FLOW_DIR)/eco_nets.txt \
	  --routed $< --out $@

$(ECO_FLOW_DIR)/6_final.odb: $(ECO_FLOW_DIR)/eco_final.def flow/eco_final.tcl $(FLOW_CLOCKED)
	$(call eco_session,eco_final)
	@cat $(ECO_FLOW_DIR)/reports/6_final.txt

$(ECO_FLOW_DIR)/6_final.def $(ECO_FLOW_DIR)/6_final.v $(ECO_FLOW_DIR)/6_final.spef: $(ECO_FLOW_DIR)/6_final.odb ;

$(ECO_FLOW_DIR)/6_final.gds: $(ECO_FLOW_DIR)/6_final.def flow/merge_gds.py
	@klayout -zz -r flow/merge_gds.py -rd platform=$(FLOW_PLATFORM) -rd def=$< -rd gds=$@ \
	  > $(ECO_FLOW_DIR)/logs/merge_gds.log 2>&1 || { tail -n 20 $(ECO_FLOW_DIR)/logs/merge_gds.log; exit 1; }

# The chains are the base's: the edit moves no flop
$(ECO_FLOW_DIR)/reports/scan_chains.rpt: $(FLOW_DIR)/reports/scan_chains.rpt
	@mkdir -p $(@D)
	cp $< $@

# The base's parasitics extracted again from its DEF, as the ECO's are, so
# that the clock comparison sees the edit and not two ways of reading one
# layout (the finishing stage extracts from its database in memory, 9 ps
# apart at the SRAM clock pins)
ECO_BASE_EXTRACT = $(ECO_DIR)/base_extract

$(ECO_BASE_EXTRACT)/6_final.spef: $(FLOW_DIR)/6_final.def flow/extract.tcl $(FLOW_CLOCKED)
	@mkdir -p $(@D)/logs
	PLATFORM_DIR=$(FLOW_PLATFORM) RESULTS_DIR=$(@D) EXTRACT_DEF=$< EXTRACT_SPEF=$@ \
	  $(PNR_RUN) flow/extract.tcl > $(@D)/logs/extract.log 2>&1 || { tail -n 20 $(@D)/logs/extract.log; exit 1; }

endif

# The patched bench alone, as CI runs it
eco-bench: $(ECO_SOURCES)
	signoff run -j 4 $(ECO_CONFIG) --only design,bench --out $(ECO_DIR)/signoff/bench

# Each clock sink of the ECO's layout against the base's, at SS and FF:
# arrival within 1 ps, skew, insertion and the flops' hold slack
.PHONY: eco-clock-compare eco-clock-compare-bad

ECO_CLOCK_DIR = $(ECO_DIR)/clock_compare
CLOCK_SINKS_RUN = PLATFORM_DIR=$(FLOW_PLATFORM) CLOCK_SDC=$(FLOW_SDC) openroad -exit -no_splash scripts/clock_report.tcl

eco-clock-compare: $(ECO_FLOW_DIR)/6_final.def $(ECO_FLOW_DIR)/6_final.spef $(ECO_BASE_EXTRACT)/6_final.spef
	@mkdir -p $(ECO_CLOCK_DIR)
	@status=0; for corner in SS FF; do \
	  for side in base eco; do \
	    if [ $$side = base ]; then def=$(FLOW_DIR)/6_final.def; spef=$(ECO_BASE_EXTRACT)/6_final.spef; \
	    else def=$(ECO_FLOW_DIR)/6_final.def; spef=$(ECO_FLOW_DIR)/6_final.spef; fi; \
	    CLOCK_DEF=$$def CLOCK_SPEF=$$spef CLOCK_CORNER=$$corner CLOCK_REPORT=$(ECO_CLOCK_DIR)/$${side}_$$corner.rpt \
	      CLOCK_SINKS=$(ECO_CLOCK_DIR)/$${side}_$$corner.sinks $(CLOCK_SINKS_RUN) > $(ECO_CLOCK_DIR)/$${side}_$$corner.log 2>&1 \
	      || { tail -n 12 $(ECO_CLOCK_DIR)/$${side}_$$corner.log; status=1; }; \
	  done; \
	  python3 scripts/clock_compare.py --corner $$corner --base $(ECO_CLOCK_DIR)/base_$$corner.sinks \
	    --eco $(ECO_CLOCK_DIR)/eco_$$corner.sinks || status=1; \
	done; exit $$status

# The comparison must fail on an ECO whose clock moved: the base's own SS
# table with one flop's arrival 3 ps later
eco-clock-compare-bad:
	@test -s $(ECO_CLOCK_DIR)/base_SS.sinks || { echo "eco-clock-compare-bad: run eco-clock-compare first"; exit 1; }
	@awk 'NR == 2 { $$2 = $$2 + 3.0 } { print }' $(ECO_CLOCK_DIR)/base_SS.sinks > $(ECO_CLOCK_DIR)/moved_SS.sinks
	@if python3 scripts/clock_compare.py --corner SS --base $(ECO_CLOCK_DIR)/base_SS.sinks --eco $(ECO_CLOCK_DIR)/moved_SS.sinks \
	  > $(ECO_CLOCK_DIR)/moved_SS.log; then \
	  echo "eco-clock-compare-bad: the comparison passed a sink 3 ps late"; exit 1; \
	elif grep -q "^FAIL 1 sinks moved by more than 1.0 ps" $(ECO_CLOCK_DIR)/moved_SS.log; then \
	  echo "eco-clock-compare-bad: the comparison failed on a sink 3 ps late, as it must"; \
	else \
	  cat $(ECO_CLOCK_DIR)/moved_SS.log; echo "eco-clock-compare-bad: failed for another reason"; exit 1; \
	fi

# The project's own checks on the ECO's layout: the same targets, pointed
# at the ECO's folders. The base's floorplan stays the floorplan.
ECO_CHECK_VARS = FLOW_CHECK_ONLY=1 FLOW_DIR=$(ECO_FLOW_DIR) FLOORPLAN_DEF=$(FLOW_DIR)/1_floorplan.def \
  CHECKED_DEF=$(ECO_FLOW_DIR)/6_final.def OLD_DIE=$(ECO_DIR)/pd/old_die.def GATE_ASTRAY=$(ECO_DIR)/pd/gate_astray.def \
  SPARE_ASTRAY=$(ECO_DIR)/pd/spare_astray.def CLUSTER_GONE=$(ECO_DIR)/pd/cluster_gone.def SPARE_CROSSED=$(ECO_DIR)/pd/spare_crossed.def \
  SCAN_DIR=$(ECO_DIR)/scan_shift FOUR_STATE_DIR=$(ECO_DIR)/four_state VIEWS_DIR=$(ECO_DIR)/views \
  FOUR_STATE_DESIGN=eco/design.json FOUR_STATE_BAD_RTL=$(ECO_SRC)/rtl/tl1_response.sv \
  SIGNOFF_RUN=build/signoff/tegmine_tl1_metal_eco WORST_PATHS=$(ECO_DIR)/worst_paths

# Pictures: the base's placement by region with the spares in red, the
# ECO's nets over the cells around each copy's edit, and the routed layout
.PHONY: eco-pictures

PICTURE_LEFS = $(foreach lef,asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a \
  fakeram_256x128 fakeram7_256x32 fakeregfile_64x64,--lef $(FLOW_PLATFORM)/lef/$(lef).lef)

eco-pictures: $(ECO_FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.def scripts/placement_picture.py flow/picture.tcl flow/eco_picture.tcl
	python3 scripts/placement_picture.py --def $(FLOW_DIR)/6_final.def --mark-instance '^spare_' \
	  $(PICTURE_LEFS) --out $(ECO_FLOW_DIR)/spares_placement.png
	python3 flow/eco_wires.py only --def $(ECO_FLOW_DIR)/6_final.def --nets $(ECO_FLOW_DIR)/eco_nets.txt \
	  --out $(ECO_FLOW_DIR)/eco_nets_only.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_PLATFORM) PICTURE_DEF=$(ECO_FLOW_DIR)/eco_nets_only.def \
	  PICTURE_PNG=$(ECO_FLOW_DIR)/eco_nets.png openroad -no_splash -exit flow/eco_picture.tcl \
	  > $(ECO_FLOW_DIR)/logs/eco_picture.log 2>&1 || { tail -n 20 $(ECO_FLOW_DIR)/logs/eco_picture.log; exit 1; }
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_PLATFORM) PICTURE_DEF=$(ECO_FLOW_DIR)/6_final.def \
	  PICTURE_PNG=$(ECO_FLOW_DIR)/6_final.png openroad -no_splash -exit flow/picture.tcl \
	  > $(ECO_FLOW_DIR)/logs/picture.log 2>&1 || { tail -n 20 $(ECO_FLOW_DIR)/logs/picture.log; exit 1; }

# The ECO's abstract and pin order must be the base's, byte for byte, since
# a metal-only change keeps every pin and the outline. The comparison must
# fail on the base's abstract with its clock pin moved (a bad case of the
# views check).
.PHONY: eco-views-equal eco-views-equal-bad

eco-views-equal:
	@for view in tegmine_tl1.lef tegmine_tl1_pins.csv; do \
	  test -s build/views/$$view && test -s $(ECO_DIR)/views/$$view || { echo "eco-views-equal: $$view is missing"; exit 1; }; \
	  cmp build/views/$$view $(ECO_DIR)/views/$$view || { echo "eco-views-equal: $$view differs"; exit 1; }; \
	  echo "eco-views-equal: the ECO's $$view equals the base's"; \
	done

eco-views-equal-bad:
	@test -s build/views/bad/moved_clock.lef || { echo "eco-views-equal-bad: run check-views-bad first"; exit 1; }
	@if cmp -s build/views/tegmine_tl1.lef build/views/bad/moved_clock.lef; then \
	  echo "eco-views-equal-bad: a moved clock pin compared equal"; exit 1; \
	else \
	  echo "eco-views-equal-bad: the comparison failed on a moved clock pin, as it must"; \
	fi
