MRB_ECO_RESULTS = $(MRB_FLOW_WORK)/results/asap7/trowel_mrb/eco
MRB_ECO_REPORTS = $(MRB_FLOW_WORK)/reports/asap7/trowel_mrb/eco
MRB_ECO_LOGS = $(MRB_FLOW_WORK)/logs/asap7/trowel_mrb/eco
ORFS_ECO = $(ORFS_LATE) FLOW_VARIANT=eco
MRB_ECO_TIMING = $(ORFS_ECO) run RUN_SCRIPT=$(MRB_ROOT)/flow/eco_timing.tcl
MRB_ECO_TIME = /usr/bin/time -f '%e s, %M KB peak' -o $(MRB_ECO_LOGS)

# margins of the first pass, on the base layout's parasitics, and of the
# second, on those of the first pass's own route (slew in percent of the
# limit, setup and hold in ps)
MRB_ECO_SLEW_MARGIN ?= 10
MRB_ECO_SETUP_MARGIN ?= 15
MRB_ECO_HOLD_MARGIN ?= 10
MRB_ECO_LAST_SLEW_MARGIN ?= 5
MRB_ECO_LAST_SETUP_MARGIN ?= 5
MRB_ECO_LAST_HOLD_MARGIN ?= 5

# the third pass, on the second pass's route: the second pass's repair read
# +6.5 ps of setup at SS and its route of 468 touched and nearby nets left
# -5.0 ps on the ing_valid load-enable fanout (Release 1.2 run), so the third
# asks for 20 ps; its clock-path slew sizing steps through every buffer size
# to the SDC's limit less 5 ps, since the clock tree stage's long-wire
# buffers on the shift clocks' root wires are BUFx6f, off the tree stage's
# ladder, and one of their loads read 63.4 ps at SS in shift mode
MRB_ECO_THIRD_SLEW_MARGIN ?= 5
MRB_ECO_THIRD_SETUP_MARGIN ?= 20
MRB_ECO_THIRD_HOLD_MARGIN ?= 5
MRB_ECO_THIRD_CLOCK_SLEW_MARGIN ?= 5
MRB_ECO_THIRD_CLOCK_SIZES ?= BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24

# passes of repair and route: the first repairs on the routed base layout's
# parasitics and routes again; the second repairs on the parasitics of the
# first pass's route and routes again. With one pass and the route of every
# net, setup came to -14.9 ps and 11 data pins over the slew limit at SS where
# the repair had read +21.0 ps (attempt at 7e7c660); a second pass with the
# route of its 252 touched and nearby nets then met setup (+4.8 ps), hold and
# slew. With one pass and the route of the touched nets and their neighbours,
# setup held (+15.3 ps at SS) but one neighbour's new wire took its data pins
# from 271.6 ps to 328.6 ps (attempt at c0fbea9). With auto, the second pass
# runs only when the first pass's route leaves a miss: negative setup or hold
# slack, or a pin over its slew limit, in any mode at SS or FF, and the third
# only when the second pass's route leaves one; 1, 2 and 3 run that many
# passes whatever the figures
MRB_ECO_PASSES ?= auto

# nets routed again, all or touched, the touched ones with every net that has
# a pin within the halo (um) of a changed cell; the router's time goes to its
# iterations over the whole die, whatever the number of nets: the route of 252
# such nets took 46 min and that of every net 47 min (attempt at 7e7c660), on
# the base layout of that attempt the route of 6,902 nets took 58 min in two
# tries (DRT-1231 stopped the first after 27 min) and a second pass's 41 nets
# 24 min (attempt at c0fbea9); the route of the touched nets keeps the wires
# that the repair read on every other net
MRB_ECO_ROUTE ?= touched
MRB_ECO_LAST_ROUTE ?= touched
MRB_ECO_ROUTE_HALO ?= 1.5
MRB_ECO_ROUTE_TRIES ?= 3
MRB_ECO_ROUTE_GB ?= 28

# slack and slew by mode, one corner a session
define mrb_eco_timing
	for mode in func shift ; do for corner in slow fast ; do \
	  $(MRB_ECO_TIMING) CORNERS=$$corner MRB_TIMING_MODE=$$mode MRB_TIMING_STAGE=$(1) \
	    MRB_TIMING_RESULTS=$(2) RUN_LOG_NAME_STEM=eco_$(1)_$${mode}_$$corner || exit 1 ; \
	done ; done
endef

