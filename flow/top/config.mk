# carvel_top layout settings, read by the flow's Makefile

TOP_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
TOP_ROOT := $(abspath $(TOP_FLOW)/../..)
include $(TOP_ROOT)/flow/common/asap7.mk
include $(TOP_ROOT)/flow/common/kit.mk

export DESIGN_NAME = carvel_top
export DESIGN_NICKNAME = top
export SDC_FILE = $(TOP_ROOT)/constraints/carvel_top/func.sdc

# From the clock tree on, the layout's copy of the functional constraints
# leaves scan_en free, so that shift paths get hold repair.
export FLOW_SDC_FILE = $(TOP_FLOW_SDC)

# Tiles, hardened, by their abstract and slow-corner model
TILE_VIEWS ?= $(TOP_ROOT)/build/tile/views
export ADDITIONAL_LEFS = $(TILE_VIEWS)/carvel_tile.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/carvel_tile_slow.lib
export ADDITIONAL_GDS = $(TILE_GDS)

# Setup at the slow corner, hold at both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_SLOW_LIBS) $(TILE_VIEWS)/carvel_tile_slow.lib
export FAST_LIB_FILES = $(KIT_FAST_LIBS) $(TILE_VIEWS)/carvel_tile_fast.lib

# Wire estimates
export LAYER_PARASITICS_FILE = $(TOP_ROOT)/flow/common/layer_rc.tcl

# Floorplan
# The die follows the tile's size: eight tiles in a row over the strip.
export DIE_AREA = $(shell tclsh $(TOP_FLOW)/outline.tcl die $(TILE_VIEWS)/carvel_tile.lef)
export CORE_AREA = $(shell tclsh $(TOP_FLOW)/outline.tcl core $(TILE_VIEWS)/carvel_tile.lef)
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/tiles.tcl
export MACRO_PLACE_HALO = 1 1
export TAPCELL_TCL = $(TOP_FLOW)/rows.tcl
export POST_TAPCELL_TCL = $(TOP_FLOW)/port_buffers.tcl
export DONT_BUFFER_PORTS = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Power grid
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pdn_finish.tcl

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place.tcl

# Detailed placement
export PRE_DETAIL_PLACE_TCL = $(TOP_ROOT)/flow/common/repair.tcl

# Clock tree
# The hook builds the trunk to the tiles, and the tree builder makes only the
# strip's trees below the trunk's taps, with their skew bounded as the top's
# make file sets (CTS_SKEW_ARGS). Timing is repaired once the port budgets
# follow the tree.
export PRE_CTS_TCL = $(TOP_FLOW)/clock_trunk.tcl
export TOP_STRIP_DELAY ?= 7
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_ROOT)/flow/common/after_clock_tree.tcl
export HOLD_SLACK_MARGIN = 8

# Repair margins
# Slew at the tiles' scan_en pins came out 7% over their limit after
# routing (run P3), so repair leaves 15% in hand. On extracted wires the
# layout reads setup at most 5.1 ps better than sign-off does (run P9,
# runs/top_correlation.rst), so setup repair aims 6 ps above 0.
export SLEW_MARGIN = 15
export SETUP_SLACK_MARGIN = 6

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/before_global_route.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_rc.tcl
