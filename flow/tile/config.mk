TILE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TILE_FLOW_DIR)/../..)
export FLOW_COMMON_DIR = $(PROJECT_ROOT)/flow/common
export PROJECT_ROOT

export DESIGN_NAME = mac_tile
export DESIGN_NICKNAME = mac_tile
export PLATFORM = asap7

# SOURCES
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/,clock_gate.sv mod63_checker.sv mac_unit.sv mac_tile.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/mac_tile.sdc
export TILE_SDC = $(SDC_FILE)

# LIBRARIES
# LVT comes first, so flops, clock gates, taps and tie cells are LVT and SLVT enters only by choice.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export SYNTH_SCRIPT = $(TILE_FLOW_DIR)/synth.tcl

# FLOORPLAN
# The synthesized netlist holds 2,739.5 um2 of cells, 1,720 of them flops. The SDFH swap adds
# 0.0729 um2 a flop (125.4 um2), so the scan netlist is 2,864.9 um2 and a core of 4,939 um2
# gives 58%. At about 1:2 that is 49.68 x 99.36 um (920 sites by 368 rows, 4,936 um2, 58.0%),
# with 1.08 um around it for the end caps and the east pins.
export CORE_AREA = 1.08 1.08 50.76 100.44
export DIE_AREA = 0 0 51.84 101.52
export FOOTPRINT_TCL = $(TILE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_COMMON_DIR)/scan_swap.tcl
export SCAN_ENABLE_PORT = scan_en
export TAPCELL_TCL = $(FLOW_COMMON_DIR)/tapcell.tcl
export PDN_TCL = $(TILE_FLOW_DIR)/pdn.tcl
export MAX_ROUTING_LAYER = M5

# PLACEMENT
export PLACE_DENSITY = 0.70
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_FLOW_DIR)/slice_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW_DIR)/post_global_place.tcl
export SCAN_BUFFER_CELL = BUFx2_ASAP7_75t_L
export PRE_DETAIL_PLACE_TCL = $(TILE_FLOW_DIR)/pre_detail_place.tcl

# CLOCK TREE AND REPAIR
# BUFx12 alone keeps the balancer's delay steps alike. With the M5 wire figure the tree has 240 ps
# of insertion at SS, against 270 for the BUFx24 tree that the builder picks by itself.
export PRE_CTS_TCL = $(TILE_FLOW_DIR)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Hold is repaired to 15 ps. Flat timing of the chip finds 4 to 6 ps less inside a tile, and
# extraction after detailed routing took another 3 ps off the global-route figure.
export HOLD_SLACK_MARGIN = 15
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW_DIR)/post_cts.tcl

# ROUTING
export OR_SEED = 7
