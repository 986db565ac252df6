LINE_CHECK_OUT ?= build/line-check
LINE_CHECK_RUN ?= +test=broadcast +period_ns=0.94117
LINE_CHECK_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
LINE_CHECK_BENCH := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

# kit models
LINE_CHECK_KIT := $(FLOW_HOME)/platforms/asap7/verilog
LINE_CHECK_SRAMS := fakeram_256x128.v fakeram_256x64.v
LINE_CHECK_CELLS := $(wildcard tests/cases/xcheck_cells/*.v) \
  $(LINE_CHECK_KIT)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(LINE_CHECK_KIT)/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
  $(LINE_CHECK_KIT)/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v

.PHONY: line-check-bad

# the kit's SRAM models OR each write into the old word, so the copies in the
# build folder write the new word alone, as the macros do.
$(LINE_CHECK_OUT)/obj/bench: $(LINE_CHECK_RTL) $(LINE_CHECK_BENCH)
	@test -n "$(LINE_CHECK_RTL)" || { echo "line-check: no RTL files (design.json is needed)" >&2; exit 1; }
	mkdir -p $(LINE_CHECK_OUT)
	for f in $(LINE_CHECK_SRAMS); do \
	  sed 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' $(LINE_CHECK_KIT)/$$f > $(LINE_CHECK_OUT)/$$f || exit 1; \
	  grep -q 'mem\[addr_in\] <= (wd_in);' $(LINE_CHECK_OUT)/$$f || { echo "line-check: $$f not corrected" >&2; exit 1; }; \
	done
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-UNOPTFLAT \
	  --output-groups 4 --output-split-cfuncs 1000 -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
	  --Mdir $(LINE_CHECK_OUT)/obj --top-module trowel_mrb_tb -o bench \
	  $(addprefix $(LINE_CHECK_OUT)/,$(LINE_CHECK_SRAMS)) $(LINE_CHECK_CELLS) $(LINE_CHECK_RTL) $(LINE_CHECK_BENCH) \
	  > $(LINE_CHECK_OUT)/build.log 2>&1 || { tail -20 $(LINE_CHECK_OUT)/build.log; exit 1; }

# passes only when the bench passes with the true line model and fails with each broken one, a model whose lines
# never return to the bitmap and one whose lines return only at the completion of their tag
line-check-bad: $(LINE_CHECK_OUT)/obj/bench
	$(LINE_CHECK_OUT)/obj/bench $(LINE_CHECK_RUN) > $(LINE_CHECK_OUT)/true.log 2>&1
	grep -q '^BENCH PASS' $(LINE_CHECK_OUT)/true.log
	grep '^FIGURE highest_line' $(LINE_CHECK_OUT)/true.log
	$(LINE_CHECK_OUT)/obj/bench $(LINE_CHECK_RUN) +line_fault=leak > $(LINE_CHECK_OUT)/leak.log 2>&1
	grep -q '^BENCH FAIL' $(LINE_CHECK_OUT)/leak.log
	grep -m 1 'lines hold data after message .* more than the 64 tags' $(LINE_CHECK_OUT)/leak.log
	grep -m 1 'above line 129 that the lowest free line' $(LINE_CHECK_OUT)/leak.log
	$(LINE_CHECK_OUT)/obj/bench $(LINE_CHECK_RUN) +line_fault=late > $(LINE_CHECK_OUT)/late.log 2>&1
	grep -q '^BENCH FAIL' $(LINE_CHECK_OUT)/late.log
	grep -m 1 'while its line .* still holds data' $(LINE_CHECK_OUT)/late.log
	@echo "line-check-bad: both faults caught"
