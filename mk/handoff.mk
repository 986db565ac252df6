MRB_HANDOFF_RESULTS ?= $(MRB_FLOW_WORK)/results/asap7/trowel_mrb/$(MRB_SIGNOFF_LAYOUT)
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff-work
HANDOFF_THREADS ?= 4

# ports whose Liberty arcs are compared with the block's own timing, and the
# largest differences allowed at outputs and inputs, in ps
# the input allowance covers the outside driver, which the top times into the
# model's pin capacitance as one lump, and the block into the port net's RC
# (about 12 ps on a port net of 20 fF)
HANDOFF_INPUTS ?= ing_valid ing_data[0] eg2_credit ring_rx_valid
HANDOFF_OUTPUTS ?= ing_ready eg1_valid eg3_data[255] ring_tx_valid
HANDOFF_TOLERANCE ?= 2 15

HANDOFF_SOURCE = $(abspath $(MRB_HANDOFF_RESULTS))
HANDOFF_ODB = $(HANDOFF_SOURCE)/6_final.odb

# an ECO stage that leaves the chains alone need not write them again
HANDOFF_CHAINS = $(firstword $(wildcard $(HANDOFF_SOURCE)/scan_chains.txt) $(MRB_FLOW_WORK)/results/asap7/trowel_mrb/base/scan_chains.txt)
HANDOFF_OUT = $(abspath $(HANDOFF_DIR))
HANDOFF_TMP = $(abspath $(HANDOFF_WORK))

# every session is an ORFS run, for the platform's files and the flow's settings
HANDOFF_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) run \
  DESIGN_CONFIG=$(MRB_ROOT)/flow/config.mk \
  WORK_HOME=$(HANDOFF_TMP)/orfs \
  MRB_ROOT=$(MRB_ROOT) \
  NUM_CORES=$(HANDOFF_THREADS) \
  MRB_HANDOFF_WORK=$(HANDOFF_TMP) \
  MRB_HANDOFF_ODB=$(HANDOFF_ODB)

HANDOFF_VIEWS = $(addprefix $(HANDOFF_OUT)/trowel_mrb,.gds .v _scan_chains.txt .lef _ss.spef _ff.spef \
  _func.sdc _shift.sdc _func_ss.lib _func_ff.lib)

# each view leaves a line for the manifest: file, view, command
define handoff_record
mkdir -p $(HANDOFF_TMP)/made
printf '%s\t%s\t%s\n' '$(notdir $(1))' '$(2)' '$(3)' > $(HANDOFF_TMP)/made/$(notdir $(1))
endef

.PHONY: handoff handoff-views handoff-check handoff-check-bad

handoff: handoff-views
	$(SUBMAKE) handoff-check

handoff-views: $(HANDOFF_OUT)/manifest.json

$(HANDOFF_OUT) $(HANDOFF_TMP):
	mkdir -p $@

# copies of what sign-off reads
$(HANDOFF_OUT)/trowel_mrb.gds: $(HANDOFF_SOURCE)/6_final.gds | $(HANDOFF_OUT)
	cp -p $< $@
	$(call handoff_record,$@,GDS,cp $<)

$(HANDOFF_OUT)/trowel_mrb.v: $(HANDOFF_SOURCE)/6_final.v | $(HANDOFF_OUT)
	cp -p $< $@
	$(call handoff_record,$@,netlist with scan,cp $<)

$(HANDOFF_OUT)/trowel_mrb_scan_chains.txt: $(HANDOFF_CHAINS) | $(HANDOFF_OUT)
	cp -p $< $@
	$(call handoff_record,$@,scan chains,cp $<)

# parasitics, one corner a session
$(HANDOFF_OUT)/trowel_mrb_ss.spef: $(HANDOFF_ODB) flow/handoff_extract.tcl | $(HANDOFF_OUT) $(HANDOFF_TMP)
	$(HANDOFF_ORFS) RUN_SCRIPT=$(MRB_ROOT)/flow/handoff_extract.tcl RUN_LOG_NAME_STEM=handoff_extract_ss \
	  CORNERS=slow MRB_HANDOFF_SPEF=$@
	$(call handoff_record,$@,SPEF SS,openroad flow/handoff_extract.tcl CORNERS=slow)

