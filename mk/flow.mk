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

# the clock tree, routing and final stages run on more threads, twelve of
# the machine's fifteen, pinned since the router's result depends on its
# thread count (the router took 29.4 GB at eight threads, within the 48 GB);
# the stock metrics are skipped there because report_checks -from never ends
# where scan_mode selects the clock ahead of the port delays' reference pin
MRB_LATE_CORES ?= 12
ORFS_LATE = $(ORFS_MAKE) NUM_CORES=$(MRB_LATE_CORES) SKIP_REPORT_METRICS=1
MRB_LOGS = $(MRB_FLOW_WORK)/logs/asap7/trowel_mrb/base
MRB_TIMING = $(ORFS_LATE) run RUN_SCRIPT=$(MRB_ROOT)/flow/final_timing.tcl

.PHONY: cts route final gds bumps

# the tree starts from the database that placement repaired, not from the
# stock flow's copy of the detailed placement
cts: place
	cmp -s $(MRB_RESULTS)/3_6_place_repair_timing.odb $(MRB_RESULTS)/3_place.odb || \
	  cp -p $(MRB_RESULTS)/3_6_place_repair_timing.odb $(MRB_RESULTS)/3_place.odb
	$(ORFS_LATE) cts

route: cts
	$(ORFS_LATE) route
	@grep -E "^Total" -A1 $(MRB_LOGS)/5_1_grt.log | tail -2

# post-route timing is read again by mode, with the extracted parasitics at
# each corner
final: route
	$(ORFS_LATE) $(MRB_LOGS)/6_report.log
	$(MRB_TIMING) MRB_TIMING_MODE=func RUN_LOG_NAME_STEM=6_timing_func
	$(MRB_TIMING) MRB_TIMING_MODE=shift RUN_LOG_NAME_STEM=6_timing_shift
	cat $(MRB_REPORTS)/mrb_final_func.summary $(MRB_REPORTS)/mrb_final_shift.summary

gds: final
	$(ORFS_LATE) gds

# the sign-off's supply feed points, one set for each bump of the grid
bumps: floorplan
	$(ORFS_MAKE) run RUN_SCRIPT=$(MRB_ROOT)/flow/bumps.tcl RUN_LOG_NAME_STEM=2_bumps \
	  MRB_BUMP_ODB=$(MRB_RESULTS)/2_floorplan.odb MRB_BUMP_FILE=$(MRB_ROOT)/signoff/bumps.toml
	grep -q '^VSS = ' $(MRB_ROOT)/signoff/bumps.toml

MRB_SIGNOFF_JOBS ?= 8

# MRB_SIGNOFF_RECORD=1 writes the run's figures to runs/signoff.csv, which the
# record check of later runs compares against
MRB_SIGNOFF_RECORD ?=

# the project's checks of the final layout, each with its bad-input target;
# each target is made on its own, so that a check that fails does not stop
# the bad-input target after it
MRB_SIGNOFF_CHECKS ?= eco-bad scan-sim scan-sim-bad check-final check-final-bad \
  check-clock-slew check-clock-slew-bad check-scan-ports check-scan-ports-bad

# every script and every check runs even when another fails, so that a run
# measures every miss, and the exit status fails when any of them failed;
# the shift power case is a variant of the configuration that runs only power
# and ir on the shift run's activity; the three read the same final layout and
# write to folders of their own, so they run side by side (each into a log
# that is printed when all have ended), which takes about 18 min off the 61
# that they took one after the other in the attempt at 7e7c660
MRB_SIGNOFF_SHIFT_JOBS ?= 4
signoff: eco bumps
	cd $(MRB_ROOT) && mkdir -p build && \
	{ signoff run $(SIGNOFF_CONFIG) -D layout=$(MRB_SIGNOFF_LAYOUT) -j $(MRB_SIGNOFF_JOBS) \
	    $(if $(MRB_SIGNOFF_RECORD),--record) --out build/signoff-full > build/signoff-full.log 2>&1 & full=$$! ; \
	  signoff run $(SIGNOFF_SHIFT_CONFIG) -D layout=$(MRB_SIGNOFF_LAYOUT) -j $(MRB_SIGNOFF_SHIFT_JOBS) \
	    --only power,ir --out build/signoff-shift > build/signoff-shift.log 2>&1 & shifted=$$! ; \
	  $(SUBMAKE) -C $(MRB_ROOT) signoff-checks > build/signoff-checks.log 2>&1 & checks=$$! ; \
	  status=0 ; \
	  wait $$full || status=1 ; wait $$shifted || status=1 ; wait $$checks || status=1 ; \
	  cat build/signoff-checks.log build/signoff-shift.log build/signoff-full.log ; \
	  exit $$status ; }

.PHONY: signoff-checks
signoff-checks:
	@status=0 ; failed= ; \
	for target in $(MRB_SIGNOFF_CHECKS) ; do \
	  echo "signoff-checks: make $$target" ; \
	  $(SUBMAKE) -C $(MRB_ROOT) $$target || { status=1 ; failed="$$failed $$target" ; } ; \
	done ; \
	echo "signoff-checks: failed:$${failed:- none}" ; \
	exit $$status
