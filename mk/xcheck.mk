# four-state reset simulation of the whole RTL (Icarus)

XCHECK_OUT ?= build/xcheck
XCHECK_RTL_DIR ?= rtl
XCHECK_RTL ?= $(patsubst rtl/%,$(XCHECK_RTL_DIR)/%,$(shell jq -r '.files[]' design.json 2>/dev/null))
XCHECK_TB := tests/xcheck/trowel_mrb_xcheck_tb.sv
XCHECK_SHIMS := $(wildcard tests/cases/xcheck_cells/*.v)

# kit models
XCHECK_KIT := $(FLOW_HOME)/platforms/asap7/verilog
XCHECK_SRAMS := fakeram_256x128.v fakeram_256x64.v
XCHECK_CELLS := $(XCHECK_KIT)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(XCHECK_KIT)/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
  $(XCHECK_KIT)/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v

# Icarus cannot parse the edge path in the specify block of the SRAM models,
# so the block is removed on the way into the build folder. It holds only
# zero delays and timing checks, and the behaviour is unchanged.

.PHONY: xcheck
xcheck:
	@command -v iverilog >/dev/null || { echo "xcheck: iverilog not found" >&2; exit 1; }
	@command -v vvp >/dev/null || { echo "xcheck: vvp not found" >&2; exit 1; }
	@test -n "$(XCHECK_RTL)" || { echo "xcheck: no RTL files (jq and design.json are needed)" >&2; exit 1; }
	@for f in $(XCHECK_RTL) $(XCHECK_CELLS) $(addprefix $(XCHECK_KIT)/,$(XCHECK_SRAMS)); do \
	  test -f $$f || { echo "xcheck: missing $$f" >&2; exit 1; }; \
	done
	mkdir -p $(XCHECK_OUT)
	rm -f $(XCHECK_OUT)/xcheck.vvp $(XCHECK_OUT)/xcheck.log

	for f in $(XCHECK_SRAMS); do \
	  sed '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' $(XCHECK_KIT)/$$f > $(XCHECK_OUT)/$$f || exit 1; \
	done

	iverilog -g2012 -s trowel_mrb_xcheck_tb -o $(XCHECK_OUT)/xcheck.vvp \
	  $(XCHECK_TB) $(XCHECK_RTL) $(XCHECK_SHIMS) \
	  $(addprefix $(XCHECK_OUT)/,$(XCHECK_SRAMS)) $(XCHECK_CELLS) \
	  > $(XCHECK_OUT)/iverilog.log 2>&1 || { cat $(XCHECK_OUT)/iverilog.log; exit 1; }
	vvp -n $(XCHECK_OUT)/xcheck.vvp > $(XCHECK_OUT)/xcheck.log 2>&1 ; rc=$$? ; \
	  grep -E '^XCHECK|FATAL' $(XCHECK_OUT)/xcheck.log ; \
	  test $$rc -eq 0 && grep -q '^XCHECK PASS' $(XCHECK_OUT)/xcheck.log
