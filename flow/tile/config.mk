export XBR_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TILE_FLOW = $(XBR_ROOT)/flow/tile

export DESIGN_NAME = xbr_tile
export DESIGN_NICKNAME = xbr_tile
export PLATFORM = ihp-sg13g2

# SRAM VIEWS
export SRAM_NAME = RM_IHPSG13_2P_512x32_c2_bm_bist
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# CORNERS
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
TILE_MODULES = xbr_pkg xbr_tile xbr_reset_sync xbr_tile_regs xbr_route_table xbr_ingress xbr_egress \
	xbr_voq_buffer xbr_sram_2p_512x32 xbr_clock_gate
export VERILOG_FILES ?= $(foreach module,$(TILE_MODULES),$(XBR_ROOT)/rtl/$(module).sv)
export SDC_FILE ?= $(XBR_ROOT)/flow/sdc/xbr_tile_func.sdc
export TILE_SDC = $(SDC_FILE)
export TEST_PINS_FREE = 1                  # the SDC leaves scan_en and test_mode free
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 8510
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# Core of 3,000 sites by 370 rows, with 10 sites and one row to the die edge.
export DIE_AREA = 0 0 1449.6 1406.16
export CORE_AREA = 4.8 3.78 1444.8 1402.38
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL = $(TILE_FLOW)/floorplan.tcl
export MAKE_TRACKS = $(TILE_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(TILE_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/scan_swap.tcl
export TAPCELL_TCL = $(TILE_FLOW)/rows.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TILE_FLOW)/band_straps.tcl
export TILE_SRAM_GAP = 40                  # um between the two SRAMs of a row
export TILE_PIN_EDGE_KEEPOUT = 10          # um without cells along an SRAM pin edge

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/post_global_place.tcl
# Weak gates driving the long wires of the band reach 1.2 to 1.7 ns of slew at the slow corner.
# That is inside the kit's 2.5 ns limit but cost the worst path 0.5 ns, so repair works to 40% of it.
export SLEW_MARGIN = 60
export POST_DETAIL_PLACE_TCL = $(TILE_FLOW)/post_detail_place.tcl

# CLOCK TREE
# The tree builder's settings go in CTS_ARGS, because only there does the leaf buffer take a size of
# its own. Leaves are buf_4 clusters of eight (the kit's fanout limit) within 100 um, and the upper
# tree is buf_8. pre_cts.tcl builds the gated branches and takes the SRAM clock pins off, and
# post_cts.tcl hangs the SRAMs back on, balances the tree and repairs timing.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
	-sink_clustering_max_diameter 100 -distance_between_buffers 200 \
	-sink_clustering_buffer sg13g2_buf_4 -buf_list {sg13g2_buf_4 sg13g2_buf_8}
export PRE_CTS_TCL = $(TILE_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1
# Extra hold at the link outputs (flow/sdc/xbr_tile_func.sdc), as the top asks at its ports
export LINK_OUTPUT_HOLD_NS = 0.70
export SETUP_SLACK_MARGIN = 0.0

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(TILE_FLOW)/pre_global_route.tcl

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export PRE_FILLCELL_TCL = $(TILE_FLOW)/eco.tcl
