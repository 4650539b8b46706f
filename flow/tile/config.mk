# carvel_tile layout settings, read by the flow's Makefile

TILE_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
TILE_ROOT := $(abspath $(TILE_FLOW)/../..)
include $(TILE_ROOT)/flow/common/asap7.mk
include $(TILE_ROOT)/flow/common/kit.mk

export DESIGN_NAME = carvel_tile
export DESIGN_NICKNAME = tile

# From the clock tree on, the layout's own copy of the functional
# constraints leaves scan_en free, so that shift paths get hold repair.
# Sign-off holds scan_en in each mode.
export SDC_FILE = $(TILE_ROOT)/constraints/carvel_tile/func.sdc
export FLOW_SDC_FILE = $(TILE_FLOW_SDC)

# Setup at the slow corner, hold at both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_SLOW_LIBS)
export FAST_LIB_FILES = $(KIT_FAST_LIBS)

# Wire estimates
export LAYER_PARASITICS_FILE = $(TILE_ROOT)/flow/common/layer_rc.tcl

# Floorplan
# The outline is sized for a routed utilization of 52%: the synthesized area
# with scan flops, plus the growth from clock tree, repair and hold buffers,
# over 0.52, twice as tall as wide. The growth is the 6.4% measured on the
# routed tile of run T4 (5,006.8 to 5,325.2 um2), since timing met there
# with little repair. The first pass assumed 15% and routed at 48.0%.
export TILE_UTILIZATION = 0.52
export TILE_GROWTH = 0.064
export TILE_ASPECT = 2.0
export PRE_FLOORPLAN_TCL = $(TILE_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(TILE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/floorplan.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Power grid
export PDN_TCL = $(TILE_FLOW)/pdn.tcl

# Global placement
# Repair inside global placement would add buffers outside every band, so it
# is left to the steps after the bands are lifted. The scan chains are
# stitched along the placement at the end of this step.
export PLACE_DENSITY = 0.60
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_R
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/global_place.tcl
export SCAN_CHAINS = 8
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R

# Detailed placement
export PRE_DETAIL_PLACE_TCL = $(TILE_ROOT)/flow/common/repair.tcl

# Clock tree
# The tree is built from the pin at the middle of the south edge, with its
# skew bounded as the tile's make file sets (CTS_SKEW_ARGS). SLVT buffers
# bring insertion at SS from about 310 ps (RVT) and 230 (LVT) to about 190,
# for some 500 cells, 1.5% of the tile against its SLVT share of 28%.
# Timing is repaired in the hook once the port budgets follow the tree. The
# hold margin covers the 4 to 6 ps by which hold inside a block reads worse
# in the flat timing of the top.
# Clock gates of the first stages whose registers the tree left more than
# this many ps ahead of their group's mean take one buffer more
# (flow/tile/clock_groups.tcl).
export TILE_PAD_MARGIN ?= 6
export CTS_ARGS = $(CTS_SKEW_ARGS) -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW)/after_clock_tree.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TILE_FLOW)/before_global_route.tcl
export HOLD_SLACK_MARGIN = 8

# Repair margin
# At 52% the routed tile's slew came out up to 4% over the limit at SS on
# 13 pins that timing repair had buffered, so repair leaves 15% in hand.
export SLEW_MARGIN = 15
