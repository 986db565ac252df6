MODEL_WORK ?= $(BUILD)/model
MODEL_THREADS ?= $(THREADS)
MODEL_TIMEOUT ?= 300
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
MODELS := mrb_pipeline mrb_pipeline_wrap mrb_messages

.PHONY: model model-tool $(addprefix model-,$(MODELS))

model: $(addprefix model-,$(MODELS))

model-tool:
	@command -v rumur > /dev/null || { echo "model: rumur not found, install the apt package rumur" >&2; exit 1; }

# directed start of the sequence wrap, generated from the pipeline model
$(MODEL_WORK)/mrb_pipeline_wrap.m: model/mrb_pipeline.m
	mkdir -p $(MODEL_WORK)
	sed 's/^  DIRECTED_WRAP: false;/  DIRECTED_WRAP: true;/' $< > $@

# idle fields are undefined in the models, and the verifier fails on any read of one
$(MODEL_WORK)/%.c: model/%.m | model-tool
	mkdir -p $(MODEL_WORK)
	rumur --threads $(MODEL_THREADS) --value-type int16_t --deadlock-detection stuttering --output $@ $<

$(MODEL_WORK)/%.c: $(MODEL_WORK)/%.m | model-tool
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

# counterexample of a draft rule, for example
# make model-trace MODEL_TRACE=mrb_pipeline MODEL_SET="WRITE_KEEPS_BANK DIRECTED_WRAP"
MODEL_TRACE ?= mrb_pipeline
MODEL_SET ?=
MODEL_TRACE_WORK := $(MODEL_WORK)/trace

.PHONY: model-trace

model-trace: | model-tool
	mkdir -p $(MODEL_TRACE_WORK)
	sed $(foreach switch,$(MODEL_SET),-e 's/^  $(switch): false;/  $(switch): true;/') model/$(MODEL_TRACE).m > $(MODEL_TRACE_WORK)/$(MODEL_TRACE).m
	rumur --threads $(MODEL_THREADS) --value-type int16_t --deadlock-detection stuttering --output $(MODEL_TRACE_WORK)/$(MODEL_TRACE).c $(MODEL_TRACE_WORK)/$(MODEL_TRACE).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_TRACE_WORK)/$(MODEL_TRACE).verifier $(MODEL_TRACE_WORK)/$(MODEL_TRACE).c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_TRACE_WORK)/$(MODEL_TRACE).verifier > $(MODEL_TRACE_WORK)/$(MODEL_TRACE).log 2>&1 || true
	@grep -A3 '^Status' $(MODEL_TRACE_WORK)/$(MODEL_TRACE).log | tail -n 1
	@grep -A2 '^State Space Explored' $(MODEL_TRACE_WORK)/$(MODEL_TRACE).log | tail -n 1
