# Protocol models, run outside CI

MODEL_DIR := $(BUILD)/model
MODELS := messages pipeline
MODEL_TIME ?= 300
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck --pack-state off
MODEL_CFLAGS := -O2 -mcx16 -pthread

# model:fault pairs that must each end in a counterexample
MODEL_FAULTS := messages:1 messages:2 messages:3 pipeline:1 pipeline:2 pipeline:3 pipeline:4

.PHONY: model model-faults model-force
.SECONDARY: $(foreach m,$(MODELS),$(MODEL_DIR)/$(m).c $(MODEL_DIR)/$(m).bin)

model: $(addprefix $(MODEL_DIR)/,$(addsuffix .log,$(MODELS)))

$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(MODEL_DIR)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	cc $(MODEL_CFLAGS) -o $@ $<

$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.bin model-force
	@start=$$(date +%s); \
	timeout $(MODEL_TIME) $< > $@.part 2>&1; status=$$?; \
	grep -v '^	 thread [0-9]*:' $@.part > $@; rm -f $@.part; \
	echo "elapsed $$(( $$(date +%s) - start )) s, exit $$status" >> $@; \
	grep -E 'states, .* rules fired' $@; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@; then \
	  echo "MODEL FAIL $*: see $@"; mv $@ $@.failed; exit 1; \
	fi; \
	echo "MODEL PASS $*"

model-faults:
	@mkdir -p $(MODEL_DIR)/faults
	@failed=0; \
	for pair in $(MODEL_FAULTS); do \
	  name=$${pair%%:*}; fault=$${pair##*:}; \
	  base=$(MODEL_DIR)/faults/$$name-fault$$fault; \
	  sed 's/^  FAULT: 0;/  FAULT: '$$fault';/' model/$$name.m > $$base.m; \
	  rumur -q $(RUMUR_FLAGS) --output $$base.c $$base.m || exit 1; \
	  cc $(MODEL_CFLAGS) -o $$base.bin $$base.c || exit 1; \
	  timeout $(MODEL_TIME) $$base.bin 2>&1 | grep -v '^	 thread [0-9]*:' > $$base.log; \
	  if grep -q 'error trace for the error' $$base.log; then \
	    echo "found $$name fault $$fault: $$(grep -m1 -E 'Assertion failed|invariant .* failed|liveness|undefined value' $$base.log | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "MISSED $$name fault $$fault: see $$base.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed
