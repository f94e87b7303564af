# Cache protocol models

RUMUR ?= rumur
THREADS = 4
RUMUR_FLAGS = --threads $(THREADS) --pack-state off
CC = cc
CFLAGS = -std=c11 -O2 -mcx16
LDLIBS = -lpthread
TIME_LIMIT = 300
MODEL_BUILD ?= $(abspath $(CURDIR)/../../build/murphi)

PASSING = messages pipeline pipeline-idle
FAILING = messages-no-hold messages-epoch-only \
          pipeline-no-wait pipeline-newest-only pipeline-two-newest pipeline-drop-written

.PHONY: all model clean $(PASSING) $(FAILING)
.NOTPARALLEL:

all: model

model: $(PASSING) $(FAILING)
	@echo "model: all runs gave their expected result"

# Run failing variants on one thread, so that the shortest trace is reported
$(FAILING): THREADS = 1

# Message model and its variants
messages messages-no-hold messages-epoch-only: MODEL = zrop_messages.m
messages-no-hold: SET = HOLD_READ_BEHIND_WRITE=false
messages-no-hold: EXPECT = fill returns the last data written to the line
messages-epoch-only: SET = DRAIN_AFTER_RESET=false
messages-epoch-only: EXPECT = fill reaches a tile that is not waiting for one

# Pipeline model and its variants
pipeline pipeline-idle pipeline-no-wait pipeline-newest-only: MODEL = zrop_pipeline.m
pipeline-two-newest pipeline-drop-written: MODEL = zrop_pipeline.m
pipeline pipeline-no-wait pipeline-newest-only: LIVENESS = no
pipeline-two-newest pipeline-drop-written: LIVENESS = no
pipeline-idle: SET = WORDS=1
pipeline-no-wait: SET = WAIT_FOR_UPDATES=false
pipeline-no-wait: EXPECT = update goes to a slot that holds its line
pipeline-newest-only: SET = FORWARD_DEPTH=1
pipeline-newest-only: EXPECT = compare sees the depth of every earlier quad
pipeline-two-newest: SET = FORWARD_DEPTH=2
pipeline-two-newest: EXPECT = compare sees the depth of every earlier quad
pipeline-drop-written: SET = FORWARD_WRITTEN=false
pipeline-drop-written: EXPECT = compare sees the depth of every earlier quad

$(PASSING) $(FAILING):
	@mkdir -p $(MODEL_BUILD)
	@echo "$@: generating the verifier from $(MODEL) $(SET)"
	@cp $(MODEL) $(MODEL_BUILD)/$@.m
	@for setting in $(SET); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $(MODEL_BUILD)/$@.m; \
	  grep -q "^  $$name: $$value;" $(MODEL_BUILD)/$@.m || { echo "$@: FAIL, cannot set $$name"; exit 1; }; \
	done
	@if [ "$(LIVENESS)" = no ]; then \
	  sed -i '/^-- Proved on one-word lines/,$$d' $(MODEL_BUILD)/$@.m; \
	  if grep -q '^liveness' $(MODEL_BUILD)/$@.m; then echo "$@: FAIL, liveness not removed"; exit 1; fi; \
	fi
	$(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$@.c $(MODEL_BUILD)/$@.m
	@echo "$@: compiling"
	$(CC) $(CFLAGS) -o $(MODEL_BUILD)/$@ $(MODEL_BUILD)/$@.c $(LDLIBS)
	@echo "$@: checking, log in $(MODEL_BUILD)/$@.log"
	@status=0; \
	start=$$(date +%s); \
	timeout $(TIME_LIMIT) $(MODEL_BUILD)/$@ > $(MODEL_BUILD)/$@.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	explored=$$(grep -m1 -E '^[[:space:]]*[0-9]+ states, ' $(MODEL_BUILD)/$@.log | sed 's/^[[:space:]]*//'); \
	found=$$(grep -A2 'error trace for the error' $(MODEL_BUILD)/$@.log | sed -n '3s/^[[:space:]]*//p'); \
	if [ $$status -eq 124 ]; then \
	  echo "$@: FAIL, no result within $(TIME_LIMIT) s"; exit 1; \
	elif [ -z "$(EXPECT)" ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$@.log; then \
	    echo "$@: PASS, $$explored ($$seconds s wall)"; \
	  else \
	    echo "$@: FAIL, $$found"; exit 1; \
	  fi; \
	elif [ $$status -ne 0 ] && echo "$$found" | grep -qF "$(EXPECT)"; then \
	  echo "$@: PASS, fails as expected: $$found"; \
	else \
	  echo "$@: FAIL, expected \"$(EXPECT)\", got status $$status: $$found"; exit 1; \
	fi

clean:
	rm -rf $(MODEL_BUILD)
