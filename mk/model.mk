MODEL_WORK ?= $(BUILD)/model
MODEL_THREADS ?= $(THREADS)
MODEL_TIMEOUT ?= 300
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
MODELS := mrb_pipeline mrb_messages

.PHONY: model model-tool $(addprefix model-,$(MODELS))

model: $(addprefix model-,$(MODELS))

model-tool:
	@command -v rumur > /dev/null || { echo "model: rumur not found, install the apt package rumur" >&2; exit 1; }

# idle fields are undefined in the models, and the verifier fails on any read of one
$(MODEL_WORK)/%.c: model/%.m | model-tool
	mkdir -p $(MODEL_WORK)
	rumur --threads $(MODEL_THREADS) --value-type int16_t --deadlock-detection stuttering --output $@ $<

$(MODEL_WORK)/%.verifier: $(MODEL_WORK)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# a time-out, a crash or any error fails the target
$(addprefix model-,$(MODELS)): model-%: $(MODEL_WORK)/%.verifier
	@rm -f $(MODEL_WORK)/$*.pass
	{ time timeout $(MODEL_TIMEOUT) $< ; } > $(MODEL_WORK)/$*.log 2>&1 || { tail -n 40 $(MODEL_WORK)/$*.log; echo "model: $* FAILED, see $(MODEL_WORK)/$*.log" >&2; exit 1; }
	grep -q 'No error found' $(MODEL_WORK)/$*.log
	grep -A2 '^State Space Explored' $(MODEL_WORK)/$*.log | tail -n 1 > $(MODEL_WORK)/$*.pass
	@echo "model: $* passed, $$(cat $(MODEL_WORK)/$*.pass | sed 's/^[[:space:]]*//')"