$(HANDOFF_OUT)/trowel_mrb_ff.spef: $(HANDOFF_ODB) flow/handoff_extract.tcl | $(HANDOFF_OUT) $(HANDOFF_TMP)
	$(HANDOFF_ORFS) RUN_SCRIPT=$(MRB_ROOT)/flow/handoff_extract.tcl RUN_LOG_NAME_STEM=handoff_extract_ff \
	  CORNERS=fast MRB_HANDOFF_SPEF=$@
	$(call handoff_record,$@,SPEF FF,openroad flow/handoff_extract.tcl CORNERS=fast)

# constraints as written by the final timing session of each mode
$(HANDOFF_OUT)/trowel_mrb_%.sdc: constraints/%.sdc flow/handoff_sdc.tcl $(HANDOFF_ODB) \
    $(HANDOFF_OUT)/trowel_mrb_ss.spef $(HANDOFF_OUT)/trowel_mrb_ff.spef
	$(HANDOFF_ORFS) RUN_SCRIPT=$(MRB_ROOT)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$* \
	  MRB_HANDOFF_MODE=$* MRB_HANDOFF_SDC=$@ \
	  MRB_HANDOFF_SPEF_SLOW=$(HANDOFF_OUT)/trowel_mrb_ss.spef MRB_HANDOFF_SPEF_FAST=$(HANDOFF_OUT)/trowel_mrb_ff.spef
	$(call handoff_record,$@,SDC $*,openroad flow/handoff_sdc.tcl MRB_HANDOFF_MODE=$* (write_sdc after constraints/$*.sdc))

# timing models, one corner a session: the input slews under the driving
# cells, the tool's model without them, then its setup and hold arcs with the
# derates
define handoff_model
$(HANDOFF_OUT)/trowel_mrb_func_$(1).lib: $(HANDOFF_OUT)/trowel_mrb_func.sdc $(HANDOFF_OUT)/trowel_mrb_$(1).spef \
    flow/handoff_slews.tcl flow/handoff_model.tcl flow/handoff_derate.tcl flow/handoff_figures.tcl $(HANDOFF_ODB)
	$(HANDOFF_ORFS) RUN_SCRIPT=$(MRB_ROOT)/flow/handoff_slews.tcl RUN_LOG_NAME_STEM=handoff_slews_func_$(1) \
	  CORNERS=$(2) MRB_HANDOFF_STEM=func_$(1) MRB_HANDOFF_SDC=$(HANDOFF_OUT)/trowel_mrb_func.sdc \
	  MRB_HANDOFF_SPEF=$(HANDOFF_OUT)/trowel_mrb_$(1).spef
	$(HANDOFF_ORFS) RUN_SCRIPT=$(MRB_ROOT)/flow/handoff_model.tcl RUN_LOG_NAME_STEM=handoff_model_func_$(1) \
	  CORNERS=$(2) MRB_HANDOFF_STEM=func_$(1) MRB_HANDOFF_SDC=$(HANDOFF_OUT)/trowel_mrb_func.sdc \
	  MRB_HANDOFF_SPEF=$(HANDOFF_OUT)/trowel_mrb_$(1).spef
	$(HANDOFF_ORFS) RUN_SCRIPT=$(MRB_ROOT)/flow/handoff_derate.tcl RUN_LOG_NAME_STEM=handoff_derate_func_$(1) \
	  CORNERS=$(2) MRB_HANDOFF_STEM=func_$(1) MRB_HANDOFF_SDC=$(HANDOFF_OUT)/trowel_mrb_func.sdc \
	  MRB_HANDOFF_SPEF=$(HANDOFF_OUT)/trowel_mrb_$(1).spef MRB_HANDOFF_LIB=$$@
	$$(call handoff_record,$$@,Liberty func $(3),openroad flow/handoff_slews.tcl flow/handoff_model.tcl flow/handoff_derate.tcl CORNERS=$(2) (write_timing_model on trowel_mrb_func.sdc without driving cells and setup and hold arcs with the block derates))
endef
$(eval $(call handoff_model,ss,slow,SS))
$(eval $(call handoff_model,ff,fast,FF))

# abstract
$(HANDOFF_OUT)/trowel_mrb.lef: $(HANDOFF_ODB) flow/handoff_lef.tcl | $(HANDOFF_OUT) $(HANDOFF_TMP)
	$(HANDOFF_ORFS) RUN_SCRIPT=$(MRB_ROOT)/flow/handoff_lef.tcl RUN_LOG_NAME_STEM=handoff_lef MRB_HANDOFF_LEF=$@
	$(call handoff_record,$@,LEF abstract,openroad flow/handoff_lef.tcl (write_abstract_lef with supply pins and obstructions rewritten))

