# ===========================================================================
# model.mk  Build and run the Murphi protocol models
# ===========================================================================

RUMUR        ?= rumur
MODEL_CC     ?= cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_LIMIT  := 300
MODEL_SRC    := model/murphi
MODEL_OUT    := build/model

# Model runs: name, source, constant edits
MODEL_RUNS   := messages pipeline_mode0 pipeline_mode1 pipeline_mode2 pipeline_mode2_wake
PLANTED_RUNS := messages_planted pipeline_planted pipeline_wake_planted

messages_src         := l2c_messages.m
messages_edit        :=
pipeline_mode0_src   := l2c_pipeline.m
pipeline_mode0_edit  := -e 's/^  MODE         : 2;/  MODE         : 0;/'
pipeline_mode1_src   := l2c_pipeline.m
pipeline_mode1_edit  := -e 's/^  MODE         : 2;/  MODE         : 1;/'
pipeline_mode2_src   := l2c_pipeline.m
pipeline_mode2_edit  :=
pipeline_mode2_wake_src  := l2c_pipeline.m
pipeline_mode2_wake_edit := -e 's/^  REVISION     : 0;/  REVISION     : 1;/'
messages_planted_src  := l2c_messages.m
messages_planted_edit := -e 's/^  PLANTED_BUG  : 0;/  PLANTED_BUG  : 1;/'
pipeline_planted_src  := l2c_pipeline.m
pipeline_planted_edit := -e 's/^  PLANTED_BUG  : 0;/  PLANTED_BUG  : 1;/'
pipeline_wake_planted_src  := l2c_pipeline.m
pipeline_wake_planted_edit := -e 's/^  REVISION     : 0;/  REVISION     : 1;/' \
                              -e 's/^  PLANTED_BUG  : 0;/  PLANTED_BUG  : 5;/'

# Verifier build
.SECONDEXPANSION:
.PRECIOUS: $(MODEL_OUT)/%.m $(MODEL_OUT)/%.bin

$(MODEL_OUT)/%.m: $(MODEL_SRC)/$$($$*_src) mk/model.mk
	@mkdir -p $(MODEL_OUT)
	sed -e "" $($*_edit) $< > $@
	@if [ -n "$($*_edit)" ] && cmp -s $< $@; then echo "model: constant edit for $* did not apply"; exit 1; fi

$(MODEL_OUT)/%.bin: $(MODEL_OUT)/%.m
	$(RUMUR) --quiet --deadlock-detection stuck --output $(MODEL_OUT)/$*.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $(MODEL_OUT)/$*.c -lpthread

# Runs that must pass
# A time-out (status 124) or a missing summary line fails the run.
$(MODEL_OUT)/%.pass: $(MODEL_OUT)/%.bin
	@status=0; timeout $(MODEL_LIMIT) $< > $(MODEL_OUT)/$*.log 2>&1 || status=$$?; \
	grep -A2 'State Space Explored' $(MODEL_OUT)/$*.log | tail -1; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_OUT)/$*.log; then \
	  echo "model: $* failed (status $$status), see $(MODEL_OUT)/$*.log"; exit 1; fi
	@touch $@

# Planted bugs that must be found
$(MODEL_OUT)/%.found: $(MODEL_OUT)/%.bin
	@status=0; timeout $(MODEL_LIMIT) $< > $(MODEL_OUT)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -q 'error trace' $(MODEL_OUT)/$*.log; then \
	  echo "model: planted bug in $* not found (status $$status)"; exit 1; fi
	@grep -A2 'error trace for' $(MODEL_OUT)/$*.log | tail -1
	@touch $@

.PHONY: model
model: $(addprefix $(MODEL_OUT)/,$(addsuffix .pass,$(MODEL_RUNS)) $(addsuffix .found,$(PLANTED_RUNS)))
	@echo "model: all runs passed and every planted bug was found"
