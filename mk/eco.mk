MRB_ECO_RESULTS = $(MRB_FLOW_WORK)/results/asap7/trowel_mrb/eco
MRB_ECO_REPORTS = $(MRB_FLOW_WORK)/reports/asap7/trowel_mrb/eco
MRB_ECO_LOGS = $(MRB_FLOW_WORK)/logs/asap7/trowel_mrb/eco
ORFS_ECO = $(ORFS_LATE) FLOW_VARIANT=eco
MRB_ECO_TIMING = $(ORFS_ECO) run RUN_SCRIPT=$(MRB_ROOT)/flow/eco_timing.tcl

# free memory that the router waits for
MRB_ECO_ROUTE_GB ?= 28

# slack and slew by mode, one corner a session
define mrb_eco_timing
	for mode in func shift ; do for corner in slow fast ; do \
	  $(MRB_ECO_TIMING) CORNERS=$$corner MRB_TIMING_MODE=$$mode MRB_TIMING_STAGE=$(1) \
	    MRB_TIMING_RESULTS=$(2) RUN_LOG_NAME_STEM=eco_$(1)_$${mode}_$$corner || exit 1 ; \
	done ; done
endef

.PHONY: eco

# repair on the extracted parasitics of the routed database, route every net
# again, then the stock final report and GDS of the eco variant
eco: final
	mkdir -p $(MRB_ECO_RESULTS) $(MRB_ECO_REPORTS) $(MRB_ECO_LOGS)
	rm -f $(MRB_ECO_REPORTS)/mrb_eco_* $(MRB_ECO_RESULTS)/6_*
	$(call mrb_eco_timing,before,$(MRB_RESULTS))
	/usr/bin/time -f '%e s, %M KB peak' -o $(MRB_ECO_LOGS)/5_4_eco.time \
	  $(ORFS_ECO) run RUN_SCRIPT=$(MRB_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco MRB_ECO_BASE=$(MRB_RESULTS)
	/usr/bin/time -f '%e s, %M KB peak' -o $(MRB_ECO_LOGS)/5_5_eco_route.time \
	  $(ORFS_ECO) run RUN_SCRIPT=$(MRB_ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route MRB_ECO_ROUTE_GB=$(MRB_ECO_ROUTE_GB)
	cp -p $(MRB_ECO_RESULTS)/5_4_eco.sdc $(MRB_ECO_RESULTS)/6_1_fill.sdc
	cp -p $(MRB_ECO_RESULTS)/5_4_eco.sdc $(MRB_ECO_RESULTS)/6_final.sdc
	cp -p $(MRB_RESULTS)/scan_chains.txt $(MRB_ECO_RESULTS)/scan_chains.txt
	$(ORFS_ECO) do-6_report
	$(call mrb_eco_timing,after,$(MRB_ECO_RESULTS))
	$(ORFS_ECO) do-gds
	{ printf '%-36s %10s %10s\n' figure before after && \
	  cat $(foreach mode,func shift,$(foreach corner,slow fast,$(MRB_ECO_REPORTS)/mrb_eco_$(mode)_$(corner).summary)) && \
	  grep -h -o -E 'FLW-08(19|4[368]).*' $(MRB_ECO_LOGS)/5_4_eco.log $(MRB_ECO_LOGS)/5_5_eco_route.log && \
	  echo "repair: $$(cat $(MRB_ECO_LOGS)/5_4_eco.time)" && \
	  echo "route: $$(cat $(MRB_ECO_LOGS)/5_5_eco_route.time)" ; } > $(MRB_ECO_REPORTS)/mrb_eco.summary
	cat $(MRB_ECO_REPORTS)/mrb_eco.summary

# passes only when the timing read-back refuses both corners in one session
# and a line of the figures before the ECO that it cannot read
.PHONY: eco-bad
eco-bad:
	mkdir -p $(MRB_ECO_REPORTS)/bad
	! $(MRB_ECO_TIMING) CORNERS="slow fast" MRB_TIMING_MODE=func MRB_TIMING_STAGE=after \
	  MRB_TIMING_RESULTS=$(MRB_RESULTS) REPORTS_DIR=$(MRB_ECO_REPORTS)/bad RUN_LOG_NAME_STEM=eco_bad_corners \
	  > $(MRB_ECO_REPORTS)/bad/corners.log 2>&1
	grep -q 'FLW-0850' $(MRB_ECO_REPORTS)/bad/corners.log
	printf 'setup wns -16.6\n' > $(MRB_ECO_REPORTS)/bad/mrb_eco_before_func_slow.figures
	! $(MRB_ECO_TIMING) CORNERS=slow MRB_TIMING_MODE=func MRB_TIMING_STAGE=after \
	  MRB_TIMING_RESULTS=$(MRB_RESULTS) REPORTS_DIR=$(MRB_ECO_REPORTS)/bad RUN_LOG_NAME_STEM=eco_bad_figures \
	  > $(MRB_ECO_REPORTS)/bad/figures.log 2>&1
	grep -q 'FLW-0851' $(MRB_ECO_REPORTS)/bad/figures.log
	@echo "eco-bad: both faults caught"
