export DESIGN_NAME = xbr_top
export DESIGN_NICKNAME = xbr_top
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(realpath $(dir $(DESIGN_CONFIG))/../..)
export PROJECT_ROOT = $(PROJECT_DIR)
export TOP_FLOW = $(PROJECT_DIR)/flow/top
TOP_BUILD_DIR ?= $(PROJECT_DIR)/build/top
TILE_VIEWS ?= $(PROJECT_DIR)/build/tile/results/ihp-sg13g2/xbr_tile/base
TILE_LEF ?= $(TILE_VIEWS)/xbr_tile.lef

# TILE VIEWS AND SRAM
# The SRAM views are read only so that the tile's RTL, read with the rest, elaborates. Until the
# routed tile has a layout, the merged GDS leaves the tiles empty.
SRAM_NAME = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(TILE_LEF)
export ADDITIONAL_SLOW_LIBS = $(wildcard $(TILE_VIEWS)/xbr_tile_slow.lib) $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(wildcard $(TILE_VIEWS)/xbr_tile_fast.lib) $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(wildcard $(TILE_VIEWS)/xbr_tile_typ.lib) $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
TILE_GDS = $(wildcard $(TILE_VIEWS)/6_final.gds)
export ADDITIONAL_GDS = $(TILE_GDS)
ifeq ($(TILE_GDS),)
export GDS_ALLOW_EMPTY = xbr_tile
endif

# CORNERS
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_BLACKBOXES = xbr_tile
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SDC_FILE = $(PROJECT_DIR)/flow/sdc/xbr_top_func.sdc
export TOP_SDC = $(SDC_FILE)
export TEST_PINS_FREE = 1

# FLOORPLAN
-include $(TOP_BUILD_DIR)/floorplan.mk
export TOP_FLOORPLAN_DATA = $(TOP_BUILD_DIR)/floorplan.tcl
export MAKE_TRACKS = $(TOP_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/post_floorplan.tcl
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# PLACEMENT
# The spine fills about a sixth of its arm, but the crossbar and matcher crowd its center. At 0.60
# the first top of the 370-row tile overflowed global routing there (318 edges, Metal2 to Metal5,
# around x 1,690 to 1,770 um and y 1,230 to 1,390 um), so the center is spread further.
export PLACE_DENSITY = 0.50
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl

# CLOCK TREE
# htree.tcl builds the trunk, the H-tree to the four tile taps and the root of the spine's branch.
# The tree builder then fills in only the spine's registers (clk_spine) and the APB domain (pclk).
# The tile's mean leaf insertion comes from its timing view. A view without clock tree path arcs
# takes the slow-corner figure of the tile's clock tree record instead.
export TILE_CLOCK_INSERTION_NS ?= 1.95
export PRE_CTS_TCL = $(TOP_FLOW)/htree.tcl
export CTS_ARGS = -clk_nets {clk_spine pclk} -sink_clustering_enable -repair_clock_nets \
	-sink_clustering_size 8 -sink_clustering_max_diameter 100 -distance_between_buffers 200 \
	-sink_clustering_buffer sg13g2_buf_4 -buf_list {sg13g2_buf_4 sg13g2_buf_8}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1
# 0.35 ns left link output hold at +0.130 ns at the fast corner in flat timing of release 1.0, so a
# link tree later than 2.30 ns there missed. 0.35 ns more covers trees up to about 2.6 ns, and the
# link outputs had 2.9 ns of setup slack at slow to spend on it. The tile asks the same at its link
# outputs, so most of the delay sits inside the tiles: asked of the top alone, it doubled the top's
# hold buffers to 12% of its cell area in a trial.
export LINK_OUTPUT_HOLD_NS = 0.70
# The scan and APB inputs: scan_in[8] passed the global-route repair with its 0.1 ns margin and
# came out 0.11 ns lower once routed and extracted, -0.020 ns at sign-off of release 1.1. Repair
# asks these inputs 0.2 ns more (flow/sdc/xbr_top_func.sdc).
export PORT_INPUT_HOLD_NS = 0.20
# The tile-to-matcher paths kept only +0.027 ns in flat timing of the eighth run, and one came out
# at -0.020 ns in sign-off of a trial with the drawn H-tree, so repair aims 0.1 ns above zero.
export SETUP_SLACK_MARGIN = 0.1

# GLOBAL ROUTE
# Global-route parasitics read a long net's load about a third below extraction, and the antenna
# diodes beside the tile pins add to it, so repair keeps every driver half below its Liberty
# capacitance limit. At 20% a buf_1 driving eight a22oi gates still had 397 fF once extracted.
export CAP_MARGIN = 50
# With the stricter antenna model the top gets more diodes, and in a trial with the drawn H-tree
# ten pins on tile output nets reached 2.55 ns of slew against the 2.507 ns limit in sign-off.
# A trial with the drawn root and trunk then left one 664 um crossbar net (nand4_1) at 2.568 ns, so
# repair keeps slew to 40% of the limit.
export SLEW_MARGIN = 60
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_global_route.tcl

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# The H-tree, drawn as special wires before global routing, becomes routed wires for extraction.
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW)/htree_release.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
