INTEGRATION_RESULTS ?= $(BUILD)/flow/results/asap7/$(TOP)/$(MRB_SIGNOFF_LAYOUT)
INTEGRATION_OUT ?= $(BUILD)/integration-figures/integration
INTEGRATION_WORK ?= $(abspath $(INTEGRATION_OUT)/..)/integration-work

# sources whose figures are copied rather than measured again, each left out
# when its variable is empty
INTEGRATION_SIGNOFF ?= $(BUILD)/signoff-full
INTEGRATION_SIGNOFF_SHIFT ?= $(BUILD)/signoff-shift
INTEGRATION_HANDOFF ?= $(HANDOFF_DIR)
INTEGRATION_HANDOFF_LOGS ?= $(HANDOFF_WORK)/orfs/logs/asap7/trowel_mrb/base

# free memory that each session waits for, in GB, and for at most how long
INTEGRATION_GB ?= 6
INTEGRATION_WAIT_MINUTES ?= 30

INTEGRATION_SOURCE = $(abspath $(INTEGRATION_RESULTS))
INTEGRATION_KEEPOUT = $(shell sed -n 's/^export KEEPOUT_SIZE *= *//p' $(MRB_ROOT)/flow/config.mk)
INTEGRATION_RUN = openroad -exit -no_init -no_splash -threads 4
INTEGRATION_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) run \
  DESIGN_CONFIG=$(MRB_ROOT)/flow/config.mk \
  WORK_HOME=$(INTEGRATION_WORK)/orfs \
  MRB_ROOT=$(MRB_ROOT) \
  NUM_CORES=4 \
  REPORTS_DIR=$(INTEGRATION_WORK)/reports \
  RUN_SCRIPT=$(MRB_ROOT)/flow/integration_timing.tcl \
  MRB_TIMING_STAGE=integration \
  MRB_TIMING_RESULTS=$(INTEGRATION_SOURCE)

define integration_memory
for minute in $$(seq $(INTEGRATION_WAIT_MINUTES)) ; do \
  [ $$(free -g | awk '/^Mem:/ {print $$7}') -ge $(INTEGRATION_GB) ] && break ; \
  echo "integration-figures: waiting for $(INTEGRATION_GB) GB of free memory" ; sleep 60 ; \
done ; \
[ $$(free -g | awk '/^Mem:/ {print $$7}') -ge $(INTEGRATION_GB) ] || \
  { echo "integration-figures: ERROR less than $(INTEGRATION_GB) GB free after $(INTEGRATION_WAIT_MINUTES) minutes" ; exit 1 ; }
endef

integration_tables = python3 $(MRB_ROOT)/flow/integration_tables.py \
  --results $(INTEGRATION_SOURCE) --work $(1) --out $(2) \
  --keepout $(INTEGRATION_KEEPOUT) \
  --signoff "$(INTEGRATION_SIGNOFF)" --signoff-shift "$(INTEGRATION_SIGNOFF_SHIFT)" \
  --handoff "$(INTEGRATION_HANDOFF)" --handoff-logs "$(INTEGRATION_HANDOFF_LOGS)"

.PHONY: integration-figures integration-tables integration-figures-bad integration-doc

# the layout alone, the final checks, then timing by mode one corner a
# session, then the tables
integration-figures:
	@for file in 6_final.odb 6_final.spef 6_final.v scan_chains.txt ; do \
	  test -f $(INTEGRATION_SOURCE)/$$file || \
	    { echo "integration-figures: ERROR missing input $(INTEGRATION_SOURCE)/$$file" ; exit 1 ; } ; \
	done
	@for file in $(if $(INTEGRATION_SIGNOFF),$(INTEGRATION_SIGNOFF)/report.json) \
	    $(if $(INTEGRATION_SIGNOFF_SHIFT),$(INTEGRATION_SIGNOFF_SHIFT)/report.json) \
	    $(if $(INTEGRATION_HANDOFF),$(INTEGRATION_HANDOFF)/manifest.json) \
	    $(if $(INTEGRATION_HANDOFF_LOGS),$(INTEGRATION_HANDOFF_LOGS)/handoff_check_lef.log) ; do \
	  test -f $$file || { echo "integration-figures: ERROR missing source $$file (an empty variable leaves it out)" ; exit 1 ; } ; \
	done
	rm -rf $(INTEGRATION_WORK) $(INTEGRATION_OUT)
	mkdir -p $(INTEGRATION_WORK)/reports $(INTEGRATION_OUT)
	$(SUBMAKE) -s -C $(FLOW_HOME) DESIGN_CONFIG=$(MRB_ROOT)/flow/config.mk WORK_HOME=$(INTEGRATION_WORK)/orfs \
	  $(addprefix print-,$(CHECK_VARS)) > $(INTEGRATION_WORK)/settings.txt
	@$(integration_memory)
	INTEGRATION_ODB=$(INTEGRATION_SOURCE)/6_final.odb INTEGRATION_FIGURES=$(INTEGRATION_WORK)/layout.tsv \
	  $(INTEGRATION_RUN) $(MRB_ROOT)/flow/integration_layout.tcl > $(INTEGRATION_WORK)/layout.log 2>&1 || \
	  { cat $(INTEGRATION_WORK)/layout.log ; exit 1 ; }
	@$(integration_memory)
	CHECK_ODB=$(INTEGRATION_SOURCE)/6_final.odb CHECK_SETTINGS=$(INTEGRATION_WORK)/settings.txt \
	  CHECK_CHAINS=$(INTEGRATION_SOURCE)/scan_chains.txt \
	  $(INTEGRATION_RUN) $(MRB_ROOT)/flow/check_floorplan.tcl > $(INTEGRATION_WORK)/check_floorplan.log 2>&1 ; \
	  [ $$? -le 1 ] || { cat $(INTEGRATION_WORK)/check_floorplan.log ; exit 1 ; }
	CHECK_ODB=$(INTEGRATION_SOURCE)/6_final.odb \
	  $(INTEGRATION_RUN) $(MRB_ROOT)/flow/check_cells.tcl > $(INTEGRATION_WORK)/check_cells.log 2>&1 ; \
	  [ $$? -le 1 ] || { cat $(INTEGRATION_WORK)/check_cells.log ; exit 1 ; }
	for mode in func shift ; do for corner in slow fast ; do \
	  $(integration_memory) ; \
	  $(INTEGRATION_ORFS) CORNERS=$$corner MRB_TIMING_MODE=$$mode RUN_LOG_NAME_STEM=integration_$${mode}_$$corner \
	    > $(INTEGRATION_WORK)/timing_$${mode}_$$corner.log 2>&1 || \
	    { tail -20 $(INTEGRATION_WORK)/timing_$${mode}_$$corner.log ; \
	      echo "integration-figures: ERROR timing session $$mode $$corner failed" ; exit 1 ; } ; \
	done ; done
	$(call integration_tables,$(INTEGRATION_WORK),$(INTEGRATION_OUT))

