CHECK_WORK ?= $(BUILD)/check
CHECK_CONFIG ?= $(CURDIR)/flow/config.mk
CHECK_CHAINS ?= $(dir $(PLACED_ODB))scan_chains.txt
CHECK_VARS = MAX_ROUTING_LAYER MIN_ROUTING_LAYER IO_PLACER_H IO_PLACER_V
CHECK_RUN = openroad -exit -no_init -no_splash -threads $(THREADS)

.PHONY: check-floorplan check-floorplan-bad check-settings

# the flow's own values, as ORFS resolves them
check-settings:
	mkdir -p $(CHECK_WORK)
	$(MAKE) --no-print-directory -s -C $(FLOW_HOME) DESIGN_CONFIG=$(CHECK_CONFIG) \
	  WORK_HOME=$(CURDIR)/$(CHECK_WORK)/orfs $(addprefix print-,$(CHECK_VARS)) > $(CHECK_WORK)/settings.txt
	grep -q '^MAX_ROUTING_LAYER' $(CHECK_WORK)/settings.txt

check-floorplan: check-settings
	CHECK_ODB=$(PLACED_ODB) CHECK_SETTINGS=$(CHECK_WORK)/settings.txt CHECK_CHAINS=$(CHECK_CHAINS) \
	  $(CHECK_RUN) flow/check_floorplan.tcl

# passes only when the check catches both faults: M9 allowed in the
# settings, and the westmost bank macro turned to R0
check-floorplan-bad: check-settings
	sed 's/^MAX_ROUTING_LAYER.*/MAX_ROUTING_LAYER: M9/' $(CHECK_WORK)/settings.txt > $(CHECK_WORK)/settings-m9.txt
	! CHECK_ODB=$(PLACED_ODB) CHECK_SETTINGS=$(CHECK_WORK)/settings-m9.txt CHECK_CHAINS=$(CHECK_CHAINS) \
	  $(CHECK_RUN) flow/check_floorplan.tcl > $(CHECK_WORK)/bad-m9.log
	grep 'MISS  MAX_ROUTING_LAYER is M9' $(CHECK_WORK)/bad-m9.log
	printf '%s\n' 'read_db $(PLACED_ODB)' \
	  'set banks [lmap inst [[ord::get_db_block] getInsts] {expr {[[$$inst getMaster] getName] eq "fakeram_256x128" ? $$inst : [continue]}}]' \
	  'set west [lindex [lsort -command {apply {{a b} {expr {[[$$a getBBox] xMin] - [[$$b getBBox] xMin]}}}} $$banks] 0]' \
	  '$$west setPlacementStatus PLACED' \
	  '$$west setOrient R0' \
	  'write_db $(CHECK_WORK)/flipped.odb' > $(CHECK_WORK)/flip.tcl
	$(CHECK_RUN) $(CHECK_WORK)/flip.tcl
	! CHECK_ODB=$(CHECK_WORK)/flipped.odb CHECK_SETTINGS=$(CHECK_WORK)/settings.txt CHECK_CHAINS=$(CHECK_CHAINS) \
	  $(CHECK_RUN) flow/check_floorplan.tcl > $(CHECK_WORK)/bad-flip.log
	grep 'MISS  bank 0: .* is R0, wants MY' $(CHECK_WORK)/bad-flip.log
	@echo "check-floorplan-bad: both faults caught"
