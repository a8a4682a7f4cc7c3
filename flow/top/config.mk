export TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW)/../..)

export DESIGN_NAME = neva_mac
export DESIGN_NICKNAME = neva_mac
export PLATFORM = asap7

# TILE VIEWS
# Synthesis keeps mac_tile a black box from its RTL and needs no view. The later stages
# read the tile's abstract and timing views; point TILE_VIEWS elsewhere only for trials.
TILE_VIEWS ?= $(PROJECT_ROOT)/build/tile/views
export TILE_LEF = $(TILE_VIEWS)/mac_tile.lef
export TILE_LIB_SLOW = $(TILE_VIEWS)/mac_tile_ss.lib
export TILE_LIB_FAST = $(TILE_VIEWS)/mac_tile_ff.lib

# SYNTHESIS
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))'))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = mac_tile
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/synth_canonicalize.tcl
# The flow drops SDC_FILE after synthesis, so the tree hook finds the SDC as TOP_SDC_FILE.
export SDC_FILE = $(PROJECT_ROOT)/constraints/neva_mac_flow.sdc
export TOP_SDC_FILE = $(SDC_FILE)
export TOP_CONSTRAINTS = $(PROJECT_ROOT)/constraints
export COMMON_FLOW = $(PROJECT_ROOT)/flow/common
export ABC_CLOCK_PERIOD_IN_PS = 943
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

SRAM_NAMES = fakeram7_256x32 fakeram_256x128 fakeregfile_128x64
SRAM_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(TILE_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# CORNERS
# The SRAMs have one typical view, used at both corners under the SDC's 10% derate.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_LIB_FAST)

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/die_area.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/grid_check.tcl
# The die is sized in die_area.tcl. Placed cell area came out 1.32 times the synthesized
# area on the first full placement (scan swap, port buffers, repair).
export TOP_UTILIZATION = 53
export TOP_AREA_GROWTH = 1.30
# The row channel is 32 rows: the pass-through flops under their bits, their port buffers,
# clock gate tree, hold buffers and taps. Column channels give the outer tiles' pins their
# access and a place for repeaters. The port strip holds the west ports' buffers.
export TOP_ROW_CHANNEL = 8.64
export TOP_COLUMN_CHANNEL = 6.48
export TOP_PORT_STRIP = 2.16
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/port_place.tcl
# Ports are buffered in port_place.tcl, so that their buffers are placed before the placer runs.
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl
export PLACE_DENSITY = 0.55
# Repair puts repeaters on long nets where the wire runs over a tile, which has no rows. The
# legalizer may move them up to half a tile width to reach a channel or the spine.
export TOP_LEGAL_REACH = 60 30
export DETAIL_PLACEMENT_ARGS = -max_displacement {$(TOP_LEGAL_REACH)}
# Hold margin at the tree stage: 15 ps took 6,502 hold cells in the sixth run and 5 ps 3,429 on
# the same placement (record "neva_mac clock tree"); what the route adds is left to the ECO stage.
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 0

# CLOCK TREE
# BUFx24 leaves did not fit the column channels beside the fill registers (DPL-0036).
export CTS_BUF_LIST = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# The first routed tree had a 90 um net from a buffer beside the fill decoder's gates to the
# staging registers' leaf buffers; routed around the crowded west half it took 245 um and
# clocked those registers 126 ps late. Buffers every 40 um keep each tree net short.
export CTS_BUF_DISTANCE = 40
export PRE_CTS_TCL = $(TOP_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# REPORTS
export SKIP_REPORT_METRICS = 1

# ROUTING
export OR_SEED = 7
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_global_route.tcl
# On the global routes, long nets of many sinks are split by location (fanout_split.tcl), and
# slew, load, setup and hold are repaired once more; the changed nets are routed again
# (grt_repair.tcl).
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_repair.tcl
export TOP_SPLIT_FANOUT = 40
export TOP_SPLIT_LOAD_SPAN = 2500
export TOP_SPLIT_CELL = BUFx4f_ASAP7_75t_L
# Global routing has not reached zero overflow on this floorplan (record "neva_mac routing").
# It stops after ten extra rounds and hands the rest to the detailed router, whose own
# rounds are capped so that a run ends with its violations counted.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion
# The eighth routed run's router held 48 violations from its eighth pass on, at about 20 minutes
# a pass, so the route was capped at eight passes. In the fourteenth routed run the passes from
# the fifth on took about a minute each (47, 15 and 13 violations after the sixth to eighth), so
# the cap is now twenty passes (iterations 0 to 19): the router's later passes rip up wider
# boxes, and a run still ends with its violations counted.
export DETAILED_ROUTE_END_ITERATION = 19
# The incremental global route after repair took over 20 minutes taking the tree's
# non-default rules off clock nets one at a time, so the repair after global route is
# skipped. Setup and hold were repaired after the tree.
export SKIP_INCREMENTAL_REPAIR = 1
# The kit has no antenna rules. Antenna repair after a route that left overflow dropped the
# global routes (EST-0005 on the next parasitics estimate), so it is skipped.
export SKIP_ANTENNA_REPAIR = 1

# FINAL
# The fakeregfile has no layout, and the tile's layout comes from its own run.
TILE_GDS ?= $(PROJECT_ROOT)/build/tile/results/asap7/mac_tile/base/6_final.gds
export ADDITIONAL_GDS = $(TILE_GDS)
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_rc.tcl
