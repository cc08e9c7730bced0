# ===========================================================================
# model.mk : Murphi protocol model checks
# ===========================================================================

MODEL_SOURCES := $(wildcard model/murphi/*.m)
MODEL_BUILD   ?= build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_LOGS    := $(patsubst model/murphi/%.m,$(MODEL_BUILD)/%.log,$(MODEL_SOURCES))

.PHONY: model
model: $(MODEL_LOGS)
	@grep -H -E "^\s+[0-9]+ states" $(MODEL_LOGS)

$(MODEL_BUILD):
	mkdir -p $@

.SECONDARY: $(MODEL_LOGS:.log=.c) $(MODEL_LOGS:.log=.verifier)

# verifier
$(MODEL_BUILD)/%.c: model/murphi/%.m | $(MODEL_BUILD)
	@command -v rumur > /dev/null || { echo "rumur not found"; exit 1; }
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The log is kept only for a run that ends in time with no error, so a failed
# or timed-out model is run again by the next make.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	@status=0; timeout $(MODEL_TIMEOUT) $< > $@.run 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "$*: time-out after $(MODEL_TIMEOUT) s, see $@.run"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q "No error found" $@.run; then \
	  grep -A 3 "error trace for\|liveness property\|not hit" $@.run || true; \
	  echo "$*: failed with status $$status, see $@.run"; exit 1; \
	fi
	@mv $@.run $@
