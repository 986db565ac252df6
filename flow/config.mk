export MRB_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/..)

export DESIGN_NAME = trowel_mrb
export DESIGN_NICKNAME = trowel_mrb
export PLATFORM = asap7

# design
export VERILOG_FILES ?= $(addprefix $(MRB_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(MRB_ROOT)/design.json'))['files']))"))
export SDC_FILE = $(MRB_ROOT)/flow/flow.sdc
export MRB_FLOW_SDC = $(SDC_FILE)

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT SLVT
export SYNTH_CANONICALIZE_TCL = $(MRB_ROOT)/flow/synth_keep.tcl

# floorplan
export DIE_AREA = 0 0 220 187.92
export CORE_AREA = 1.08 1.08 218.92 186.84
export KEEPOUT_SIZE = 25
export PRE_FLOORPLAN_TCL = $(MRB_ROOT)/flow/dont_touch.tcl
export POST_FLOORPLAN_TCL = $(MRB_ROOT)/flow/floorplan.tcl
export TAPCELL_TCL = $(MRB_ROOT)/flow/taps.tcl
export PDN_TCL = $(MRB_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(MRB_ROOT)/flow/check_grid.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# placement
export PLACE_DENSITY = 0.55
export PRE_IO_PLACEMENT_TCL = $(MRB_ROOT)/flow/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(MRB_ROOT)/flow/post_gp_skip_io.tcl
export PRE_GLOBAL_PLACE_TCL = $(MRB_ROOT)/flow/port_bands.tcl
export POST_GLOBAL_PLACE_TCL = $(MRB_ROOT)/flow/post_gp.tcl
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_FINAL_REPORT_TCL = $(MRB_ROOT)/flow/layer_rc.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(MRB_ROOT)/flow/cts_roots.tcl
export POST_CTS_TCL = $(MRB_ROOT)/flow/cts_repair.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# leaves of at most 12 registers within 20 um, because the tool's own choice
# (20 to 30 within 50 um) left leaf nets whose routed wire set the clock slew
export CTS_CLUSTER_SIZE = 12
export CTS_CLUSTER_DIAMETER = 20

# global and detailed routing
# the global-route stage repairs again on routed parasitics, because timing
# read at global route was 60 ps worse in setup and 80 ps in hold than the
# placement estimates after the tree; the repair runs in the stage's own hook,
# after the constraints are read again on those parasitics
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(MRB_ROOT)/flow/grt_repair.tcl
export PRE_GLOBAL_ROUTE_TCL = $(MRB_ROOT)/flow/grt_layers.tcl
export MRB_CLOCK_MIN_LAYER = M4
# fp2's router spent its last 40 minutes, iterations 8 to 64, on one marker
# that it never cleared (sign-off's deck passed the layout); the iterations
# stop at 20, and sign-off's routing and drc checks judge what is left
export DETAILED_ROUTE_END_ITERATION = 20
# repair_design aims 10% under the slew limit at every stage, because fp2 had
# 166 data pins over the limit at SS once its nets were extracted
export SLEW_MARGIN = 10

export NUM_CORES = 4
export MRB_SCAN_DIR ?= $(MRB_ROOT)/flow

# bumps
export BUMP_PITCH = 50
export BUMP_VDD_FIRST = 25
export BUMP_VSS_FIRST = 50
export BUMP_PAD = 16