# repair session: stem, check, the pass's earlier session, database, SPEF,
# then the slew, setup and hold margins, and the clock-path slew margin and
# buffer sizes (empty: none and the tree stage's ladder)
define mrb_eco_repair
	$(MRB_ECO_TIME)/$(1).time $(ORFS_ECO) run RUN_SCRIPT=$(MRB_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=$(1) \
	  CORNERS=$(if $(filter setup,$(2)),slow,fast) MRB_ECO_CHECK=$(2) MRB_ECO_STEM=$(1) MRB_ECO_EARLIER=$(3) \
	  MRB_ECO_ODB=$(4) MRB_ECO_SPEF=$(5) \
	  MRB_ECO_SLEW_MARGIN=$(6) MRB_ECO_SETUP_MARGIN=$(7) MRB_ECO_HOLD_MARGIN=$(8) \
	  MRB_ECO_CLOCK_SLEW_MARGIN="$(9)" MRB_ECO_CLOCK_SIZES="$(10)"
	test -s $(MRB_ECO_RESULTS)/$(1).odb
endef

# route of the nets that the repair sessions touched, or of every net, in
# tries, each of which also routes the nets that DRT-1231 named in the try
# before: stem, the pass's last repair session, all or touched
define mrb_eco_route
	rm -f $(MRB_ECO_RESULTS)/$(1).retry
	for try in $$(seq $(MRB_ECO_ROUTE_TRIES)) ; do \
	  $(MRB_ECO_TIME)/$(1)_$$try.time $(ORFS_ECO) run RUN_SCRIPT=$(MRB_ROOT)/flow/eco_route.tcl \
	    RUN_LOG_NAME_STEM=$(1)_$$try MRB_ECO_STEM=$(1) MRB_ECO_EARLIER=$(2) MRB_ECO_ODB=$(MRB_ECO_RESULTS)/$(2).odb \
	    MRB_ECO_ROUTE=$(3) MRB_ECO_ROUTE_HALO=$(MRB_ECO_ROUTE_HALO) MRB_ECO_ROUTE_GB=$(MRB_ECO_ROUTE_GB) && break ; \
	  grep -q 'FLW-0861' $(MRB_ECO_LOGS)/$(1)_$$try.log && test $$try -lt $(MRB_ECO_ROUTE_TRIES) || exit 1 ; \
	done
	test -s $(MRB_ECO_RESULTS)/$(1).odb
endef

# extraction by the stock final report of the eco variant, which reads
# 6_1_fill.odb and writes 6_final.spef, kept beside the route for the next pass
define mrb_eco_extract
	rm -f $(MRB_ECO_RESULTS)/6_*
	cp -p $(MRB_ECO_RESULTS)/$(1).odb $(MRB_ECO_RESULTS)/6_1_fill.odb
	cp -p $(MRB_ECO_RESULTS)/$(2).sdc $(MRB_ECO_RESULTS)/6_1_fill.sdc
	cp -p $(MRB_ECO_RESULTS)/$(2).sdc $(MRB_ECO_RESULTS)/6_final.sdc
	$(MRB_ECO_TIME)/$(1)_report.time $(ORFS_ECO) do-6_report
	test -s $(MRB_ECO_RESULTS)/6_final.spef
	cp -p $(MRB_ECO_RESULTS)/6_final.spef $(MRB_ECO_RESULTS)/$(1).spef
	cp -p $(MRB_ECO_LOGS)/6_report.log $(MRB_ECO_LOGS)/$(1)_report.log
endef

.PHONY: eco eco-second-pass eco-third-pass eco-third-auto eco-finish

# a miss in the figures of the sessions named, as the second pass's condition:
# negative setup, output setup or hold slack, or a pin over its slew limit
define mrb_eco_missed
	awk -F': ' '/^(setup|output setup|hold) wns: / && $$2 != "none" && $$2 + 0 < 0 { missed = 1 } \
	  /^slew misses: / && $$2 + 0 > 0 { missed = 1 } \
	  END { exit !missed }' $(1)
endef

# setup repair at SS and hold repair at FF on the extracted parasitics of the
# routed base layout, a route and extraction, and a second and a third pass
# of the same on the route before (MRB_ECO_PASSES); then timing by mode and
# GDS
eco: final
	mkdir -p $(MRB_ECO_RESULTS) $(MRB_ECO_REPORTS) $(MRB_ECO_LOGS)
	rm -f $(MRB_ECO_REPORTS)/mrb_eco_* $(MRB_ECO_RESULTS)/5_* $(MRB_ECO_RESULTS)/6_* $(MRB_ECO_LOGS)/5_* $(MRB_ECO_LOGS)/*.time
	$(call mrb_eco_timing,before,$(MRB_RESULTS))
	$(call mrb_eco_repair,5_4_eco_setup,setup,,$(MRB_RESULTS)/6_1_fill.odb,$(MRB_RESULTS)/6_final.spef,$(MRB_ECO_SLEW_MARGIN),$(MRB_ECO_SETUP_MARGIN),$(MRB_ECO_HOLD_MARGIN))
	$(call mrb_eco_repair,5_5_eco_hold,hold,5_4_eco_setup,$(MRB_ECO_RESULTS)/5_4_eco_setup.odb,$(MRB_RESULTS)/6_final.spef,$(MRB_ECO_SLEW_MARGIN),$(MRB_ECO_SETUP_MARGIN),$(MRB_ECO_HOLD_MARGIN))
	$(call mrb_eco_route,5_6_eco_route,5_5_eco_hold,$(MRB_ECO_ROUTE))
	$(call mrb_eco_extract,5_6_eco_route,5_5_eco_hold)
	case '$(MRB_ECO_PASSES)' in \
	  1) echo "eco: one pass (MRB_ECO_PASSES=1)" ;; \
	  2) echo "eco: second pass (MRB_ECO_PASSES=2)" && $(SUBMAKE) -C $(MRB_ROOT) eco-second-pass ;; \
	  3) echo "eco: second and third pass (MRB_ECO_PASSES=3)" && $(SUBMAKE) -C $(MRB_ROOT) eco-second-pass && \
	    $(SUBMAKE) -C $(MRB_ROOT) eco-third-pass ;; \
	  auto) $(call mrb_eco_timing,first,$(MRB_ECO_RESULTS)) ; \
	    if $(call mrb_eco_missed,$(MRB_ECO_REPORTS)/mrb_eco_first_*.figures) ; then \
	      echo "eco: second pass, the first pass's route left a miss" && $(SUBMAKE) -C $(MRB_ROOT) eco-second-pass && \
	      $(SUBMAKE) -C $(MRB_ROOT) eco-third-auto ; \
	    else echo "eco: no second pass, the first pass's route left no miss" ; fi ;; \
	  *) echo "eco: MRB_ECO_PASSES is $(MRB_ECO_PASSES), not 1, 2, 3 or auto" ; exit 1 ;; \
	esac
	$(SUBMAKE) -C $(MRB_ROOT) eco-finish

# timing by mode after the last pass, GDS and the summary
eco-finish:
	test -s $(MRB_ECO_RESULTS)/6_final.spef
	cp -p $(MRB_RESULTS)/scan_chains.txt $(MRB_ECO_RESULTS)/scan_chains.txt
	$(call mrb_eco_timing,after,$(MRB_ECO_RESULTS))
	$(MRB_ECO_TIME)/6_gds.time $(ORFS_ECO) do-gds
	{ printf '%-36s %10s %10s\n' figure before after && \
	  cat $(foreach mode,func shift,$(foreach corner,slow fast,$(MRB_ECO_REPORTS)/mrb_eco_$(mode)_$(corner).summary)) && \
	  grep -o -E 'FLW-08(1[79]|4[0-3]|4[68]|5[68]|6[12])\].*' $$(ls -v $(MRB_ECO_LOGS)/5_*_eco_*.log) | sed 's|^.*/||' && \
	  for step in $(MRB_ECO_LOGS)/*.time ; do echo "$$(basename $$step .time): $$(tr '\n' ' ' < $$step)" ; done ; } \
	  > $(MRB_ECO_REPORTS)/mrb_eco.summary
	cat $(MRB_ECO_REPORTS)/mrb_eco.summary

# the second pass, on the first pass's route and its parasitics
eco-second-pass:
	test -s $(MRB_ECO_RESULTS)/5_6_eco_route.spef
	$(call mrb_eco_repair,5_7_eco_setup,setup,,$(MRB_ECO_RESULTS)/5_6_eco_route.odb,$(MRB_ECO_RESULTS)/5_6_eco_route.spef,$(MRB_ECO_LAST_SLEW_MARGIN),$(MRB_ECO_LAST_SETUP_MARGIN),$(MRB_ECO_LAST_HOLD_MARGIN))
	$(call mrb_eco_repair,5_8_eco_hold,hold,5_7_eco_setup,$(MRB_ECO_RESULTS)/5_7_eco_setup.odb,$(MRB_ECO_RESULTS)/5_6_eco_route.spef,$(MRB_ECO_LAST_SLEW_MARGIN),$(MRB_ECO_LAST_SETUP_MARGIN),$(MRB_ECO_LAST_HOLD_MARGIN))
	$(call mrb_eco_route,5_9_eco_route,5_8_eco_hold,$(MRB_ECO_LAST_ROUTE))
	$(call mrb_eco_extract,5_9_eco_route,5_8_eco_hold)

# the third pass when the second pass's route left a miss
eco-third-auto:
	$(call mrb_eco_timing,second,$(MRB_ECO_RESULTS))
	if $(call mrb_eco_missed,$(MRB_ECO_REPORTS)/mrb_eco_second_*.figures) ; then \
	  echo "eco: third pass, the second pass's route left a miss" && $(SUBMAKE) -C $(MRB_ROOT) eco-third-pass ; \
	else echo "eco: no third pass, the second pass's route left no miss" ; fi

# the third pass, on the second pass's route and its parasitics
eco-third-pass:
	test -s $(MRB_ECO_RESULTS)/5_9_eco_route.spef
	$(call mrb_eco_repair,5_10_eco_setup,setup,,$(MRB_ECO_RESULTS)/5_9_eco_route.odb,$(MRB_ECO_RESULTS)/5_9_eco_route.spef,$(MRB_ECO_THIRD_SLEW_MARGIN),$(MRB_ECO_THIRD_SETUP_MARGIN),$(MRB_ECO_THIRD_HOLD_MARGIN),$(MRB_ECO_THIRD_CLOCK_SLEW_MARGIN),$(MRB_ECO_THIRD_CLOCK_SIZES))
	$(call mrb_eco_repair,5_11_eco_hold,hold,5_10_eco_setup,$(MRB_ECO_RESULTS)/5_10_eco_setup.odb,$(MRB_ECO_RESULTS)/5_9_eco_route.spef,$(MRB_ECO_THIRD_SLEW_MARGIN),$(MRB_ECO_THIRD_SETUP_MARGIN),$(MRB_ECO_THIRD_HOLD_MARGIN))
	$(call mrb_eco_route,5_12_eco_route,5_11_eco_hold,$(MRB_ECO_LAST_ROUTE))
	$(call mrb_eco_extract,5_12_eco_route,5_11_eco_hold)

# passes only when the timing read-back refuses both corners in one session
# and a line of the figures before the ECO that it cannot read, and the repair
# refuses both corners and a SPEF that ends inside a net it drops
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
	! $(ORFS_ECO) run RUN_SCRIPT=$(MRB_ROOT)/flow/eco.tcl CORNERS="slow fast" MRB_ECO_CHECK=setup \
	  RESULTS_DIR=$(MRB_ECO_REPORTS)/bad REPORTS_DIR=$(MRB_ECO_REPORTS)/bad RUN_LOG_NAME_STEM=eco_bad_repair_corners \
	  > $(MRB_ECO_REPORTS)/bad/repair_corners.log 2>&1
	grep -q 'FLW-0855' $(MRB_ECO_REPORTS)/bad/repair_corners.log
	awk '{ print } /^\*D_NET / { exit }' $(MRB_RESULTS)/6_final.spef > $(MRB_ECO_REPORTS)/bad/cut.spef
	awk -v net=$$(awk '/^\*D_NET / { print $$2 ; exit }' $(MRB_RESULTS)/6_final.spef) \
	  '$$1 == net { gsub(/\\/, "", $$2) ; print $$2 ; exit }' $(MRB_ECO_REPORTS)/bad/cut.spef \
	  > $(MRB_ECO_REPORTS)/bad/eco_bad.nets
	test -s $(MRB_ECO_REPORTS)/bad/eco_bad.nets
	: > $(MRB_ECO_REPORTS)/bad/eco_bad.cells
	! $(ORFS_ECO) run RUN_SCRIPT=$(MRB_ROOT)/flow/eco.tcl CORNERS=fast MRB_ECO_CHECK=hold MRB_ECO_STEM=eco_bad_spef \
	  MRB_ECO_EARLIER=eco_bad MRB_ECO_ODB=$(MRB_RESULTS)/6_1_fill.odb MRB_ECO_SPEF=$(MRB_ECO_REPORTS)/bad/cut.spef \
	  RESULTS_DIR=$(MRB_ECO_REPORTS)/bad REPORTS_DIR=$(MRB_ECO_REPORTS)/bad RUN_LOG_NAME_STEM=eco_bad_spef \
	  > $(MRB_ECO_REPORTS)/bad/spef.log 2>&1
	grep -q 'FLW-0853' $(MRB_ECO_REPORTS)/bad/spef.log
	@echo "eco-bad: every fault caught"
