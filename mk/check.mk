CHECK_WORK ?= $(BUILD)/check
CHECK_CONFIG ?= $(CURDIR)/flow/config.mk
CHECK_CHAINS ?= $(dir $(PLACED_ODB))scan_chains.txt
CHECK_VARS = MAX_ROUTING_LAYER MIN_ROUTING_LAYER IO_PLACER_H IO_PLACER_V
CHECK_RUN = openroad -exit -no_init -no_splash -threads $(THREADS)
FINAL_ODB ?= $(BUILD)/flow/results/asap7/$(TOP)/$(MRB_SIGNOFF_LAYOUT)/6_final.odb
FINAL_CHAINS ?= $(dir $(FINAL_ODB))scan_chains.txt

.PHONY: check-floorplan check-floorplan-bad check-settings check-final check-final-bad

# the flow's own values, as ORFS resolves them
check-settings:
	mkdir -p $(CHECK_WORK)
	$(SUBMAKE) -s -C $(FLOW_HOME) DESIGN_CONFIG=$(CHECK_CONFIG) \
	  WORK_HOME=$(CURDIR)/$(CHECK_WORK)/orfs $(addprefix print-,$(CHECK_VARS)) > $(CHECK_WORK)/settings.txt
	grep -q '^MAX_ROUTING_LAYER' $(CHECK_WORK)/settings.txt

check-floorplan: check-settings
	CHECK_ODB=$(PLACED_ODB) CHECK_SETTINGS=$(CHECK_WORK)/settings.txt CHECK_CHAINS=$(CHECK_CHAINS) \
	  $(CHECK_RUN) flow/check_floorplan.tcl

# passes only when the check catches all three faults: M9 allowed in the
# settings, the westmost bank macro turned to R0, and an egress 3 port
# register moved to the middle of the die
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
	printf '%s\n' 'read_db $(PLACED_ODB)' \
	  'source flow/port_registers.tcl' \
	  'set block [ord::get_db_block]' \
	  'set name [lindex [lsort [lmap {name entry} [port_registers] {expr {[lindex $$entry 1] eq "eg3" ? $$name : [continue]}}]] 0]' \
	  'set die [$$block getDieArea]' \
	  '[$$block findInst $$name] setLocation [expr {[$$die xMax] / 2}] [expr {[$$die yMax] / 2}]' \
	  'write_db $(CHECK_WORK)/inward.odb' > $(CHECK_WORK)/inward.tcl
	$(CHECK_RUN) $(CHECK_WORK)/inward.tcl
	! CHECK_ODB=$(CHECK_WORK)/inward.odb CHECK_SETTINGS=$(CHECK_WORK)/settings.txt CHECK_CHAINS=$(CHECK_CHAINS) \
	  $(CHECK_RUN) flow/check_floorplan.tcl > $(CHECK_WORK)/bad-inward.log
	grep 'MISS  1 port registers outside their band (.* from the north edge' $(CHECK_WORK)/bad-inward.log
	@echo "check-floorplan-bad: all three faults caught"

$(CHECK_WORK):
	mkdir -p $@

# both checks run, so that a miss in one does not hide the other's report
check-final: check-settings
	status=0; \
	CHECK_ODB=$(FINAL_ODB) CHECK_SETTINGS=$(CHECK_WORK)/settings.txt CHECK_CHAINS=$(FINAL_CHAINS) \
	  $(CHECK_RUN) flow/check_floorplan.tcl || status=1; \
	CHECK_ODB=$(FINAL_ODB) $(CHECK_RUN) flow/check_cells.tcl || status=1; \
	exit $$status

# LVT cells swapped to their SLVT twins until a third of the cells are SLVT
define CHECK_SLVT_FAULT
read_db $::env(FAULT_IN)
set db [ord::get_db]
set cells {}
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    lappend cells $inst
    incr slvt [string match *_SL [$master getName]]
  }
}
foreach inst $cells {
  if {$slvt > [llength $cells] / 3} {
    break
  }
  if {[regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] _ASAP7_75t_SL twin]} {
    if {![$inst swapMaster [$db findMaster $twin]]} {
      error "[$inst getName] cannot take $twin"
    }
    incr slvt
  }
}
puts "$slvt of [llength $cells] cells on SLVT"
write_db $::env(FAULT_OUT)
endef

