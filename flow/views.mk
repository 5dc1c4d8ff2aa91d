# Hand-off views of the final layout, for chip integration

VIEWS_DIR ?= build/views
VIEW = $(VIEWS_DIR)/tegmine_tl1
VIEW_RAW = $(VIEWS_DIR)/raw/tegmine_tl1
VIEWS = $(addprefix $(VIEW),.lef _ss.lib _ff.lib .v .spef .sdc _scan_shift.sdc .gds _pins.csv)
VIEWS_ENV = PLATFORM_DIR=$(FLOW_PLATFORM) RESULTS_DIR=$(VIEWS_DIR) FINAL_DIR=$(FLOW_DIR) SDC_FILE=$(VIEWS_DIR)/timing_model.sdc

.PHONY: views check-views check-views-bad

views: $(VIEWS)

# The finishing stage writes the SPEF beside the database
$(FLOW_DIR)/6_final.spef: $(FLOW_DIR)/6_final.odb ;

# One router session a view: log name, script, then the session's settings
define view_session
@mkdir -p $(VIEWS_DIR)/logs
@echo "views: $(1), log in $(VIEWS_DIR)/logs/$(1).log"
@start=$$(date +%s); \
  $(VIEWS_ENV) $(3) $(PNR_RUN) $(2) > $(VIEWS_DIR)/logs/$(1).log 2>&1 \
    || { tail -n 40 $(VIEWS_DIR)/logs/$(1).log; exit 1; }; \
  echo "views: $(1) took $$(( $$(date +%s) - start )) s"
endef

$(VIEW).lef: flow/8_views.tcl flow/setup.tcl $(FLOW_DIR)/6_final.odb
	$(call view_session,abstract,$<)

# Constraints of each mode in plain SDC, with the port budgets' reference
# pin found on the final layout
VIEW_SDC_INPUTS = flow/8_sdc.tcl flow/corners.tcl flow/setup.tcl $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef

$(VIEW).sdc: constraints/func.sdc $(VIEW_SDC_INPUTS)
	$(call view_session,sdc_func,flow/8_sdc.tcl,VIEW_SDC_SOURCE=$< VIEW_SDC=$@)

$(VIEW)_scan_shift.sdc: constraints/scan_shift.sdc $(VIEW_SDC_INPUTS)
	$(call view_session,sdc_scan_shift,flow/8_sdc.tcl,VIEW_SDC_SOURCE=$< VIEW_SDC=$@)

# Timing models, as the writer leaves them and then with the delays derated
$(VIEW_RAW)_%.lib: flow/8_timing_model.tcl flow/setup.tcl $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef $(VIEWS_DIR)/timing_model.sdc
	$(call view_session,model_$*,$<,VIEW_CORNER=$* VIEW_MODEL=$@)

$(VIEW)_%.lib: $(VIEW_RAW)_%.lib $(VIEW).sdc scripts/derate_model.py
	python3 scripts/derate_model.py --sdc $(VIEW).sdc --model $< --out $@

# The sessions run one after another even under make -j, so that no more
# than one router holds its four threads at a time.
$(VIEW).sdc: | $(VIEW).lef
$(VIEW)_scan_shift.sdc: | $(VIEW).sdc
$(VIEW_RAW)_ss.lib: | $(VIEW)_scan_shift.sdc
$(VIEW_RAW)_ff.lib: | $(VIEW_RAW)_ss.lib

# Functional constraints for the timing models
# A driving cell on the clock port can add its delay to every arc of the
# models, so those lines are left out here. The copy handed over keeps them.
$(VIEWS_DIR)/timing_model.sdc: $(VIEW).sdc
	@mkdir -p $(@D)
	@{ echo "# $< without set_driving_cell, for the timing models"; grep -v '^[[:space:]]*set_driving_cell' $<; } > $@
	@if grep -q '^[^#]*set_driving_cell' $@; then echo "views: $@ still sets a driving cell"; exit 1; fi

$(addprefix $(VIEW).,v spef gds): $(VIEW).%: $(FLOW_DIR)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

$(VIEW)_pins.csv: $(FLOW_DIR)/6_final.def scripts/pin_order.py
	@mkdir -p $(@D)
	python3 scripts/pin_order.py --def $< --out $@

