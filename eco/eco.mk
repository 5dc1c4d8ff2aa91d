# Release 1.1: the forced scrub, as a functional ECO on release 1.0's
# routed database. Release 1.0's RTL, bench and flow stay as they are; the
# patches here are applied to copies under build/eco.

ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_CONFIG := signoff/tegmine_tl1_scrub_eco.toml
ECO_SOURCES := $(ECO_SRC)/applied
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/tegmine_tl1.v

.PHONY: eco-sources eco-synth eco-patch eco-layout eco-bench eco-checks

eco-sources: $(ECO_SOURCES)
eco-synth: $(ECO_SYNTH_NETLIST)
eco-patch: $(ECO_DIR)/patch.tcl
eco-layout: $(ECO_FLOW_DIR)/6_final.gds

# The build rules stay out of the sub-make that runs the own checks on the
# ECO's layout, where FLOW_DIR is the ECO's folder
ifndef FLOW_CHECK_ONLY

# Patched copies of the RTL and the bench
$(ECO_SOURCES): $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/models/*.v)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch --quiet --no-backup-if-mismatch -p1 -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "eco: $(ECO_PATCHES) applied under $(ECO_SRC)"

# Substitution points that the random values passed and the sign-off
# command's equivalence check failed. With _028424_ the main copy's two
# reading flags and six SRAM chip enables differed from the patched RTL in
# states that the patterns never drew.
ECO_BLOCKED = _028424_

# Netlist edits on release 1.0's routed netlist: new logic where the change
# enters (substitution points), and the fan-in cones of the patched netlist
# for the endpoints that those leave changed
$(ECO_DIR)/patch.tcl: flow/eco_patch.py $(FLOW_DIR)/6_final.v $(ECO_SYNTH_NETLIST)
	PYTHONHASHSEED=0 python3 flow/eco_patch.py --start $(FLOW_DIR)/6_final.v --new $(ECO_SYNTH_NETLIST) \
	  --liberty-dir $(FLOW_PLATFORM)/lib/NLDM --lef-dir $(FLOW_PLATFORM)/lef $(addprefix --block ,$(ECO_BLOCKED)) \
	  --tcl $@ --report $(ECO_DIR)/patch.rpt

# The ECO stage on the routed database, then the finishing stage of
# release 1.0 on its result
ECO_ENV = PLATFORM_DIR=$(FLOW_PLATFORM) RESULTS_DIR=$(ECO_FLOW_DIR) SDC_FILE=$(FLOW_SDC) \
  ECO_START_DB=$(FLOW_DIR)/6_final.odb ECO_START_SPEF=$(FLOW_DIR)/6_final.spef ECO_PATCH=$(ECO_DIR)/patch.tcl

$(ECO_FLOW_DIR)/6_eco.odb: flow/eco_scrub.tcl $(FLOW_CLOCKED) $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef $(ECO_DIR)/patch.tcl
	@mkdir -p $(ECO_FLOW_DIR)/logs
	@echo "eco: layout, log in $(ECO_FLOW_DIR)/logs/eco_scrub.log"
	@start=$$(date +%s); \
	  $(ECO_ENV) $(PNR_RUN) flow/eco_scrub.tcl > $(ECO_FLOW_DIR)/logs/eco_scrub.log 2>&1 \
	    || { tail -n 40 $(ECO_FLOW_DIR)/logs/eco_scrub.log; exit 1; }; \
	  echo "eco: layout took $$(( $$(date +%s) - start )) s"
	@cat $(ECO_FLOW_DIR)/reports/6_eco.txt

$(ECO_FLOW_DIR)/6_final.odb: flow/7_finish.tcl $(FLOW_CLOCKED) $(ECO_FLOW_DIR)/6_eco.odb
	@echo "eco: finishing, log in $(ECO_FLOW_DIR)/logs/7_finish.log"
	@$(ECO_ENV) $(PNR_RUN) flow/7_finish.tcl > $(ECO_FLOW_DIR)/logs/7_finish.log 2>&1 \
	  || { tail -n 40 $(ECO_FLOW_DIR)/logs/7_finish.log; exit 1; }

$(ECO_FLOW_DIR)/6_final.def $(ECO_FLOW_DIR)/6_final.v $(ECO_FLOW_DIR)/6_final.spef: $(ECO_FLOW_DIR)/6_final.odb ;

$(ECO_FLOW_DIR)/6_final.gds: $(ECO_FLOW_DIR)/6_final.def flow/merge_gds.py
	@klayout -zz -r flow/merge_gds.py -rd platform=$(FLOW_PLATFORM) -rd def=$< -rd gds=$@ \
	  > $(ECO_FLOW_DIR)/logs/merge_gds.log 2>&1 || { tail -n 20 $(ECO_FLOW_DIR)/logs/merge_gds.log; exit 1; }

endif

# The patched bench alone, as CI runs it
eco-bench: $(ECO_SOURCES)
	signoff run -j 4 $(ECO_CONFIG) --only design,bench --out $(ECO_DIR)/signoff/bench

# The project's own checks on the ECO's layout: the same targets, pointed
# at the ECO's folders. Release 1.0's floorplan stays the floorplan.
ECO_CHECK_VARS = FLOW_CHECK_ONLY=1 FLOW_DIR=$(ECO_FLOW_DIR) FLOORPLAN_DEF=$(FLOW_DIR)/1_floorplan.def \
  CHECKED_DEF=$(ECO_FLOW_DIR)/6_final.def OLD_DIE=$(ECO_DIR)/pd/old_die.def \
  SCAN_DIR=$(ECO_DIR)/scan_shift FOUR_STATE_DIR=$(ECO_DIR)/four_state VIEWS_DIR=$(ECO_DIR)/views \
  FOUR_STATE_DESIGN=eco/design.json FOUR_STATE_BAD_RTL=$(ECO_SRC)/rtl/tl1_response.sv \
  SIGNOFF_RUN=build/signoff/tegmine_tl1_scrub_eco WORST_PATHS=$(ECO_DIR)/worst_paths

# Pictures of the ECO's layout: the placement by region with the ECO's
# cells in red, and the routed layout
.PHONY: eco-pictures

PICTURE_LEFS = $(foreach lef,asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a \
  fakeram_256x128 fakeram7_256x32 fakeregfile_64x64,--lef $(FLOW_PLATFORM)/lef/$(lef).lef)

eco-pictures: $(ECO_FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.def scripts/placement_picture.py flow/picture.tcl
	python3 scripts/placement_picture.py --def $(ECO_FLOW_DIR)/6_final.def --start $(FLOW_DIR)/6_final.def \
	  $(PICTURE_LEFS) --out $(ECO_FLOW_DIR)/6_final_placement.png
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_PLATFORM) PICTURE_DEF=$(ECO_FLOW_DIR)/6_final.def \
	  PICTURE_PNG=$(ECO_FLOW_DIR)/6_final.png openroad -no_splash -exit flow/picture.tcl \
	  > $(ECO_FLOW_DIR)/logs/picture.log 2>&1 || { tail -n 20 $(ECO_FLOW_DIR)/logs/picture.log; exit 1; }