# every hold buffer swapped to BUFx24, then more of them until they take a
# tenth of the cell area
define CHECK_HOLD_FAULT
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set large [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set large_area [expr {double([$large getWidth]) * [$large getHeight]}]
set cell_area 0.0
set hold_area 0.0
set last 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  if {[regexp {^hold(\d+)$} [$inst getName] -> number]} {
    if {![$inst swapMaster $large]} {
      error "[$inst getName] cannot take [$large getName]"
    }
    set master $large
    set hold_area [expr {$hold_area + $large_area}]
    set last [expr {max($last, $number)}]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
while {$hold_area < 0.1 * $cell_area} {
  odb::dbInst_create $block $large hold[incr last]
  set hold_area [expr {$hold_area + $large_area}]
  set cell_area [expr {$cell_area + $large_area}]
}
puts "hold buffers up to hold$last, [format %.1f%% [expr {100 * $hold_area / $cell_area}]] of the cell area"
write_db $::env(FAULT_OUT)
endef

# passes only when check_cells.tcl catches both faults
check-final-bad: | $(CHECK_WORK)
	$(file > $(CHECK_WORK)/slvt-fault.tcl,$(value CHECK_SLVT_FAULT))
	$(file > $(CHECK_WORK)/hold-fault.tcl,$(value CHECK_HOLD_FAULT))
	FAULT_IN=$(FINAL_ODB) FAULT_OUT=$(CHECK_WORK)/slvt.odb $(CHECK_RUN) $(CHECK_WORK)/slvt-fault.tcl
	! CHECK_ODB=$(CHECK_WORK)/slvt.odb $(CHECK_RUN) flow/check_cells.tcl > $(CHECK_WORK)/bad-slvt.log
	grep 'MISS  Vt mix of .* SLVT at most 28%' $(CHECK_WORK)/bad-slvt.log
	FAULT_IN=$(FINAL_ODB) FAULT_OUT=$(CHECK_WORK)/hold.odb $(CHECK_RUN) $(CHECK_WORK)/hold-fault.tcl
	! CHECK_ODB=$(CHECK_WORK)/hold.odb $(CHECK_RUN) flow/check_cells.tcl > $(CHECK_WORK)/bad-hold.log
	grep 'MISS  hold buffers: .* under 8%' $(CHECK_WORK)/bad-hold.log
	@echo "check-final-bad: both faults caught"

# clock-path slew on the final layout, every pin that a clock reaches, one
# session for each mode and corner, against the limit of the mode's SDC
FINAL_SPEF ?= $(dir $(FINAL_ODB))6_final.spef
CLOCK_SLEW_CORNERS = slow typical fast
CLOCK_SLEW_RUN = $(ORFS_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/check_clock_slew.tcl \
  MRB_SLEW_ODB=$(abspath $(FINAL_ODB)) MRB_SLEW_SPEF=$(abspath $(FINAL_SPEF))

.PHONY: check-clock-slew check-clock-slew-bad

check-clock-slew: | $(CHECK_WORK)
	status=0; \
	for mode in func shift; do for corner in $(CLOCK_SLEW_CORNERS); do \
	  ( $(CLOCK_SLEW_RUN) CORNERS=$$corner MRB_SLEW_MODE=$$mode MRB_SLEW_SDC=$(CURDIR)/constraints/$$mode.sdc \
	      MRB_SLEW_REPORT=$(abspath $(CHECK_WORK))/clock_slew_$${mode}_$$corner.txt \
	      RUN_LOG_NAME_STEM=7_clock_slew_$${mode}_$$corner > $(CHECK_WORK)/clock_slew_$${mode}_$$corner.log 2>&1 ) & \
	done; done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for mode in func shift; do for corner in $(CLOCK_SLEW_CORNERS); do \
	  grep -h '^MRB clock-path slew' $(CHECK_WORK)/clock_slew_$${mode}_$$corner.log || \
	    { echo "MISS  clock-path slew $$mode $$corner: no result, see $(CHECK_WORK)/clock_slew_$${mode}_$$corner.log"; status=1; }; \
	done; done; \
	exit $$status

# a limit of 20 ps must fail, and so must constraints without a limit
check-clock-slew-bad: | $(CHECK_WORK)
	sed 's/-clock_path 60 /-clock_path 20 /' constraints/func.sdc > $(CHECK_WORK)/func_tight.sdc
	grep -q 'clock_path 20 ' $(CHECK_WORK)/func_tight.sdc
	grep -v 'set_max_transition -clock_path' constraints/func.sdc > $(CHECK_WORK)/func_nolimit.sdc
	! $(CLOCK_SLEW_RUN) CORNERS=slow MRB_SLEW_MODE=func MRB_SLEW_SDC=$(abspath $(CHECK_WORK))/func_tight.sdc \
	  MRB_SLEW_REPORT=$(abspath $(CHECK_WORK))/clock_slew_tight.txt RUN_LOG_NAME_STEM=7_clock_slew_tight \
	  > $(CHECK_WORK)/clock_slew_tight.log 2>&1
	grep -q 'FLW-0972' $(CHECK_WORK)/clock_slew_tight.log
	! $(CLOCK_SLEW_RUN) CORNERS=slow MRB_SLEW_MODE=func MRB_SLEW_SDC=$(abspath $(CHECK_WORK))/func_nolimit.sdc \
	  MRB_SLEW_REPORT=$(abspath $(CHECK_WORK))/clock_slew_nolimit.txt RUN_LOG_NAME_STEM=7_clock_slew_nolimit \
	  > $(CHECK_WORK)/clock_slew_nolimit.log 2>&1
	grep -q 'FLW-0970' $(CHECK_WORK)/clock_slew_nolimit.log
	@echo "check-clock-slew-bad: both faults caught"

# scan port delays against the test_clk edge at the port: the shift mode's
# constraints as the timer reads them on the final layout, held to the locked
# budgets of the scan ports (flow/check_scan_ports.py); it stands in for
# sign-off's sdc items of the scan ports, which count from the shift clocks'
# gate outputs inside the block (signoff/pending)
SCAN_PORT_RUN = $(ORFS_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scan_port_sdc.tcl CORNERS=slow \
  MRB_SCAN_PORT_ODB=$(abspath $(FINAL_ODB))
# the SDC is in ps (ASAP7's Liberty time unit)
SCAN_PORT_CHECK = python3 flow/check_scan_ports.py --limits signoff/trowel_mrb.limits.toml --mode shift --unit-ns 0.001

.PHONY: check-scan-ports check-scan-ports-bad

check-scan-ports: | $(CHECK_WORK)
	$(SCAN_PORT_RUN) MRB_SCAN_PORT_SDC=$(CURDIR)/constraints/shift.sdc \
	  MRB_SCAN_PORT_OUT=$(abspath $(CHECK_WORK))/scan_ports RUN_LOG_NAME_STEM=7_scan_ports \
	  > $(CHECK_WORK)/scan_ports.log 2>&1 || { tail -20 $(CHECK_WORK)/scan_ports.log ; exit 1 ; }
	$(SCAN_PORT_CHECK) --sdc $(CHECK_WORK)/scan_ports.sdc --ports $(CHECK_WORK)/scan_ports.ports

# passes only when the check catches both faults: the scan ports timed from
# the shift clocks' mean register arrival, and a scan_in minimum of 0.3 ns
check-scan-ports-bad: | $(CHECK_WORK)
	sed 's/-clock $$port_clock /{*}[at_mean_arrival shift_clk$$group] /' constraints/shift.sdc \
	  > $(CHECK_WORK)/shift_mean.sdc
	grep -q 'at_mean_arrival shift_clk$$group\] -min 200' $(CHECK_WORK)/shift_mean.sdc
	sed 's/-min 200 /-min 300 /' constraints/shift.sdc > $(CHECK_WORK)/shift_min.sdc
	grep -q -- '-min 300 ' $(CHECK_WORK)/shift_min.sdc
	for fault in mean min ; do \
	  $(SCAN_PORT_RUN) MRB_SCAN_PORT_SDC=$(abspath $(CHECK_WORK))/shift_$$fault.sdc \
	    MRB_SCAN_PORT_OUT=$(abspath $(CHECK_WORK))/scan_ports_$$fault RUN_LOG_NAME_STEM=7_scan_ports_$$fault \
	    > $(CHECK_WORK)/scan_ports_$$fault.log 2>&1 || exit 1 ; \
	  ! $(SCAN_PORT_CHECK) --sdc $(CHECK_WORK)/scan_ports_$$fault.sdc --ports $(CHECK_WORK)/scan_ports_$$fault.ports \
	    > $(CHECK_WORK)/scan_ports_$$fault.txt || exit 1 ; \
	done
	grep -q '^MISS .*scan_in.*-reference_pin.*generated inside the block' $(CHECK_WORK)/scan_ports_mean.txt
	grep -q '^MISS .*scan_out.*generated inside the block' $(CHECK_WORK)/scan_ports_mean.txt
	grep -q "^MISS .*scan_in.*-min 0.3 ns over the budget's 0.2 ns" $(CHECK_WORK)/scan_ports_min.txt
	@echo "check-scan-ports-bad: both faults caught"