# Abstract against the GDS, the models and the pin order against the
# abstract, and the constraints and models in a plain timer session on the
# views' netlist and parasitics
VIEWS_CHECK = python3 scripts/check_views.py --lyt $(FLOW_PLATFORM)/KLayout/asap7.lyt --gds $(VIEW).gds
VIEWS_TIMER = --platform $(FLOW_PLATFORM) --netlist $(VIEW).v --spef $(VIEW).spef --timer-dir $(VIEWS_DIR)/check

check-views: $(VIEWS) scripts/check_views.py flow/8_view_timing.tcl
	$(VIEWS_CHECK) --lef $(VIEW).lef --pins $(VIEW)_pins.csv --slow-lib $(VIEW)_ss.lib --fast-lib $(VIEW)_ff.lib \
	  --sdc $(VIEW).sdc --sdc $(VIEW)_scan_shift.sdc --model-sdc $(VIEW).sdc $(VIEWS_TIMER)

# Each bad case must fail the check with its own message
BAD_VIEWS = $(VIEWS_DIR)/bad

define bad_view_case
@$(VIEWS_CHECK) $(2) > $(BAD_VIEWS)/$(1).log; \
if [ $$? -eq 1 ] && grep -q "$(3)" $(BAD_VIEWS)/$(1).log; then \
  echo "check-views-bad: the check failed on $(1), as it must"; \
else \
  echo "check-views-bad: the check did not fail on $(1)"; cat $(BAD_VIEWS)/$(1).log; exit 1; \
fi
endef

check-views-bad: $(VIEWS) $(VIEW_RAW)_ss.lib $(VIEW_RAW)_ff.lib scripts/check_views.py flow/8_view_timing.tcl
	@mkdir -p $(BAD_VIEWS)

	@# The clock pin moved along the north edge to the corner
	@sed '/^  PIN clk$$/,/^  END clk$$/ s/RECT *[0-9.]* \([0-9.]*\) [0-9.]* \([0-9.]*\) ;/RECT  0 \1 0.024 \2 ;/' \
	  $(VIEW).lef > $(BAD_VIEWS)/moved_clock.lef
	@if cmp -s $(VIEW).lef $(BAD_VIEWS)/moved_clock.lef; then echo "check-views-bad: the clock pin was not moved"; exit 1; fi
	$(call bad_view_case,moved_clock,--lef $(BAD_VIEWS)/moved_clock.lef,^views: FAIL LEF pin clk )

	@# The slow model given as the fast one
	$(call bad_view_case,slow_as_fast,--lef $(VIEW).lef --slow-lib $(VIEW)_ss.lib --fast-lib $(VIEW)_ss.lib,no shorter in the fast model)

	@# The first two ports of the pin order swapped
	@awk -F, -v OFS=, 'NR == 2 { held = $$0; next } NR == 3 { split(held, row, ","); swap = row[3]; row[3] = $$3; $$3 = swap; \
	  print row[1], row[2], row[3], row[4], row[5], row[6], row[7] } { print }' $(VIEW)_pins.csv > $(BAD_VIEWS)/swapped_pins.csv
	@if cmp -s $(VIEW)_pins.csv $(BAD_VIEWS)/swapped_pins.csv; then echo "check-views-bad: no ports were swapped"; exit 1; fi
	$(call bad_view_case,swapped_pins,--lef $(VIEW).lef --pins $(BAD_VIEWS)/swapped_pins.csv,^views: FAIL pin order )

	@# The functional constraints sourcing a file again
	@sed '2i source /opt/signoff/sdc.tcl' $(VIEW).sdc > $(BAD_VIEWS)/sourcing.sdc
	$(call bad_view_case,sourcing,--lef $(VIEW).lef --sdc $(BAD_VIEWS)/sourcing.sdc $(VIEWS_TIMER),sources or opens a file)

	@# The functional constraints without their output delays
	@grep -v '^set_output_delay' $(VIEW).sdc > $(BAD_VIEWS)/open_outputs.sdc
	$(call bad_view_case,open_outputs,--lef $(VIEW).lef --sdc $(BAD_VIEWS)/open_outputs.sdc $(VIEWS_TIMER),unconstrained endpoints)

	@# The models as the writer leaves them, without the derate on their delays
	$(call bad_view_case,unscaled_models,$(UNSCALED_MODELS),from the timer)

UNSCALED_MODELS = --lef $(VIEW).lef --slow-lib $(VIEW_RAW)_ss.lib --fast-lib $(VIEW_RAW)_ff.lib --model-sdc $(VIEW).sdc $(VIEWS_TIMER)
