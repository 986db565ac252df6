# stagger run on the RTL at a replica queue depth of 64 (Verilator)

STAGGER_DEEP_OUT ?= build/stagger-deep
STAGGER_DEEP_RUN ?= +test=stagger +queue_depth=64 +period_ns=0.94117
STAGGER_DEEP_RTL := $(shell jq -r '.files[]' design.json 2>/dev/null)
STAGGER_DEEP_BENCH := $(shell jq -r '.bench.files[]' design.json 2>/dev/null)

# kit models
STAGGER_DEEP_KIT := $(FLOW_HOME)/platforms/asap7/verilog
STAGGER_DEEP_SRAMS := fakeram_256x128.v fakeram_256x64.v
STAGGER_DEEP_CELLS := $(wildcard tests/cases/xcheck_cells/*.v) \
  $(STAGGER_DEEP_KIT)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(STAGGER_DEEP_KIT)/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
  $(STAGGER_DEEP_KIT)/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v

.PHONY: stagger-deep

# The bench may not override a parameter of the design, and the netlist has
# none, so the top's default depth is changed in a copy in the build folder.
# The SRAM models are corrected as for the line check.
$(STAGGER_DEEP_OUT)/obj/bench: $(STAGGER_DEEP_RTL) $(STAGGER_DEEP_BENCH)
	@test -n "$(STAGGER_DEEP_RTL)" || { echo "stagger-deep: no RTL files (jq and design.json are needed)" >&2; exit 1; }
	mkdir -p $(STAGGER_DEEP_OUT)
	sed 's/parameter int REPLICA_QUEUE_DEPTH = 32$$/parameter int REPLICA_QUEUE_DEPTH = 64/' rtl/trowel_mrb.sv \
	  > $(STAGGER_DEEP_OUT)/trowel_mrb.sv
	grep -q 'parameter int REPLICA_QUEUE_DEPTH = 64$$' $(STAGGER_DEEP_OUT)/trowel_mrb.sv || \
	  { echo "stagger-deep: depth of rtl/trowel_mrb.sv not changed" >&2; exit 1; }
	for f in $(STAGGER_DEEP_SRAMS); do \
	  sed 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' $(STAGGER_DEEP_KIT)/$$f > $(STAGGER_DEEP_OUT)/$$f || exit 1; \
	  grep -q 'mem\[addr_in\] <= (wd_in);' $(STAGGER_DEEP_OUT)/$$f || { echo "stagger-deep: $$f not corrected" >&2; exit 1; }; \
	done
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-UNOPTFLAT \
	  --output-groups 4 --output-split-cfuncs 1000 -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
	  --Mdir $(STAGGER_DEEP_OUT)/obj --top-module trowel_mrb_tb -o bench \
	  $(addprefix $(STAGGER_DEEP_OUT)/,$(STAGGER_DEEP_SRAMS)) $(STAGGER_DEEP_CELLS) \
	  $(filter-out rtl/trowel_mrb.sv,$(STAGGER_DEEP_RTL)) $(STAGGER_DEEP_OUT)/trowel_mrb.sv $(STAGGER_DEEP_BENCH) \
	  > $(STAGGER_DEEP_OUT)/build.log 2>&1 || { tail -20 $(STAGGER_DEEP_OUT)/build.log; exit 1; }

stagger-deep: $(STAGGER_DEEP_OUT)/obj/bench
	$(STAGGER_DEEP_OUT)/obj/bench $(STAGGER_DEEP_RUN) > $(STAGGER_DEEP_OUT)/stagger.log 2>&1 || true
	grep '^stagger case\|^FIGURE stagger' $(STAGGER_DEEP_OUT)/stagger.log
	grep -q "^BENCH PASS" $(STAGGER_DEEP_OUT)/stagger.log
