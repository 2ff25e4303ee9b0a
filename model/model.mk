# Murphi models of the receive ordering rules, run by `make model` outside CI

# Keep the including makefile's default goal.
model_default_goal := $(.DEFAULT_GOAL)

RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_BUILD ?= build/model
MODEL_RUMUR_FLAGS = --threads $(MODEL_THREADS) --deadlock-detection off --value-type int16_t \
	--max-errors 1000000000 --counterexample-trace off

# Each run names its model, the constants it changes and what it must show:
# "pass", or the name of the property that must fail. A run of the rules as
# specified expects a pass, so a counterexample found there fails `make model`.

# Message model
MODEL_RUNS := order_spec order_no_start_on_run order_window_first_byte order_resync_with_data \
	order_no_resync order_any_length order_flag_after_entry

order_spec.model := receive_order
order_spec.set := FIX_START_ON_RUN=true
order_spec.expect := pass

order_no_start_on_run.model := receive_order
order_no_start_on_run.set :=
order_no_start_on_run.expect := two drops at most while play-out waits

order_window_first_byte.model := receive_order
order_window_first_byte.set := FIX_START_ON_RUN=true OLD_WINDOW_BY_FIRST_BYTE=true
order_window_first_byte.expect := write lands on an unplayed byte of another packet

order_resync_with_data.model := receive_order
order_resync_with_data.set := FIX_START_ON_RUN=true OLD_RESYNC_ANY_TIME=true
order_resync_with_data.expect := flush discards a received packet still to be played

order_no_resync.model := receive_order
order_no_resync.set := FIX_START_ON_RUN=true OLD_NO_RESYNC=true
order_no_resync.expect := two drops at most once the buffer holds no received packet

order_any_length.model := receive_order
order_any_length.set := FIX_START_ON_RUN=true OLD_ANY_LENGTH_RECEIVED=true
order_any_length.expect := received byte was never written

order_flag_after_entry.model := receive_order
order_flag_after_entry.set := FIX_START_ON_RUN=true OLD_RECEIVED_AT_END_ALWAYS=true
order_flag_after_entry.expect := a concealed packet is never marked received

# Pipeline model
MODEL_RUNS += pipeline_spec pipeline_flag_same_cycle pipeline_flag_at_write pipeline_flag_at_write_proposed \
	pipeline_queue_4 pipeline_no_reserve pipeline_read_every_cycle pipeline_window_first_byte

pipeline_spec.model := receive_pipeline
pipeline_spec.set := FIX_SAME_CYCLE=true
pipeline_spec.expect := pass

pipeline_flag_same_cycle.model := receive_pipeline
pipeline_flag_same_cycle.set :=
pipeline_flag_same_cycle.expect := received flag set as play-out enters the packet

pipeline_flag_at_write.model := receive_pipeline
pipeline_flag_at_write.set := FLAG_AT_WRITE=true QUEUE=7 FIX_SAME_CYCLE=true
pipeline_flag_at_write.expect := received flag of a flushed packet set in the new stream

pipeline_flag_at_write_proposed.model := receive_pipeline
pipeline_flag_at_write_proposed.set := FLAG_AT_WRITE=true QUEUE=7 FIX_SAME_CYCLE=true FIX_PENDING_BLOCKS_RESYNC=true
pipeline_flag_at_write_proposed.expect := pass

pipeline_queue_4.model := receive_pipeline
pipeline_queue_4.set := FIX_SAME_CYCLE=true QUEUE=4
pipeline_queue_4.expect := the write queue drains and ready rises again

pipeline_no_reserve.model := receive_pipeline
pipeline_no_reserve.set := FIX_SAME_CYCLE=true QUEUE=2 RESERVE=0
pipeline_no_reserve.expect := write queue overflow

pipeline_read_every_cycle.model := receive_pipeline
pipeline_read_every_cycle.set := FIX_SAME_CYCLE=true READ_GAP=1
pipeline_read_every_cycle.expect := received byte played before it was written

