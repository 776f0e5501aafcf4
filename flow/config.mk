# OpenROAD-flow-scripts settings for batara_lct on IHP SG13G2

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

export DESIGN_NAME = batara_lct
export DESIGN_NICKNAME = batara_lct
export PLATFORM = ihp-sg13g2

# Every stage keeps the whole configuration. The scan stitching after global
# placement reads the platform's tie and buffer cells, which the flow would
# otherwise drop from that stage.
export KEEP_VARS = 1

# Fixed, so that a rebuild gives the same database
export NUM_CORES = 8
export OR_SEED = 1

# Timing views
# The stock flow repairs one corner, so both are loaded, the SRAMs in each.
export CORNERS = slow fast
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)

# Constraints
# The flow leaves scan_en free, so that scan shift paths get hold repair.
export SDC_FILE = $(FLOW_ROOT)/flow/constraints/func.sdc
export FUNC_SDC = $(SDC_FILE)
export SCAN_CONTROLS_FREE = 1

# Synthesis
export VERILOG_FILES = $(addprefix $(FLOW_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_ROOT)/design.json))
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 7272

# ABC's speed script. With it the placed design came to -0.01 ns of setup
# slack at the slow corner, and with the area script to -1.00 ns on the same
# RTL, for 1% less cell area.
export ABC_AREA = 0

# Floorplan
# The die, macro rows, channels and pins come from the floorplan generator,
# which sizes the core from the synthesized netlist.
export PRE_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/scripts/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/scripts/macro_place.tcl
export IO_CONSTRAINTS = $(FLOW_ROOT)/flow/scripts/io_place.tcl
export MAKE_TRACKS = $(FLOW_ROOT)/flow/scripts/tracks.tcl
export FASTROUTE_TCL = $(FLOW_ROOT)/flow/scripts/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ABC's buffers are removed, and repair starts again after placement.
export REMOVE_ABC_BUFFERS = 1

# Scan flip-flops replace plain ones before the power grid is built
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/scripts/scan_replace.tcl

# Power grid, with the reserved Metal5 tracks and clock layers set up first
export PRE_PDN_TCL = $(FLOW_ROOT)/flow/scripts/rules_setup.tcl
export PDN_TCL = $(FLOW_ROOT)/flow/scripts/pdn.tcl

# Rail stacks moved off the reserved tracks
export POST_PDN_TCL = $(FLOW_ROOT)/flow/scripts/pdn_stacks.tcl

# Placement
# Scan flip-flops are swapped in before placement, which on this platform
# needs timing-driven placement off.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1

# Padding of pin-dense cells lives in the session, so every stage that
# places or legalizes sets it again.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/scripts/rules_setup.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/scripts/rules_setup.tcl

# Scan chains stitched by location once the cells have places
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/scripts/scan_stitch.tcl

# Buffering with margin on slew and load. Without it the buffer trees
# of buf_1 on long nets (the core reset among them) left 1.5 ns stages that
# setup repair did not mend.
export SLEW_MARGIN = 30
export CAP_MARGIN = 30

# Setup repair once the placement is legal
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/scripts/place_repair.tcl

# Clock tree
# Liberty's fanout limit of 8 binds the tree too. At 100 um between
# buffers the core clock's tree was 17 stages and 2.4 ns deep at the slow
# corner, most of them repeaters on the trunks.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/scripts/cts_setup.tcl

# Timing repair after the tree, with the constraints read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_ROOT)/flow/scripts/cts_repair.tcl
export HOLD_SLACK_MARGIN = 0.05

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/scripts/route_setup.tcl

# Slew, load, setup and hold repair at global route, with the global
# router's parasitics. Without it the placement-stage repair never sees the
# long nets that global routing detours round the macros, and the routed
# base read -1.74 ns setup at sign-off's extraction (runs 14 to 17); with
# it, -0.35 ns (run 20: 143 buffers for slew and load, 28 for setup, 20 for
# hold, detailed route clean). The last misses are repaired by ECO on the
# routed database with extracted parasitics (make eco).
export SKIP_INCREMENTAL_REPAIR = 0

# Decap cells break the Metal1 rules, so fill is plain filler.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
