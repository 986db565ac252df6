# the snoop-zero ECO: the RTL and bench change of eco/snoop_zero.patch, made on
# a copy of rtl/ and tb/, resynthesized and copied by script into Release 1.1's
# routed layout, whose cells, clock tree, pins and outline stay as they are
MRB_SNOOP_SOURCES = $(MRB_ROOT)/build/snoop_zero
MRB_SNOOP_DESIGN = $(MRB_ROOT)/eco/snoop_zero.json
MRB_SNOOP_VERILOG = $(addprefix $(MRB_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(MRB_SNOOP_DESIGN)'))['files']))"))
MRB_START_RESULTS = $(MRB_FLOW_WORK)/results/asap7/trowel_mrb/release_1_1
MRB_SNOOP_RESULTS = $(MRB_FLOW_WORK)/results/asap7/trowel_mrb/snoop_zero
MRB_SNOOP_REPORTS = $(MRB_FLOW_WORK)/reports/asap7/trowel_mrb/snoop_zero
MRB_SNOOP_LOGS = $(MRB_FLOW_WORK)/logs/asap7/trowel_mrb/snoop_zero
ORFS_START = $(ORFS_LATE) FLOW_VARIANT=release_1_1
ORFS_SNOOP = $(ORFS_LATE) FLOW_VARIANT=snoop_zero
MRB_SNOOP_TIME = /usr/bin/time -f '%e s, %M KB peak' -o $(MRB_SNOOP_LOGS)

# repair margins: none in the first pass, so that only what the change breaks
# is repaired (Release 1.1 has +15.0 ps of setup at SS and +7.2 ps of hold at
# FF), and 5 ps of setup and hold in a pass after the route; no slew margin in
# either, because Release 1.1's worst data pin lies 4.6% under its limit
MRB_SNOOP_SLEW_MARGIN ?= 0
MRB_SNOOP_SETUP_MARGIN ?= 0
MRB_SNOOP_HOLD_MARGIN ?= 0
MRB_SNOOP_LAST_SLEW_MARGIN ?= 0
MRB_SNOOP_LAST_SETUP_MARGIN ?= 5
MRB_SNOOP_LAST_HOLD_MARGIN ?= 5
MRB_SNOOP_ROUTE_TRIES ?= 2

.PHONY: snoop-zero-sources snoop-zero-synth snoop-zero-start snoop-zero snoop-zero-repair snoop-zero-bad

snoop-zero-sources:
	rm -rf $(MRB_SNOOP_SOURCES)
	mkdir -p $(MRB_SNOOP_SOURCES)
	cp -r $(MRB_ROOT)/rtl $(MRB_ROOT)/tb $(MRB_SNOOP_SOURCES)/
	patch -d $(MRB_SNOOP_SOURCES) -p1 --no-backup-if-mismatch < $(MRB_ROOT)/eco/snoop_zero.patch

snoop-zero-synth: snoop-zero-sources
	$(ORFS_MAKE) FLOW_VARIANT=snoop_zero VERILOG_FILES="$(MRB_SNOOP_VERILOG)" synth
	@grep -E "Number of cells|Chip area" $(MRB_FLOW_WORK)/reports/asap7/trowel_mrb/snoop_zero/synth_stat.txt | tail -2

# the committed Release 1.1 layout, its checksums and its parasitics
snoop-zero-start:
	rm -rf $(MRB_START_RESULTS)
	mkdir -p $(MRB_START_RESULTS)
	$(call release_1_1_unpack,$(MRB_RELEASE_1_1_FILES),SHA256SUMS,$(MRB_START_RESULTS))
	mv $(MRB_START_RESULTS)/6_final.odb $(MRB_START_RESULTS)/6_1_fill.odb
	cp -p $(MRB_START_RESULTS)/6_final.sdc $(MRB_START_RESULTS)/6_1_fill.sdc
	$(ORFS_START) do-6_report
	test -s $(MRB_START_RESULTS)/6_final.spef

# slack and slew by mode, one corner a session: stage, layout folder
define snoop_timing
	for mode in func shift ; do for corner in slow fast ; do \
	  $(ORFS_SNOOP) run RUN_SCRIPT=$(MRB_ROOT)/flow/eco_timing.tcl CORNERS=$$corner MRB_TIMING_MODE=$$mode \
	    MRB_TIMING_STAGE=$(1) MRB_TIMING_RESULTS=$(2) RUN_LOG_NAME_STEM=snoop_$(1)_$${mode}_$$corner || exit 1 ; \
	done ; done
endef

# repair session of Release 1.1's ECO stage: stem, check, earlier session,
# database, SPEF, then the slew, setup and hold margins
define snoop_repair
	$(MRB_SNOOP_TIME)/$(1).time $(ORFS_SNOOP) run RUN_SCRIPT=$(MRB_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=$(1) \
	  CORNERS=$(if $(filter setup,$(2)),slow,fast) MRB_ECO_CHECK=$(2) MRB_ECO_STEM=$(1) MRB_ECO_EARLIER=$(3) \
	  MRB_ECO_ODB=$(4) MRB_ECO_SPEF=$(5) \
	  MRB_ECO_SLEW_MARGIN=$(6) MRB_ECO_SETUP_MARGIN=$(7) MRB_ECO_HOLD_MARGIN=$(8)
	test -s $(MRB_SNOOP_RESULTS)/$(1).odb
endef

# route of the touched nets, with the other nets of their cells and those
# within the halo of a changed cell, by Release 1.1's ECO route: stem, the
# last session before it; a try that DRT-1231 stops leaves the nets it names
# to the next
define snoop_route
	rm -f $(MRB_SNOOP_RESULTS)/$(1).retry
	for try in $$(seq $(MRB_SNOOP_ROUTE_TRIES)) ; do \
	  $(MRB_SNOOP_TIME)/$(1)_$$try.time $(ORFS_SNOOP) run RUN_SCRIPT=$(MRB_ROOT)/flow/eco_route.tcl \
	    RUN_LOG_NAME_STEM=$(1)_$$try MRB_ECO_STEM=$(1) MRB_ECO_EARLIER=$(2) MRB_ECO_ODB=$(MRB_SNOOP_RESULTS)/$(2).odb \
	    MRB_ECO_ROUTE=touched MRB_ECO_ROUTE_HALO=$(MRB_ECO_ROUTE_HALO) MRB_ECO_ROUTE_GB=$(MRB_ECO_ROUTE_GB) && break ; \
	  grep -q 'FLW-0861' $(MRB_SNOOP_LOGS)/$(1)_$$try.log && test $$try -lt $(MRB_SNOOP_ROUTE_TRIES) || exit 1 ; \
	done
	test -s $(MRB_SNOOP_RESULTS)/$(1).odb
endef

# extraction by the stock final report of the variant, kept beside the route
define snoop_extract
	rm -f $(MRB_SNOOP_RESULTS)/6_*
	cp -p $(MRB_SNOOP_RESULTS)/$(1).odb $(MRB_SNOOP_RESULTS)/6_1_fill.odb
	cp -p $(MRB_SNOOP_RESULTS)/$(2).sdc $(MRB_SNOOP_RESULTS)/6_1_fill.sdc
	cp -p $(MRB_SNOOP_RESULTS)/$(2).sdc $(MRB_SNOOP_RESULTS)/6_final.sdc
	$(MRB_SNOOP_TIME)/$(1)_report.time $(ORFS_SNOOP) do-6_report
	test -s $(MRB_SNOOP_RESULTS)/6_final.spef
	cp -p $(MRB_SNOOP_RESULTS)/6_final.spef $(MRB_SNOOP_RESULTS)/$(1).spef
	cp -p $(MRB_SNOOP_LOGS)/6_report.log $(MRB_SNOOP_LOGS)/$(1)_report.log
endef

# the patch from the resynthesized netlist, repair on Release 1.1's
# parasitics without margins, the route and its extraction; a second repair
# and route, with margins, only where the first route left a miss
snoop-zero: snoop-zero-synth snoop-zero-start
	mkdir -p $(MRB_SNOOP_RESULTS) $(MRB_SNOOP_REPORTS) $(MRB_SNOOP_LOGS)
	rm -f $(MRB_SNOOP_REPORTS)/mrb_eco_* $(MRB_SNOOP_RESULTS)/5_* $(MRB_SNOOP_RESULTS)/6_* $(MRB_SNOOP_LOGS)/*.time
	$(call snoop_timing,before,$(MRB_START_RESULTS))
	$(MRB_SNOOP_TIME)/5_1_patch.time $(ORFS_SNOOP) run RUN_SCRIPT=$(MRB_ROOT)/flow/functional_eco.tcl \
	  RUN_LOG_NAME_STEM=5_1_patch MRB_PATCH_STEM=5_1_patch MRB_PATCH_PREFIX=snoop_zero \
	  MRB_PATCH_START=$(MRB_START_RESULTS)/6_1_fill.odb MRB_PATCH_NETLIST=$(MRB_SNOOP_RESULTS)/1_2_yosys.v
	test -s $(MRB_SNOOP_RESULTS)/5_1_patch.odb
	$(call snoop_repair,5_2_patch_setup,setup,5_1_patch,$(MRB_SNOOP_RESULTS)/5_1_patch.odb,$(MRB_START_RESULTS)/6_final.spef,$(MRB_SNOOP_SLEW_MARGIN),$(MRB_SNOOP_SETUP_MARGIN),$(MRB_SNOOP_HOLD_MARGIN))
	$(call snoop_repair,5_3_patch_hold,hold,5_2_patch_setup,$(MRB_SNOOP_RESULTS)/5_2_patch_setup.odb,$(MRB_START_RESULTS)/6_final.spef,$(MRB_SNOOP_SLEW_MARGIN),$(MRB_SNOOP_SETUP_MARGIN),$(MRB_SNOOP_HOLD_MARGIN))
	$(call snoop_route,5_4_patch_route,5_3_patch_hold)
	$(call snoop_extract,5_4_patch_route,5_3_patch_hold)
	$(call snoop_timing,first,$(MRB_SNOOP_RESULTS))
	if $(call mrb_eco_missed,$(MRB_SNOOP_REPORTS)/mrb_eco_first_*.figures) ; then \
	  echo "snoop-zero: second repair, the route left a miss" && $(SUBMAKE) -C $(MRB_ROOT) snoop-zero-repair ; \
	else echo "snoop-zero: no second repair, the route left no miss" ; fi
	cp -p $(MRB_START_RESULTS)/scan_chains.txt $(MRB_SNOOP_RESULTS)/scan_chains.txt
	$(call snoop_timing,after,$(MRB_SNOOP_RESULTS))
	$(MRB_SNOOP_TIME)/6_gds.time $(ORFS_SNOOP) do-gds
	{ printf '%-36s %10s %10s\n' figure before after && \
	  cat $(foreach mode,func shift,$(foreach corner,slow fast,$(MRB_SNOOP_REPORTS)/mrb_eco_$(mode)_$(corner).summary)) && \
	  grep -o -E 'FLW-08(4[0-3]|4[68]|5[68]|6[12]|7[04])\].*' $(MRB_SNOOP_LOGS)/5_*.log | sed 's|^.*/||' && \
	  for step in $(MRB_SNOOP_LOGS)/*.time ; do echo "$$(basename $$step .time): $$(tr '\n' ' ' < $$step)" ; done && \
	  python3 $(MRB_ROOT)/flow/eco_cells.py --start $(MRB_START_RESULTS)/6_final.v --final $(MRB_SNOOP_RESULTS)/6_final.v \
	    --patch-prefix snoop_zero_cell ; } \
	  > $(MRB_SNOOP_REPORTS)/snoop_zero.summary
	cat $(MRB_SNOOP_REPORTS)/snoop_zero.summary

snoop-zero-repair:
	test -s $(MRB_SNOOP_RESULTS)/5_4_patch_route.spef
	$(call snoop_repair,5_5_patch_setup,setup,,$(MRB_SNOOP_RESULTS)/5_4_patch_route.odb,$(MRB_SNOOP_RESULTS)/5_4_patch_route.spef,$(MRB_SNOOP_LAST_SLEW_MARGIN),$(MRB_SNOOP_LAST_SETUP_MARGIN),$(MRB_SNOOP_LAST_HOLD_MARGIN))
	$(call snoop_repair,5_6_patch_hold,hold,5_5_patch_setup,$(MRB_SNOOP_RESULTS)/5_5_patch_setup.odb,$(MRB_SNOOP_RESULTS)/5_4_patch_route.spef,$(MRB_SNOOP_LAST_SLEW_MARGIN),$(MRB_SNOOP_LAST_SETUP_MARGIN),$(MRB_SNOOP_LAST_HOLD_MARGIN))
	$(call snoop_route,5_7_patch_route,5_6_patch_hold)
	$(call snoop_extract,5_7_patch_route,5_6_patch_hold)

# passes only when the patch script stops on a register of the new netlist
# that has no counterpart (renamed, with another next state) and on a cell of
# the routed netlist without a Liberty view
MRB_SNOOP_BAD = $(MRB_SNOOP_REPORTS)/bad
MRB_SNOOP_PATCH = python3 $(MRB_ROOT)/flow/functional_eco.py --liberty $$(cat $(MRB_SNOOP_RESULTS)/5_1_patch.liberty) \
  --hold scan_en=0 scan_mode=0 --ignore-ports 'scan_out*' --tcl $(MRB_SNOOP_BAD)/edits.tcl

snoop-zero-bad:
	rm -rf $(MRB_SNOOP_BAD)
	mkdir -p $(MRB_SNOOP_BAD)
	sed -e '/\\u_ingress\.wr_data\[5\]\$$_DFFE_PP_ /{s/wr_data\[5\]/wr_data_moved[5]/;n;n;s/\.D([^)]*)/.D(ing_valid)/}' \
	  $(MRB_SNOOP_RESULTS)/1_2_yosys.v > $(MRB_SNOOP_BAD)/renamed.v
	! cmp -s $(MRB_SNOOP_RESULTS)/1_2_yosys.v $(MRB_SNOOP_BAD)/renamed.v
	! $(MRB_SNOOP_PATCH) --new $(MRB_SNOOP_BAD)/renamed.v --routed $(MRB_SNOOP_RESULTS)/5_1_patch.routed.v \
	  --report $(MRB_SNOOP_BAD)/renamed.rpt > $(MRB_SNOOP_BAD)/renamed.log 2>&1
	grep -q 'registers without a counterpart in the routed netlist' $(MRB_SNOOP_BAD)/renamed.log
	sed -e '0,/^ INVx1_ASAP7_75t_L /s//INVx1_ASAP7_75t_UNKNOWN /' $(MRB_SNOOP_RESULTS)/5_1_patch.routed.v > $(MRB_SNOOP_BAD)/unknown.v
	! $(MRB_SNOOP_PATCH) --new $(MRB_SNOOP_RESULTS)/1_2_yosys.v --routed $(MRB_SNOOP_BAD)/unknown.v \
	  --report $(MRB_SNOOP_BAD)/unknown.rpt > $(MRB_SNOOP_BAD)/unknown.log 2>&1
	grep -q 'cells without a liberty view: INVx1_ASAP7_75t_UNKNOWN' $(MRB_SNOOP_BAD)/unknown.log
	@echo "snoop-zero-bad: every fault caught"

# the hand-off views against Release 1.1's: the LEF abstract compared whole,
# and the clock-to-output arcs of the egress data and header buses
MRB_SNOOP_VIEWS = $(BUILD)/snoop-zero-views

.PHONY: snoop-zero-views
snoop-zero-views:
	rm -rf $(MRB_SNOOP_VIEWS)
	mkdir -p $(MRB_SNOOP_VIEWS)
	$(call release_1_1_unpack,$(MRB_RELEASE_1_1_VIEWS),VIEWS.SHA256SUMS,$(MRB_SNOOP_VIEWS))
	{ if cmp -s $(MRB_SNOOP_VIEWS)/trowel_mrb.lef $(HANDOFF_OUT)/trowel_mrb.lef ; then \
	    echo "LEF: equal to Release 1.1's" ; \
	  else echo "LEF: $$(diff $(MRB_SNOOP_VIEWS)/trowel_mrb.lef $(HANDOFF_OUT)/trowel_mrb.lef | grep -c '^[<>]') lines differ from Release 1.1's" ; fi && \
	  python3 $(MRB_ROOT)/flow/liberty_arcs.py --before $(MRB_SNOOP_VIEWS)/trowel_mrb_func_ss.lib \
	    --after $(HANDOFF_OUT)/trowel_mrb_func_ss.lib --pins 'eg*_data' 'eg*_hdr' --label SS && \
	  python3 $(MRB_ROOT)/flow/liberty_arcs.py --before $(MRB_SNOOP_VIEWS)/trowel_mrb_func_ff.lib \
	    --after $(HANDOFF_OUT)/trowel_mrb_func_ff.lib --pins 'eg*_data' 'eg*_hdr' --label FF | tail -n +2 ; } \
	  > $(MRB_SNOOP_VIEWS)/compare.txt
	cat $(MRB_SNOOP_VIEWS)/compare.txt
