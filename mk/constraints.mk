CONSTRAINTS_BAD = $(abspath $(BUILD))/constraints-bad
CONSTRAINTS_RUN = openroad -exit -no_init -no_splash -threads 1

.PHONY: check-constraints-bad

# passes only when the shift-mode check of the placed database fails on both
# faults: egress 0's header clock gate enabled by scan_mode, which holds ENA
# at 1 in shift mode so that the timer passes no rising edge through the gate
# however SE is held, and the functional mode's false path from scan_in
# copied into the shift constraints
check-constraints-bad:
	mkdir -p $(CONSTRAINTS_BAD)/gate $(CONSTRAINTS_BAD)/scan_in
	printf '%s\n' 'read_db $(MRB_RESULTS)/3_6_place_repair_timing.odb' \
	  'set block [ord::get_db_block]' \
	  'set enable [[$$block findInst {g_egress\[0\].u_egress.u_header_gate.u_cell}] findITerm ENA]' \
	  '$$enable disconnect' \
	  '$$enable connect [$$block findNet scan_mode]' \
	  'write_db $(CONSTRAINTS_BAD)/gate.odb' > $(CONSTRAINTS_BAD)/gate-fault.tcl
	$(CONSTRAINTS_RUN) $(CONSTRAINTS_BAD)/gate-fault.tcl
	! $(MRB_CHECK) MRB_CHECK_ODB=$(CONSTRAINTS_BAD)/gate.odb MRB_CHECK_MODE=shift \
	  REPORTS_DIR=$(CONSTRAINTS_BAD)/gate RUN_LOG_NAME_STEM=3_7_check_bad_gate > $(CONSTRAINTS_BAD)/gate.log 2>&1
	grep -q 'FLW-0950' $(CONSTRAINTS_BAD)/gate.log
	grep -q '^constraint fault: g_egress\[0\]\.u_egress\.eg_hdr\[' $(CONSTRAINTS_BAD)/gate.log
	{ cat constraints/shift.sdc && echo 'set_false_path -from [get_ports scan_in*]' ; } > $(CONSTRAINTS_BAD)/shift_scan_in.sdc
	! $(MRB_CHECK) MRB_CHECK_ODB=3_6_place_repair_timing.odb MRB_CHECK_MODE=shift \
	  MRB_CHECK_SDC=$(CONSTRAINTS_BAD)/shift_scan_in.sdc REPORTS_DIR=$(CONSTRAINTS_BAD)/scan_in \
	  RUN_LOG_NAME_STEM=3_7_check_bad_scan_in > $(CONSTRAINTS_BAD)/scan_in.log 2>&1
	grep -q 'FLW-0950' $(CONSTRAINTS_BAD)/scan_in.log
	grep -q '^constraint fault: .*/SI$$' $(CONSTRAINTS_BAD)/scan_in.log
	@echo "check-constraints-bad: both faults caught"