pipeline_window_first_byte.model := receive_pipeline
pipeline_window_first_byte.set := FIX_SAME_CYCLE=true OLD_WINDOW_BY_FIRST_BYTE=true
pipeline_window_first_byte.expect := write reaches an unplayed byte of another packet

.PHONY: model model-tools model-trace

model-tools:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) is not installed (apt-get install rumur)" >&2; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "model: $(MODEL_CC) is not installed" >&2; exit 1; }
	@command -v timeout > /dev/null || { echo "model: timeout is not installed" >&2; exit 1; }

# Write the run's copy of its model with the constants changed, and fail if a
# named constant is not found.
define model_source
	mkdir -p $(MODEL_BUILD)
	cp model/murphi/$($(1).model).m $(MODEL_BUILD)/$(1).m
	for setting in $($(1).set); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name: " $(MODEL_BUILD)/$(1).m || { echo "model: $(1): no constant $$name" >&2; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $(MODEL_BUILD)/$(1).m; \
	done
endef

define model_run
$(MODEL_BUILD)/$(1).result: model/murphi/$($(1).model).m model/model.mk | model-tools
	@$$(call model_source,$(1))
	@$(RUMUR) --quiet $(MODEL_RUMUR_FLAGS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@echo "model: $(1)"
	@start=$$$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	status=$$$$?; seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/$(1).log | tail -1); \
	sed -n -e 's/^[[:space:]]*invariant "\(.*\)" failed$$$$/\1/p' \
	  -e 's/^[[:space:]]*liveness property "\(.*\)" violated:$$$$/\1/p' \
	  -e 's/^[[:space:]]*Assertion failed: [^:]*:[0-9.-]*: \(.*\)$$$$/\1/p' \
	  $(MODEL_BUILD)/$(1).log | sort -u > $(MODEL_BUILD)/$(1).failed; \
	if [ $$$$status -eq 124 ]; then found="time-out after $(MODEL_TIMEOUT) s"; \
	elif grep -q "No error found" $(MODEL_BUILD)/$(1).log; then found=pass; \
	elif grep -q "error(s) found" $(MODEL_BUILD)/$(1).log && [ -s $(MODEL_BUILD)/$(1).failed ]; then \
	  found="fails: $$$$(paste -sd ';' $(MODEL_BUILD)/$(1).failed)"; \
	else found="no verdict (exit $$$$status)"; fi; \
	if [ "$(strip $($(1).expect))" = pass ]; then \
	  [ "$$$$found" = pass ] && verdict=as-expected || verdict=MISS; \
	else \
	  grep -qxF "$(strip $($(1).expect))" $(MODEL_BUILD)/$(1).failed && verdict=as-expected || verdict=MISS; \
	fi; \
	printf '%-34s %-12s %9s states %4s s  expects %s, %s\n' "$(1)" "$$$$verdict" "$$$${states:-?}" "$$$$seconds" \
	  "$(strip $($(1).expect))" "$$$$found" > $(MODEL_BUILD)/$(1).result
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call model_run,$(run))))

model: $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(run).result)
	@cat $^
	@! grep -q " MISS " $^

# First counterexample of one run with its whole trace: make model-trace RUN=pipeline_spec
model-trace: model-tools
	@test -n "$(RUN)" && test -n "$($(RUN).model)" || { echo "model-trace: RUN must name one of: $(MODEL_RUNS)" >&2; exit 1; }
	@$(call model_source,$(RUN))
	@$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection off --value-type int16_t \
	  --counterexample-trace full --output $(MODEL_BUILD)/$(RUN).trace.c $(MODEL_BUILD)/$(RUN).m
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(RUN).trace $(MODEL_BUILD)/$(RUN).trace.c -lpthread
	@timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(RUN).trace > $(MODEL_BUILD)/$(RUN).trace.log 2>&1; \
	  echo "model-trace: $(MODEL_BUILD)/$(RUN).trace.log (exit $$?)"

.DEFAULT_GOAL := $(model_default_goal)
