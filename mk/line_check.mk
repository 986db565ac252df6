LINE_CHECK_OUT ?= build/line-check
LINE_CHECK_RUN ?= +test=broadcast +period_ns=0.94117
LINE_CHECK_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
LINE_CHECK_BENCH := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

.PHONY: line-check-bad

$(LINE_CHECK_OUT)/obj/bench: $(LINE_CHECK_RTL) $(LINE_CHECK_BENCH)
	@test -n "$(LINE_CHECK_RTL)" || { echo "line-check: no RTL files (design.json is needed)" >&2; exit 1; }
	$(call bench_build,$(LINE_CHECK_OUT),$(LINE_CHECK_RTL) $(LINE_CHECK_BENCH),line-check)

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
