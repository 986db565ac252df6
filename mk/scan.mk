# staggered scan shift simulation of the gate-level netlist (Icarus)

SCAN_RESULTS ?= $(BUILD)/flow/results/asap7/$(TOP)/$(MRB_SIGNOFF_LAYOUT)
SCAN_NETLIST ?= $(SCAN_RESULTS)/6_final.v
SCAN_CHAINS ?= $(SCAN_RESULTS)/scan_chains.txt
SCAN_OUT ?= $(BUILD)/scan-sim
SCAN_BAD_OUT ?= $(BUILD)/scan-sim-bad
SCAN_TIMEOUT ?= 1800
SCAN_PYTHON ?= python3
SCAN_RUN = $(SCAN_PYTHON) tests/scan/scan_sim.py --chains $(SCAN_CHAINS) --timeout $(SCAN_TIMEOUT) \
  --kit $(FLOW_HOME)/platforms/asap7/verilog

.PHONY: scan-sim scan-sim-bad

scan-sim:
	@test -n "$(FLOW_HOME)" || { echo "scan-sim: FLOW_HOME is not set"; echo "SCANSIM FAIL"; exit 1; }
	$(SCAN_RUN) --netlist $(SCAN_NETLIST) --out $(SCAN_OUT)

# passes only when the simulation catches each fault: two chain links
# swapped, the first edge on group 1, and one edge on two groups
scan-sim-bad:
	@test -n "$(FLOW_HOME)" || { echo "scan-sim-bad: FLOW_HOME is not set"; exit 1; }
	@test -f $(SCAN_NETLIST) || { echo "scan-sim-bad: missing $(SCAN_NETLIST)"; exit 1; }
	mkdir -p $(SCAN_BAD_OUT)

	$(SCAN_PYTHON) tests/scan/scan_fault.py swap $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BAD_OUT)/swap.v
	! $(SCAN_RUN) --netlist $(SCAN_BAD_OUT)/swap.v --out $(SCAN_BAD_OUT)/swap > $(SCAN_BAD_OUT)/swap.log
	grep 'MISS  chain 9: scan_out\[9\] does not follow scan_in\[9\]' $(SCAN_BAD_OUT)/swap.log
	grep 'MISS  chain 10: scan_out\[10\] does not follow scan_in\[10\]' $(SCAN_BAD_OUT)/swap.log
	tail -n 1 $(SCAN_BAD_OUT)/swap.log | grep -x 'SCANSIM FAIL'

	$(SCAN_PYTHON) tests/scan/scan_fault.py first-edge $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BAD_OUT)/first-edge.v
	! $(SCAN_RUN) --netlist $(SCAN_BAD_OUT)/first-edge.v --out $(SCAN_BAD_OUT)/first-edge > $(SCAN_BAD_OUT)/first-edge.log
	grep 'MISS  first test_clk edge clocks groups 1 ([0-9]* of [0-9]*), wants group 0 only' $(SCAN_BAD_OUT)/first-edge.log
	tail -n 1 $(SCAN_BAD_OUT)/first-edge.log | grep -x 'SCANSIM FAIL'

	$(SCAN_PYTHON) tests/scan/scan_fault.py double-edge $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BAD_OUT)/double-edge.v
	! $(SCAN_RUN) --netlist $(SCAN_BAD_OUT)/double-edge.v --out $(SCAN_BAD_OUT)/double-edge > $(SCAN_BAD_OUT)/double-edge.log
	grep 'MISS  test_clk edge 1 clocks groups 1 ([0-9]* of [0-9]*) 2 ([0-9]* of [0-9]*), wants group 1 only' $(SCAN_BAD_OUT)/double-edge.log
	tail -n 1 $(SCAN_BAD_OUT)/double-edge.log | grep -x 'SCANSIM FAIL'
	@echo "scan-sim-bad: all three faults caught"
