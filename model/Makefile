# ============================================================================
# Makefile  Model checks of the dispatcher protocol
# ============================================================================

BUILD        := $(abspath $(CURDIR)/../build/model)
RUMUR        ?= rumur
MODEL_CC     ?= cc
MODEL_CFLAGS := -O2 -mcx16
THREADS      := 4
RUMUR_FLAGS  := --quiet --threads $(THREADS) --deadlock-detection stuck --colour off

# ----------------------------------------------------------------------------
# Runs and the constants they change
# ----------------------------------------------------------------------------
CHECKS := protocol_base protocol_depth2 protocol_fifos2 protocol_wrong_lane \
          pipe_safety pipe_one_set pipe_drain

protocol_base_SET       :=
protocol_depth2_SET     := QUEUE_DEPTH=2
protocol_fifos2_SET     := CPL_FIFO=2 RESULT_FIFO=2 CHECK_DRAIN=0
protocol_wrong_lane_SET := BAD_WRONG=1 LANE_STOP=0 CHECK_DRAIN=0
pipe_safety_SET         := CHECK_DRAIN=0
pipe_one_set_SET        := SET1_FLOWS=0 CHECK_DRAIN=0
pipe_drain_SET          := SET1_FLOWS=0 SEQ_MOD=1

# Longer runs, kept out of the model target
WIDE := pipe_depth2 pipe_drain_two_sets

pipe_depth2_SET         := QUEUE_DEPTH=2 CHECK_DRAIN=0
pipe_drain_two_sets_SET := SEQ_MOD=1

# A counterexample run passes when the checker reports its message.
COUNTEREXAMPLES := protocol_free_handle protocol_repeat pipe_tag_match

protocol_free_handle_SET := BAD_FREE=1 LANE_STOP=0
protocol_repeat_SET      := BAD_REPEAT=1 LANE_STOP=0
pipe_tag_match_SET       := TAG_FROM_WRITES=0 CHECK_DRAIN=0

protocol_free_handle_EXPECT := completion from a misbehaving lane changed the flow state
protocol_repeat_EXPECT      := completion from a misbehaving lane changed the flow state
pipe_tag_match_EXPECT       := tag match taken from a colliding SRAM read

.PHONY: model wide counterexamples clean rumur

model: $(CHECKS:%=$(BUILD)/%.pass)
	@cat $^

wide: $(WIDE:%=$(BUILD)/%.pass)
	@cat $^

counterexamples: $(COUNTEREXAMPLES:%=$(BUILD)/%.found)
	@cat $^

rumur:
	@command -v $(RUMUR) >/dev/null || { \
	  echo "model: $(RUMUR) not found, install the Debian package rumur"; exit 1; }

$(BUILD):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Build and run one verifier
# ----------------------------------------------------------------------------
# run name and model source
define verifier
@set -e; \
	source=$(BUILD)/$(1).m; \
	cp $(2) $$source; \
	for setting in $($(1)_SET); do \
	  key=$${setting%=*}; value=$${setting#*=}; \
	  sed -i "s/^\(  $$key *: \)[0-9]*;/\1$$value;/" $$source; \
	  grep -q "^  $$key *: $$value;" $$source || { echo "$(1): no constant $$key"; exit 1; }; \
	done; \
	$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$(1).c $$source; \
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread; \
	start=$$(date +%s); \
	status=0; \
	$(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1 || status=$$?; \
	echo "$$status $$(( $$(date +%s) - start ))" > $(BUILD)/$(1).status
endef

# run name
define summary
$$(grep -h 'states, ' $(BUILD)/$(1).log | tr -s ' \t' ' ') $$(cut -d' ' -f2 $(BUILD)/$(1).status) s wall
endef

$(BUILD)/protocol_%.pass: jdu_protocol.m Makefile | rumur $(BUILD)
	$(call verifier,protocol_$*,jdu_protocol.m)
	@status=$$(cut -d' ' -f1 $(BUILD)/protocol_$*.status); \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/protocol_$*.log; then \
	  grep -h -A3 'error trace\|Status' $(BUILD)/protocol_$*.log; \
	  echo "protocol_$*: FAILED, see $(BUILD)/protocol_$*.log"; exit 1; \
	fi; \
	echo "protocol_$*: passed,$(call summary,protocol_$*)" | tee $@

$(BUILD)/pipe_%.pass: jdu_slice_pipe.m Makefile | rumur $(BUILD)
	$(call verifier,pipe_$*,jdu_slice_pipe.m)
	@status=$$(cut -d' ' -f1 $(BUILD)/pipe_$*.status); \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/pipe_$*.log; then \
	  grep -h -A3 'error trace\|Status' $(BUILD)/pipe_$*.log; \
	  echo "pipe_$*: FAILED, see $(BUILD)/pipe_$*.log"; exit 1; \
	fi; \
	echo "pipe_$*: passed,$(call summary,pipe_$*)" | tee $@

$(BUILD)/protocol_%.found: jdu_protocol.m Makefile | rumur $(BUILD)
	$(call verifier,protocol_$*,jdu_protocol.m)
	@grep -q "$(protocol_$*_EXPECT)" $(BUILD)/protocol_$*.log || { \
	  echo "protocol_$*: expected counterexample not found"; exit 1; }
	@echo "protocol_$*: counterexample reproduced, $(protocol_$*_EXPECT)" | tee $@

$(BUILD)/pipe_%.found: jdu_slice_pipe.m Makefile | rumur $(BUILD)
	$(call verifier,pipe_$*,jdu_slice_pipe.m)
	@grep -q "$(pipe_$*_EXPECT)" $(BUILD)/pipe_$*.log || { \
	  echo "pipe_$*: expected counterexample not found"; exit 1; }
	@echo "pipe_$*: counterexample reproduced, $(pipe_$*_EXPECT)" | tee $@

clean:
	rm -rf $(BUILD)
