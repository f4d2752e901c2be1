# Murphi models of the slot protocol, checked with rumur

RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300

MODEL_NAMES := slot_messages slot_pipeline
MODEL_CHECKS := $(addprefix model-,$(MODEL_NAMES))

.PHONY: model model-rumur $(MODEL_CHECKS)

model: $(MODEL_CHECKS)

model-rumur:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur" >&2; exit 1; }

# Verifier sources and binaries
$(MODEL_BUILD)/%.c: model/%.m | model-rumur
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --quiet --colour off --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# Checks
# A verifier exits with 0 only when it has explored every state without an
# error, so the exit status and the summary line are both required.
$(MODEL_CHECKS): model-%: $(MODEL_BUILD)/%.bin
	@echo "model: checking $*"
	@timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* did not finish within $(MODEL_TIME_LIMIT) s, see $(MODEL_BUILD)/$*.log" >&2; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -A 2 'error trace for' $(MODEL_BUILD)/$*.log >&2; \
	  echo "model: $* failed with status $$status, see $(MODEL_BUILD)/$*.log" >&2; exit 1; \
	fi
	@grep 'states,' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*/model: $* /'