$(HANDOFF_OUT)/manifest.json: $(HANDOFF_VIEWS) flow/handoff_manifest.tcl
	tclsh flow/handoff_manifest.tcl $(HANDOFF_OUT) $(HANDOFF_TMP)/made $(HANDOFF_ODB) $(MRB_ROOT) $(HANDOFF_VIEWS)

# read-back
# every check runs even when one before it fails, so that one run shows
# every miss
HANDOFF_CHECK = $(HANDOFF_TMP)/check
HANDOFF_CHECK_ORFS = $(HANDOFF_ORFS) MRB_HANDOFF_NETLIST=$(HANDOFF_OUT)/trowel_mrb.v

handoff-check: | $(HANDOFF_TMP)
	mkdir -p $(HANDOFF_CHECK)
	status=0 ; \
	tclsh tests/handoff/check_manifest.tcl $(HANDOFF_OUT) $(HANDOFF_ODB) || status=1 ; \
	$(HANDOFF_CHECK_ORFS) RUN_SCRIPT=$(MRB_ROOT)/tests/handoff/check_lef.tcl RUN_LOG_NAME_STEM=handoff_check_lef \
	  MRB_HANDOFF_LEF=$(HANDOFF_OUT)/trowel_mrb.lef || status=1 ; \
	for corner in ss ff ; do \
	  orfs_corner=$$( [ $$corner = ss ] && echo slow || echo fast ) ; \
	  for mode in func shift ; do \
	    $(HANDOFF_CHECK_ORFS) RUN_SCRIPT=$(MRB_ROOT)/tests/handoff/check_timing.tcl \
	      RUN_LOG_NAME_STEM=handoff_check_timing_$${mode}_$$corner CORNERS=$$orfs_corner \
	      MRB_HANDOFF_SPEF=$(HANDOFF_OUT)/trowel_mrb_$$corner.spef \
	      MRB_HANDOFF_SDC=$(HANDOFF_OUT)/trowel_mrb_$$mode.sdc || status=1 ; \
	  done ; \
	  $(HANDOFF_CHECK_ORFS) RUN_SCRIPT=$(MRB_ROOT)/tests/handoff/block_figures.tcl \
	    RUN_LOG_NAME_STEM=handoff_block_figures_$$corner CORNERS=$$orfs_corner \
	    MRB_HANDOFF_SPEF=$(HANDOFF_OUT)/trowel_mrb_$$corner.spef MRB_HANDOFF_SDC=$(HANDOFF_OUT)/trowel_mrb_func.sdc \
	    MRB_HANDOFF_PORTS="$(HANDOFF_INPUTS) $(HANDOFF_OUTPUTS)" \
	    MRB_HANDOFF_FIGURES=$(HANDOFF_CHECK)/block_figures_$$corner.txt || status=1 ; \
	  $(HANDOFF_CHECK_ORFS) RUN_SCRIPT=$(MRB_ROOT)/tests/handoff/check_liberty.tcl \
	    RUN_LOG_NAME_STEM=handoff_check_liberty_$$corner CORNERS=$$orfs_corner \
	    MRB_HANDOFF_LIB=$(HANDOFF_OUT)/trowel_mrb_func_$$corner.lib MRB_HANDOFF_LEF=$(HANDOFF_OUT)/trowel_mrb.lef \
	    MRB_HANDOFF_SDC=$(HANDOFF_OUT)/trowel_mrb_func.sdc \
	    MRB_HANDOFF_PORTS="$(HANDOFF_INPUTS) $(HANDOFF_OUTPUTS)" MRB_HANDOFF_TOLERANCE="$(HANDOFF_TOLERANCE)" \
	    MRB_HANDOFF_FIGURES=$(HANDOFF_CHECK)/block_figures_$$corner.txt || status=1 ; \
	done ; \
	if [ $$status -ne 0 ] ; then echo "handoff-check: HANDOFF FAIL" ; exit 1 ; fi
	@echo "handoff-check: all views read back"

# damaged copies, each of which its check must reject
HANDOFF_BAD = $(HANDOFF_TMP)/bad

