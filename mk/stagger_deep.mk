# stagger run on the RTL at a replica queue depth of 64 (Verilator)

STAGGER_DEEP_OUT ?= build/stagger-deep
STAGGER_DEEP_RUN ?= +test=stagger +queue_depth=64 +period_ns=0.94117
STAGGER_DEEP_RTL := $(shell jq -r '.files[]' design.json 2>/dev/null)
STAGGER_DEEP_BENCH := $(shell jq -r '.bench.files[]' design.json 2>/dev/null)

.PHONY: stagger-deep

# The bench may not override a parameter of the design, and the netlist has
# none, so the top's default depth is changed in a copy in the build folder.
$(STAGGER_DEEP_OUT)/obj/bench: $(STAGGER_DEEP_RTL) $(STAGGER_DEEP_BENCH)
	@test -n "$(STAGGER_DEEP_RTL)" || { echo "stagger-deep: no RTL files (jq and design.json are needed)" >&2; exit 1; }
	mkdir -p $(STAGGER_DEEP_OUT)
	sed 's/parameter int REPLICA_QUEUE_DEPTH = 32$$/parameter int REPLICA_QUEUE_DEPTH = 64/' rtl/trowel_mrb.sv \
	  > $(STAGGER_DEEP_OUT)/trowel_mrb.sv
	grep -q 'parameter int REPLICA_QUEUE_DEPTH = 64$$' $(STAGGER_DEEP_OUT)/trowel_mrb.sv || \
	  { echo "stagger-deep: depth of rtl/trowel_mrb.sv not changed" >&2; exit 1; }
	$(call bench_build,$(STAGGER_DEEP_OUT),$(filter-out rtl/trowel_mrb.sv,$(STAGGER_DEEP_RTL)) $(STAGGER_DEEP_OUT)/trowel_mrb.sv $(STAGGER_DEEP_BENCH),stagger-deep)

stagger-deep: $(STAGGER_DEEP_OUT)/obj/bench
	$(STAGGER_DEEP_OUT)/obj/bench $(STAGGER_DEEP_RUN) > $(STAGGER_DEEP_OUT)/stagger.log 2>&1 || true
	grep '^stagger case\|^FIGURE stagger' $(STAGGER_DEEP_OUT)/stagger.log
	grep -q "^BENCH PASS" $(STAGGER_DEEP_OUT)/stagger.log
