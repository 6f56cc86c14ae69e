# ----------------------------------------------------------------------------
# model.mk  Murphi protocol models
# ----------------------------------------------------------------------------

MODEL_DIR   := $(BUILD)/model
MODEL_NAMES := translation pipeline link
RUMUR       ?= rumur
MODEL_CC    ?= cc

.PHONY: model model-tools $(addprefix model-,$(MODEL_NAMES))

model: $(addprefix model-,$(MODEL_NAMES))

model-tools:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found"; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "model: $(MODEL_CC) not found"; exit 1; }

# The verifier runs on two threads and may take at most 300 s. A time-out,
# a non-zero exit or a log without the verdict line fails the target.
$(addprefix model-,$(MODEL_NAMES)): model-%: models/%.m | model-tools
	mkdir -p $(MODEL_DIR)
	rm -f $(MODEL_DIR)/$*.log
	$(RUMUR) --threads 2 --colour off --output $(MODEL_DIR)/$*.c $<
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@echo "timeout 300 $(MODEL_DIR)/$*"
	@timeout 300 $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 || \
	    { status=$$?; tail -n 40 $(MODEL_DIR)/$*.log; \
	      echo "model $*: FAIL (exit $$status, 124 is the 300 s limit)"; exit 1; }
	@grep -q 'No error found' $(MODEL_DIR)/$*.log || \
	    { echo "model $*: FAIL (no verdict in $(MODEL_DIR)/$*.log)"; exit 1; }
	@echo "model $*: PASS, $$(grep -E '^[[:space:]]+[0-9]+ states' $(MODEL_DIR)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//')"
