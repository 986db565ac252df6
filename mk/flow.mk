MRB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MRB_FLOW_WORK ?= $(MRB_ROOT)/build/flow
MRB_RESULTS = $(MRB_FLOW_WORK)/results/asap7/trowel_mrb/base
MRB_REPORTS = $(MRB_FLOW_WORK)/reports/asap7/trowel_mrb/base

# the platform sets DONT_USE_CELLS itself, so the list goes on the command line;
# DFFHQx4 has no scan twin, so flops map to DFFHQNx1
MRB_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(MRB_ROOT)/flow/config.mk \
  WORK_HOME=$(MRB_FLOW_WORK) \
  MRB_ROOT=$(MRB_ROOT) \
  DONT_USE_CELLS="$(MRB_DONT_USE)" \
  $(if $(MRB_VERILOG_FILES),VERILOG_FILES="$(MRB_VERILOG_FILES)") \
  $(if $(MRB_SCAN_DIR),MRB_SCAN_DIR=$(MRB_SCAN_DIR))

MRB_CHECK = $(ORFS_MAKE) run RUN_SCRIPT=$(MRB_ROOT)/flow/check_constraints.tcl

.PHONY: synth floorplan place flow-clean

synth:
	$(ORFS_MAKE) synth
	@grep -E "Number of cells|Chip area" $(MRB_REPORTS)/synth_stat.txt | tail -2

floorplan: synth
	$(ORFS_MAKE) floorplan

# placement ends with setup and hold repair at both corners, then the
# constraints are read again, alone and by mode, on the repaired database
place: floorplan
	$(ORFS_MAKE) place place_repair_timing
	rm -f $(MRB_REPORTS)/mrb_*.ok
	$(MRB_CHECK) MRB_CHECK_ODB=3_6_place_repair_timing.odb MRB_CHECK_MODE=flow RUN_LOG_NAME_STEM=3_7_check_flow
	$(MRB_CHECK) MRB_CHECK_ODB=3_6_place_repair_timing.odb MRB_CHECK_MODE=func RUN_LOG_NAME_STEM=3_7_check_func
	$(MRB_CHECK) MRB_CHECK_ODB=3_6_place_repair_timing.odb MRB_CHECK_MODE=shift RUN_LOG_NAME_STEM=3_7_check_shift
	test -f $(MRB_REPORTS)/mrb_flow.ok
	test -f $(MRB_REPORTS)/mrb_func.ok
	test -f $(MRB_REPORTS)/mrb_shift.ok

flow-clean:
	rm -rf $(MRB_FLOW_WORK)
