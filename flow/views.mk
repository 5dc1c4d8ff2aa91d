# Hand-off views of the final layout, for chip integration

VIEWS_DIR ?= build/views
VIEWS_SDC ?= constraints/func.sdc
VIEW = $(VIEWS_DIR)/tegmine_tl1
VIEWS = $(addprefix $(VIEW),.lef _ss.lib _ff.lib .v .spef .sdc .gds _pins.csv)
VIEWS_ENV = PLATFORM_DIR=$(FLOW_PLATFORM) RESULTS_DIR=$(VIEWS_DIR) FINAL_DIR=$(FLOW_DIR) SDC_FILE=$(VIEWS_DIR)/timing_model.sdc

.PHONY: views check-views check-views-bad

views: $(VIEWS)

# The finishing stage writes the SPEF beside the database
$(FLOW_DIR)/6_final.spef: $(FLOW_DIR)/6_final.odb ;

# One router session a view: log name, script, then the corner
define view_session
@mkdir -p $(VIEWS_DIR)/logs
@echo "views: $(1), log in $(VIEWS_DIR)/logs/$(1).log"
@start=$$(date +%s); \
  $(VIEWS_ENV) VIEW_CORNER=$(3) $(PNR_RUN) $(2) > $(VIEWS_DIR)/logs/$(1).log 2>&1 \
    || { tail -n 40 $(VIEWS_DIR)/logs/$(1).log; exit 1; }; \
  echo "views: $(1) took $$(( $$(date +%s) - start )) s"
endef

$(VIEW).lef: flow/8_views.tcl flow/setup.tcl $(FLOW_DIR)/6_final.odb
	$(call view_session,abstract,$<)

$(VIEW)_%.lib: flow/8_timing_model.tcl flow/setup.tcl $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef $(VIEWS_DIR)/timing_model.sdc
	$(call view_session,model_$*,$<,$*)

# The sessions run one after another even under make -j, so that no more
# than one router holds its four threads at a time.
$(VIEW)_ss.lib: | $(VIEW).lef
$(VIEW)_ff.lib: | $(VIEW)_ss.lib

# Functional constraints for the timing models
# A driving cell on the clock port can add its delay to every arc of the
# models, so those lines are left out here. The copy handed over keeps them.
$(VIEWS_DIR)/timing_model.sdc: $(VIEWS_SDC)
	@mkdir -p $(@D)
	@{ echo "# $< without set_driving_cell, for the timing models"; grep -v '^[[:space:]]*set_driving_cell' $<; } > $@
	@if grep -q '^[^#]*set_driving_cell' $@; then echo "views: $@ still sets a driving cell"; exit 1; fi

$(VIEW).sdc: $(VIEWS_SDC)
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(VIEW).,v spef gds): $(VIEW).%: $(FLOW_DIR)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

$(VIEW)_pins.csv: $(FLOW_DIR)/6_final.def scripts/pin_order.py
	@mkdir -p $(@D)
	python3 scripts/pin_order.py --def $< --out $@

# Abstract against the GDS, and the timing models against the abstract
VIEWS_CHECK = python3 scripts/check_views.py --lyt $(FLOW_PLATFORM)/KLayout/asap7.lyt --gds $(VIEW).gds

check-views: $(VIEWS) scripts/check_views.py
	$(VIEWS_CHECK) --lef $(VIEW).lef --slow-lib $(VIEW)_ss.lib --fast-lib $(VIEW)_ff.lib

# The check must fail on an abstract whose clock pin has moved along the
# north edge to the corner, and on a fast model that is the slow one.
BAD_VIEWS = $(VIEWS_DIR)/bad

check-views-bad: $(VIEWS) scripts/check_views.py
	@mkdir -p $(BAD_VIEWS)
	@sed '/^  PIN clk$$/,/^  END clk$$/ s/RECT *[0-9.]* \([0-9.]*\) [0-9.]* \([0-9.]*\) ;/RECT  0 \1 0.024 \2 ;/' \
	  $(VIEW).lef > $(BAD_VIEWS)/moved_clock.lef
	@if cmp -s $(VIEW).lef $(BAD_VIEWS)/moved_clock.lef; then echo "check-views-bad: the clock pin was not moved"; exit 1; fi
	@$(VIEWS_CHECK) --lef $(BAD_VIEWS)/moved_clock.lef > $(BAD_VIEWS)/moved_clock.log; \
	if [ $$? -eq 1 ] && grep -q "^views: FAIL LEF pin clk " $(BAD_VIEWS)/moved_clock.log; then \
	  echo "check-views-bad: the check failed on the moved clock pin, as it must"; \
	else \
	  echo "check-views-bad: the check did not fail on the moved clock pin"; cat $(BAD_VIEWS)/moved_clock.log; exit 1; \
	fi
	@$(VIEWS_CHECK) --lef $(VIEW).lef --slow-lib $(VIEW)_ss.lib --fast-lib $(VIEW)_ss.lib > $(BAD_VIEWS)/slow_as_fast.log; \
	if [ $$? -eq 1 ] && grep -q "no shorter in the fast model" $(BAD_VIEWS)/slow_as_fast.log; then \
	  echo "check-views-bad: the check failed on the slow model given as the fast one, as it must"; \
	else \
	  echo "check-views-bad: the check did not fail on the slow model as the fast one"; cat $(BAD_VIEWS)/slow_as_fast.log; exit 1; \
	fi