# the tables again from the sessions' output, for example once sign-off is done
integration-tables:
	$(call integration_tables,$(INTEGRATION_WORK),$(INTEGRATION_OUT))

# copies of the tables beside the manual, which includes each as
# integration/NAME.rst, all from one database and without the combined file
INTEGRATION_DOC ?= $(MRB_ROOT)/doc/integration
INTEGRATION_DOC_TABLES = $(filter-out %/integration_figures.rst,$(wildcard $(INTEGRATION_OUT)/*.rst))

integration-doc:
	@test -n "$(INTEGRATION_DOC_TABLES)" || { echo "integration-doc: ERROR no table in $(INTEGRATION_OUT)" ; exit 1 ; }
	@test $$(awk 'FNR == 2' $(INTEGRATION_DOC_TABLES) | sort -u | wc -l) -eq 1 || \
	  { echo "integration-doc: ERROR the tables in $(INTEGRATION_OUT) name more than one source" ; exit 1 ; }
	@names=$$(sed -n 's|^\.\. include:: integration/\(.*\)\.rst$$|\1|p' $(INTEGRATION_DOC).rst) ; \
	test -n "$$names" || { echo "integration-doc: ERROR $(INTEGRATION_DOC).rst includes no table" ; exit 1 ; } ; \
	for name in $$names ; do \
	  test -f $(INTEGRATION_OUT)/$$name.rst || \
	    { echo "integration-doc: ERROR the manual includes $$name.rst, which $(INTEGRATION_OUT) lacks" ; exit 1 ; } ; \
	done
	rm -rf $(INTEGRATION_DOC)
	mkdir -p $(INTEGRATION_DOC)
	cp $(INTEGRATION_DOC_TABLES) $(INTEGRATION_DOC)/

# passes only when the generator stops on a results folder without its
# parasitics, on a clock group report that lacks a section and on a line of
# the layout figures that it cannot read
INTEGRATION_BAD = $(INTEGRATION_WORK)-bad

integration-figures-bad:
	rm -rf $(INTEGRATION_BAD)
	mkdir -p $(INTEGRATION_BAD)/results
	for file in 6_final.odb 6_final.v scan_chains.txt ; do \
	  ln -s $(INTEGRATION_SOURCE)/$$file $(INTEGRATION_BAD)/results/$$file ; \
	done
	! $(SUBMAKE) -C $(MRB_ROOT) integration-figures INTEGRATION_RESULTS=$(INTEGRATION_BAD)/results \
	  INTEGRATION_OUT=$(INTEGRATION_BAD)/out/integration > $(INTEGRATION_BAD)/spef.log 2>&1
	grep 'integration-figures: ERROR missing input .*/results/6_final.spef' $(INTEGRATION_BAD)/spef.log
	@test -f $(INTEGRATION_WORK)/reports/integration_clock_groups_func_slow.rpt || \
	  { echo "integration-figures-bad: run make integration-figures first" ; exit 1 ; }

	cp -rp $(INTEGRATION_WORK) $(INTEGRATION_BAD)/section
	sed -i '/^ring_clk latency/,/^shift_clk0/{/^shift_clk0/!d}' \
	  $(INTEGRATION_BAD)/section/reports/integration_clock_groups_func_slow.rpt
	! $(call integration_tables,$(INTEGRATION_BAD)/section,$(INTEGRATION_BAD)/section/out) \
	  > $(INTEGRATION_BAD)/section.log 2>&1
	grep 'integration-figures: ERROR .*integration_clock_groups_func_slow.rpt has no section for ring_clk' \
	  $(INTEGRATION_BAD)/section.log

	cp -rp $(INTEGRATION_WORK) $(INTEGRATION_BAD)/line
	sed -i '0,/^pin\t/s/^pin\t\(.*\)\t[0-9.]*$$/pin\t\1/' $(INTEGRATION_BAD)/line/layout.tsv
	! $(call integration_tables,$(INTEGRATION_BAD)/line,$(INTEGRATION_BAD)/line/out) \
	  > $(INTEGRATION_BAD)/line.log 2>&1
	grep 'integration-figures: ERROR .*layout.tsv line [0-9]* not understood: pin' $(INTEGRATION_BAD)/line.log
	@echo "integration-figures-bad: all three faults caught"
