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

# ----------------------------------------------------------------------------
# Planted link model errors
# ----------------------------------------------------------------------------

# Each plant rewrites one rule of a copy of link.m: the transmitter ignores
# the credit, the receiver reports the frame at the head of its queue as
# received, the time-out resends from the oldest kept frame, the credit
# counts an operation issued behind a WRITE's data, a READ issued past a
# WRITE held at AW, or a WRITE held behind a passing one as free before the
# words ahead of it are freed, or a READ passes a held WRITE whose range it
# overlaps. The verifier must stop on the error given with the plant. A
# rewrite that leaves the copy unchanged, a pass, a time-out or another error
# fails the target.
.PHONY: model-planted

model-planted: models/link.m | model-tools
	mkdir -p $(MODEL_DIR)/planted
	@failed=0; \
	for plant in credit early timer order held behind overlap; do \
	    case $$plant in \
	    credit) edit='s/^  InFlight\(\) \+ Size\(replay\[sendPointer\]\) <= credit$$/  true/m'; \
	            error='operation frame dropped for lack of room' ;; \
	    early)  edit='s/^(      ackFrames\[ackCount\]\.received := )expected;$$/$$1(dataCount > 0 & started & dataFrames[0].kind = DataOp & dataFrames[0].seq = expected ? Add(expected, 1) : expected);/m'; \
	            error='operation reported received that the receiver never took' ;; \
	    timer)  edit='s/sendPointer > received\n==>/sendPointer > 0\n==>/; s/^  sendPointer := received;$$/  sendPointer := 0;/m'; \
	            error='operation reported received sent again' ;; \
	    order)  edit='s/^(      ackFrames\[ackCount\]\.credit := CAPACITY - rxUsed);$$/$$1 + (writePassing & rxIssued > 1 ? Size(rxBuffer[1]) : 0);/m'; \
	            error='operation frame dropped for lack of room' ;; \
	    held)   edit='s/^(      ackFrames\[ackCount\]\.credit := CAPACITY - rxUsed);$$/$$1 + (WritesQueued() > awCount \& !writePassing \& rxIssued > 1 ? Size(rxBuffer[1]) : 0);/m'; \
	            error='operation frame dropped for lack of room' ;; \
	    behind) edit='s/^(      ackFrames\[ackCount\]\.credit := CAPACITY - rxUsed);$$/$$1 + (writePassing \& rxIssued > 1 \& IsWrite(rxBuffer[1]) ? Size(rxBuffer[1]) : 0);/m'; \
	            error='operation frame dropped for lack of room' ;; \
	    overlap) edit='s/^(    if i < execCount) (& IsWrite\(execQueue\[i\]\) != IsWrite\(o\))/$$1 \& !Held(i) $$2/m'; \
	            error='operation issued before an earlier overlapping one of the other kind was executed' ;; \
	    esac; \
	    copy=$(MODEL_DIR)/planted/link_$$plant; \
	    perl -0pe "$$edit" $< > $$copy.m; \
	    if cmp -s $< $$copy.m; then echo "model-planted $$plant: FAIL (rewrite did not apply)"; failed=1; continue; fi; \
	    $(RUMUR) --threads 2 --colour off --output $$copy.c $$copy.m > /dev/null && \
	    $(MODEL_CC) -O2 -mcx16 -o $$copy $$copy.c -lpthread || { echo "model-planted $$plant: FAIL (build)"; failed=1; continue; }; \
	    timeout 300 $$copy > $$copy.log 2>&1 || true; \
	    if grep -q 'No error found' $$copy.log; then \
	        echo "model-planted $$plant: FAIL (no error found)"; failed=1; \
	    elif grep -A2 'error trace for' $$copy.log | grep -qF "$$error"; then \
	        echo "model-planted $$plant: caught, $$error"; \
	    else \
	        echo "model-planted $$plant: FAIL (not stopped on \"$$error\", see $$copy.log)"; failed=1; \
	    fi; \
	done; \
	test $$failed -eq 0
