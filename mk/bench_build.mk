# bench builds outside sign-off (Verilator)

BENCH_KIT := $(FLOW_HOME)/platforms/asap7/verilog
BENCH_SRAMS := fakeram_256x128.v fakeram_256x64.v
BENCH_CELLS := $(wildcard tests/cases/xcheck_cells/*.v) \
  $(BENCH_KIT)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(BENCH_KIT)/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
  $(BENCH_KIT)/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v

# the kit's SRAM models OR each write into the old word, so the copies in the
# build folder write the new word alone, as the macros do.
# $(1) build folder, $(2) design and bench files, $(3) name in messages
define bench_build
	mkdir -p $(1)
	for f in $(BENCH_SRAMS); do \
	  sed 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' $(BENCH_KIT)/$$f > $(1)/$$f || exit 1; \
	  grep -q 'mem\[addr_in\] <= (wd_in);' $(1)/$$f || { echo "$(3): $$f not corrected" >&2; exit 1; }; \
	done
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-UNOPTFLAT \
	  --output-groups 4 --output-split-cfuncs 1000 -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
	  --Mdir $(1)/obj --top-module trowel_mrb_tb -o bench \
	  $(addprefix $(1)/,$(BENCH_SRAMS)) $(BENCH_CELLS) $(2) \
	  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef
