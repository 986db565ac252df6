# one-line faults of the RTL that the bench must catch (Verilator)

RTL_FAULTS_OUT ?= build/rtl-faults
RTL_FAULTS_RTL := $(shell jq -r '.files[]' design.json 2>/dev/null)
RTL_FAULTS_BENCH := $(shell jq -r '.bench.files[]' design.json 2>/dev/null)
RTL_FAULTS_PERIOD := +period_ns=0.94117

.PHONY: rtl-faults

# $(1) name, $(2) file, $(3) line, $(4) text of the line, $(5) text that replaces it
define rtl_fault_copy
	mkdir -p $(RTL_FAULTS_OUT)/$(1)
	awk -v line=$(3) -v old='$(4)' -v new='$(5)' \
	  'NR == line { text = $$0; sub(/^ */, "", text); if (text != old) exit 1; sub(/[^ ].*$$/, new) } { print }' \
	  $(2) > $(RTL_FAULTS_OUT)/$(1)/$(notdir $(2)) || \
	  { echo "rtl-faults: line $(3) of $(2) is not '$(4)'" >&2; exit 1; }
	test "$$(diff $(2) $(RTL_FAULTS_OUT)/$(1)/$(notdir $(2)) | grep -c '^>')" = 1
	$(call bench_build,$(RTL_FAULTS_OUT)/$(1),$(filter-out $(2),$(RTL_FAULTS_RTL)) $(RTL_FAULTS_OUT)/$(1)/$(notdir $(2)) $(RTL_FAULTS_BENCH),rtl-faults $(1))
endef

$(RTL_FAULTS_OUT)/ring_busy/obj/bench: $(RTL_FAULTS_RTL) $(RTL_FAULTS_BENCH)
	@test -n "$(RTL_FAULTS_RTL)" || { echo "rtl-faults: no RTL files (jq and design.json are needed)" >&2; exit 1; }
	$(call rtl_fault_copy,ring_busy,rtl/mrb_ring_node.sv,68,mode = DISCARD;,;)

# passes only when the ring run passes on the RTL as it is and fails on the
# copy where a frame that starts while the ring node is busy takes the last
# frame's mode instead of being dropped
rtl-faults: $(LINE_CHECK_OUT)/obj/bench $(RTL_FAULTS_OUT)/ring_busy/obj/bench
	$(LINE_CHECK_OUT)/obj/bench +test=ring $(RTL_FAULTS_PERIOD) > $(RTL_FAULTS_OUT)/ring.log 2>&1
	grep -q '^BENCH PASS' $(RTL_FAULTS_OUT)/ring.log
	$(RTL_FAULTS_OUT)/ring_busy/obj/bench +test=ring $(RTL_FAULTS_PERIOD) > $(RTL_FAULTS_OUT)/ring_busy/ring.log 2>&1 || true
	grep -q '^BENCH FAIL' $(RTL_FAULTS_OUT)/ring_busy/ring.log
	grep -m 3 'during the \(access\|response\)' $(RTL_FAULTS_OUT)/ring_busy/ring.log
	@echo "rtl-faults: every fault caught"
