# =============================================================================
# model.mk : model checks of the credit links and history pipeline
# =============================================================================

MODEL_THREADS ?= 2
MODEL_CPUS    ?= 0-$(shell expr $(MODEL_THREADS) - 1)
MODEL_DIR     := build/model
MODEL_NAMES   := cache_link prefetch_link history_pipeline

# The state vectors are small, so unpacked states trade little memory for
# about a quarter of the run time.
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --pack-state off
MODEL_CC      := cc -O2 -mcx16

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.log)

# -----------------------------------------------------------------------------
# Instances
# -----------------------------------------------------------------------------

$(MODEL_DIR)/cache_link.m: model/credit_link.m
	mkdir -p $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/prefetch_link.m: model/credit_link.m
	mkdir -p $(MODEL_DIR)
	sed 's/^\(  READS  *: \)true; /\1false;/' $< > $@
	grep -q '^  READS  *: false;' $@

$(MODEL_DIR)/history_pipeline.m: model/history_pipeline.m
	mkdir -p $(MODEL_DIR)
	cp $< $@

# -----------------------------------------------------------------------------
# Verifiers and runs
# -----------------------------------------------------------------------------

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# A failed check keeps its trace in the .run file and stops make.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.verifier
	/usr/bin/time -f 'wall time %e s' taskset -c $(MODEL_CPUS) $< > $(@:.log=.run) 2>&1 || \
	  { grep -A3 'error trace for' $(@:.log=.run); echo "model $*: FAIL"; exit 1; }
	mv $(@:.log=.run) $@
	echo "model $*: $$(grep -E '^\s*[0-9]+ states, [0-9]+ rules fired' $@ | tr -s ' \t' ' ') $$(tail -1 $@)"
