# Tegmine-TL1 build

SIGNOFF_CONFIG := signoff/tegmine_tl1.toml

# Synthesis output, which the layout flow reads, and layout outputs that
# later steps read
SYNTH_DIR ?= build/synth
FLOW_NETLIST ?= $(SYNTH_DIR)/tegmine_tl1.v
FLOW_DIR ?= build/flow
PLACED_NETLIST ?= $(FLOW_DIR)/4_place.v
PLACED_DEF ?= $(FLOW_DIR)/4_place.def

-include model/model.mk
-include flow/flow.mk
-include flow/views.mk
-include patches/patches.mk
-include tools/tools.mk
-include tools/scan_shift.mk
-include tools/four_state.mk

.DELETE_ON_ERROR:
.PHONY: synth equiv equiv-synth bench early ci signoff release record

synth: $(SYNTH_NETLIST)

# Placed netlist against the RTL
equiv: $(EQUIV_PLACED)

# Synthesized netlist against the RTL
equiv-synth: $(EQUIV_SYNTH)

bench: $(SOURCES)
	signoff run -j 4 $(SIGNOFF_CONFIG) --only design,bench --out build/signoff/bench

# Constraints and taps on the placed layout
early: $(PLACED_DEF)
	signoff run -j 4 $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/early

# Checks of every landing
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

ci:
	$(MAKE) sources
	signoff run -j 4 $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out build/ci/function
	$(MAKE) four-state four-state-bad
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) equiv
	signoff run -j 4 $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/ci/early
	$(MAKE) check-floorplan check-floorplan-bad

# Every level from a clean checkout to GDS, then the sign-off run and,
# beside it, the project's own checks on the layout, the hand-off views
# among them. Each runs even when one before it failed, and the target
# fails if any did. SIGNOFF_FLAGS can add --record, or --release for the
# release bars (make release), which compare with the record and so can't
# write it.
SIGNOFF_FLAGS ?=
OWN_CHECKS = check-floorplan check-floorplan-bad check-clock check-clock-bad check-clock-gate-bad \
  check-cells check-cells-bad scan-shift scan-shift-bad four-state four-state-netlist four-state-bad \
  check-views check-views-bad
SIGNOFF_LOGS = build/signoff/logs

signoff:
	$(MAKE) sources
	$(MAKE) synth
	$(MAKE) final
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=""; \
	signoff run -j 4 $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/tegmine_tl1.log 2>&1 & base=$$!; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) $$target || failed="$$failed $$target"; \
	done; \
	wait $$base || failed="$$failed sign-off"; \
	cat $(SIGNOFF_LOGS)/tegmine_tl1.log; \
	$(MAKE) worst-paths || failed="$$failed worst-paths"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: the sign-off run and every own check passed"

release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# The record that release runs compare with must come from a run of its
# own. This one renews the recorded figures on the layout already built,
# with the checks that give them.
RECORD_CHECKS = design,bench,size,placement,routing,power,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals

record:
	signoff run -j 4 $(SIGNOFF_CONFIG) --record --only $(RECORD_CHECKS) --out build/signoff/record

# Five worst setup paths at SS and hold paths at FF of the sign-off run,
# timed again with its layout and parasitics so that wire delay shows
SIGNOFF_RUN ?= build/signoff/tegmine_tl1
WORST_PATHS = build/signoff/worst_paths

.PHONY: worst-paths

worst-paths:
	@mkdir -p $(WORST_PATHS)
	@for corner in SS FF; do \
	  SIGNOFF_RUN=$(SIGNOFF_RUN) PATH_CORNER=$$corner PATH_SDC=constraints/func.sdc PATH_REPORT=$(WORST_PATHS)/$$corner.rpt \
	    openroad -no_splash -exit scripts/worst_paths.tcl > $(WORST_PATHS)/$$corner.log 2>&1 \
	    || { tail -n 20 $(WORST_PATHS)/$$corner.log; exit 1; }; \
	  python3 scripts/path_table.py --unit ps $(WORST_PATHS)/$$corner.rpt > $(WORST_PATHS)/$$corner.csv || exit 1; \
	  echo "worst paths, func $$corner:"; cat $(WORST_PATHS)/$$corner.csv; \
	done

# Power of the sign-off run by group, unit and copy, macro, the flops that
# the workload leaves quiet, and the spare cells. The same script must fail
# on a broken instance table.
.PHONY: power-tables power-tables-bad

power-tables:
	python3 scripts/power_table.py $(SIGNOFF_RUN) --tables group,unit,macro,flops,enables,spares \
	  --config $(SIGNOFF_CONFIG) --def $(FLOW_DIR)/6_final.def

power-tables-bad:
	@if python3 scripts/power_table.py tests/cases/power_bad --groups tests/cases/power_bad/power/groups.txt; then \
	  echo "power-tables-bad: the script passed a broken instance table"; exit 1; \
	else \
	  echo "power-tables-bad: the script failed, as it must"; \
	fi
