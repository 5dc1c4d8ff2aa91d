# Murphi models of the L2 messages and the lookup pipeline (make model)

MODEL_OUT     := build/model
MODEL_RUMUR   ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -std=c11 -O2 -mcx16
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

model_saved_goal := $(.DEFAULT_GOAL)

# Each run names its model, the constants it changes, and what it must end
# with: pass, or the text of the first error that the checker reports.

# messages between the cache and the L2
model_runs += messages
model_messages_source := model/tl1_messages.m
model_messages_set    := RESET_COUNT=0
model_messages_expect := pass

model_runs += messages_reset
model_messages_reset_source := model/tl1_messages.m
model_messages_reset_set    :=
model_messages_reset_expect := pass

model_runs += messages_stray_beat
model_messages_stray_beat_source := model/tl1_messages.m
model_messages_stray_beat_set    := L2_DRAINS=false
model_messages_stray_beat_expect := fill beat that no miss entry waits for

model_runs += messages_no_drain
model_messages_no_drain_source := model/tl1_messages.m
model_messages_no_drain_set    := L2_DRAINS=false STRAY_BEAT_ERROR=false
model_messages_no_drain_expect := miss ID reused while the L2 still owes beats for it

model_runs += messages_no_drain_data
model_messages_no_drain_data_source := model/tl1_messages.m
model_messages_no_drain_data_set    := L2_DRAINS=false STRAY_BEAT_ERROR=false L2_CHECKS_ID=false
model_messages_no_drain_data_expect := response data differs from the L2 line

# pipeline with the rules as revised
model_runs += pipeline
model_pipeline_source := model/tl1_pipeline.m
model_pipeline_set    :=
model_pipeline_expect := pass

# The progress check takes about seven times as long, so the two-set run
# checks safety and stuck states alone.
model_runs += pipeline_two_sets
model_pipeline_two_sets_source := model/tl1_pipeline.m
model_pipeline_two_sets_set    := SET_COUNT=2 WINDOW=3 CHECK_PROGRESS=false
model_pipeline_two_sets_expect := pass

model_runs += pipeline_replay_blocked
model_pipeline_replay_blocked_source := model/tl1_pipeline.m
model_pipeline_replay_blocked_set    := REPLAY_BLOCKED=true
model_pipeline_replay_blocked_expect := pass

model_runs += pipeline_no_retire_delay
model_pipeline_no_retire_delay_source := model/tl1_pipeline.m
model_pipeline_no_retire_delay_set    := RETIRE_DELAY=0 CHECK_PROGRESS=false
model_pipeline_no_retire_delay_expect := pass

# Pipeline with the earlier rules, each expected to fail. The port runs keep
# only the checks that a testbench can make, so their counterexamples end in
# a wrong response. The original rules fail only behind a full queue, so that
# run has a queue of two.
model_runs += pipeline_original_ports
model_pipeline_original_ports_source := model/tl1_pipeline.m
model_pipeline_original_ports_set    := STAGE_COUNT=2 CHECK_SINCE_READ=false QUEUE_DEPTH=2 WINDOW=4 INTERNAL_CHECKS=false
model_pipeline_original_ports_expect := response data differs from the L2 line

model_runs += pipeline_two_cycle_check
model_pipeline_two_cycle_check_source := model/tl1_pipeline.m
model_pipeline_two_cycle_check_set    := CHECK_SINCE_READ=false WINDOW=3
model_pipeline_two_cycle_check_expect := no queued read uses a way that is being refilled for another line

model_runs += pipeline_two_cycle_check_ports
model_pipeline_two_cycle_check_ports_source := model/tl1_pipeline.m
model_pipeline_two_cycle_check_ports_set    := CHECK_SINCE_READ=false WINDOW=3 INTERNAL_CHECKS=false
model_pipeline_two_cycle_check_ports_expect := response data differs from the L2 line