handoff-check-bad: | $(HANDOFF_TMP)
	@test -f $(HANDOFF_CHECK)/block_figures_ss.txt || { echo "handoff-check-bad: run make handoff-check first"; exit 1; }
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/manifest

	cp -p $(HANDOFF_OUT)/manifest.json $(HANDOFF_OUT)/trowel_mrb_scan_chains.txt $(HANDOFF_BAD)/manifest/
	sed -i '$$d' $(HANDOFF_BAD)/manifest/trowel_mrb_scan_chains.txt
	! tclsh tests/handoff/check_manifest.tcl $(HANDOFF_BAD)/manifest $(HANDOFF_ODB) > $(HANDOFF_BAD)/manifest.log
	grep 'MISS  trowel_mrb_scan_chains.txt differs from the manifest' $(HANDOFF_BAD)/manifest.log

	head -c $$(( $$(stat -c %s $(HANDOFF_OUT)/trowel_mrb.lef) / 2 )) $(HANDOFF_OUT)/trowel_mrb.lef > $(HANDOFF_BAD)/trowel_mrb.lef
	! $(HANDOFF_CHECK_ORFS) RUN_SCRIPT=$(MRB_ROOT)/tests/handoff/check_lef.tcl RUN_LOG_NAME_STEM=handoff_bad_lef \
	  MRB_HANDOFF_LEF=$(HANDOFF_BAD)/trowel_mrb.lef > $(HANDOFF_BAD)/lef.log
	grep 'MISS  read_lef stopped on .*trowel_mrb.lef' $(HANDOFF_BAD)/lef.log

	awk '/pin\("ing_valid"\)/ {skip = 1} skip && /^    }$$/ {skip = 0; next} !skip' \
	  $(HANDOFF_OUT)/trowel_mrb_func_ss.lib > $(HANDOFF_BAD)/trowel_mrb_func_ss.lib
	! $(HANDOFF_CHECK_ORFS) RUN_SCRIPT=$(MRB_ROOT)/tests/handoff/check_liberty.tcl RUN_LOG_NAME_STEM=handoff_bad_liberty \
	  CORNERS=slow MRB_HANDOFF_LIB=$(HANDOFF_BAD)/trowel_mrb_func_ss.lib MRB_HANDOFF_LEF=$(HANDOFF_OUT)/trowel_mrb.lef \
	  MRB_HANDOFF_SDC=$(HANDOFF_OUT)/trowel_mrb_func.sdc \
	  MRB_HANDOFF_PORTS="$(HANDOFF_INPUTS) $(HANDOFF_OUTPUTS)" MRB_HANDOFF_TOLERANCE="$(HANDOFF_TOLERANCE)" \
	  MRB_HANDOFF_FIGURES=$(HANDOFF_CHECK)/block_figures_ss.txt > $(HANDOFF_BAD)/liberty.log
	grep 'MISS  port ing_valid is missing from' $(HANDOFF_BAD)/liberty.log

	awk '/^\*[0-9]+ ing_valid$$/ {id = $$1} $$1 == "*D_NET" && $$2 == id {skip = 1} !skip; skip && /^\*END/ {skip = 0}' \
	  $(HANDOFF_OUT)/trowel_mrb_ss.spef > $(HANDOFF_BAD)/trowel_mrb_ss.spef
	! $(HANDOFF_CHECK_ORFS) RUN_SCRIPT=$(MRB_ROOT)/tests/handoff/check_timing.tcl RUN_LOG_NAME_STEM=handoff_bad_spef \
	  CORNERS=slow MRB_HANDOFF_SPEF=$(HANDOFF_BAD)/trowel_mrb_ss.spef \
	  MRB_HANDOFF_SDC=$(HANDOFF_OUT)/trowel_mrb_func.sdc > $(HANDOFF_BAD)/spef.log
	grep 'MISS  loaded nets without parasitics in trowel_mrb_ss.spef: 1, ing_valid$$' $(HANDOFF_BAD)/spef.log

	sed 's/\[get_ports {ing_valid}\]/[get_ports {ing_valid_missing}]/' $(HANDOFF_OUT)/trowel_mrb_func.sdc > $(HANDOFF_BAD)/trowel_mrb_func.sdc
	! $(HANDOFF_CHECK_ORFS) RUN_SCRIPT=$(MRB_ROOT)/tests/handoff/check_timing.tcl RUN_LOG_NAME_STEM=handoff_bad_sdc \
	  CORNERS=slow MRB_HANDOFF_SPEF=$(HANDOFF_OUT)/trowel_mrb_ss.spef \
	  MRB_HANDOFF_SDC=$(HANDOFF_BAD)/trowel_mrb_func.sdc > $(HANDOFF_BAD)/sdc.log
	grep 'MISS  [0-9]* warnings while reading .*/bad/trowel_mrb_func.sdc' $(HANDOFF_BAD)/sdc.log
	@echo "handoff-check-bad: all five damaged views rejected"