model_runs += pipeline_stale_partner_ports
model_pipeline_stale_partner_ports_source := model/tl1_pipeline.m
model_pipeline_stale_partner_ports_set    := PARTNER_SNOOP=false WINDOW=3 INTERNAL_CHECKS=false
model_pipeline_stale_partner_ports_expect := response data differs from the L2 line

model_runs += pipeline_merge_waits
model_pipeline_merge_waits_source := model/tl1_pipeline.m
model_pipeline_merge_waits_set    := WAIT_ONLY_OWED=false WINDOW=3
model_pipeline_merge_waits_expect := deadlock

model_results := $(foreach run,$(model_runs),$(MODEL_OUT)/$(run).result)

.PHONY: model model-clean model-tools

model: $(model_results)
	@printf '%-32s %-8s %12s %9s\n' run outcome states seconds > $(MODEL_OUT)/summary.txt
	@cat $(model_results) >> $(MODEL_OUT)/summary.txt
	@cat $(MODEL_OUT)/summary.txt

model-clean:
	rm -rf $(MODEL_OUT)

model-tools:
	apt-get update
	apt-get install -y rumur

# One run at a time, whatever -j says, because each checker takes its own
# threads.
model_previous :=
$(foreach run,$(model_runs),$(eval $(MODEL_OUT)/$(run).result: | $(model_previous))$(eval model_previous := $(MODEL_OUT)/$(run).result))

# A run that must fail runs on one thread, so that it always reports the
# same shortest counterexample. A run passes when the checker ends as
# expected. A missing tool, a compile failure, a time-out or a different
# first error fails it.
$(MODEL_OUT)/%.result: model/tl1_messages.m model/tl1_pipeline.m model/model.mk
	@mkdir -p $(MODEL_OUT)
	@command -v $(MODEL_RUMUR) > /dev/null || { echo "model: $(MODEL_RUMUR) not found (make model-tools)"; exit 1; }
	@rm -f $@
	@cp $(model_$*_source) $(MODEL_OUT)/$*.m
	@for setting in $(model_$*_set); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^\(  $$name *:\).*;/\1 $$value;/" $(MODEL_OUT)/$*.m; \
	  grep -q "^  $$name *: $$value;" $(MODEL_OUT)/$*.m || { echo "model: $*: no constant $$name"; exit 1; }; \
	done
	$(MODEL_RUMUR) --quiet --counterexample-trace full \
	  --threads $(if $(filter pass,$(model_$*_expect)),$(MODEL_THREADS),1) \
	  --output $(MODEL_OUT)/$*.c $(MODEL_OUT)/$*.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_OUT)/$* $(MODEL_OUT)/$*.c -lpthread
	@echo "model: running $*"
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_OUT)/$* > $(MODEL_OUT)/$*.log 2>&1 || status=$$?; \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .* in \([0-9]*\)s\.$$/\1/p' $(MODEL_OUT)/$*.log); \
	seconds=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .* in \([0-9]*\)s\.$$/\2/p' $(MODEL_OUT)/$*.log); \
	first=$$(sed -n '/error trace for the error:/{n;n;p;q}' $(MODEL_OUT)/$*.log); \
	[ -n "$$first" ] || first=$$(grep -m1 'not hit\|error' $(MODEL_OUT)/$*.log); \
	if [ "$(model_$*_expect)" = pass ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_OUT)/$*.log; then \
	    echo "model: $* failed (exit $$status): $$first"; exit 1; \
	  fi; \
	  outcome=pass; \
	else \
	  if [ $$status -eq 0 ] || ! printf '%s\n' "$$first" | grep -qF "$(model_$*_expect)"; then \
	    echo "model: $* should fail with '$(model_$*_expect)' but ended with exit $$status: $$first"; exit 1; \
	  fi; \
	  outcome=failed; \
	fi; \
	printf '%-32s %-8s %12s %9s\n' $* $$outcome $$states $$seconds > $@

.DEFAULT_GOAL := $(model_saved_goal)
