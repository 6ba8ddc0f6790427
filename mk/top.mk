TILE_VIEWS ?= $(CURDIR)/$(BUILD)/tile/results/ihp-sg13g2/xbr_tile/base
# The abstract of the placed tile stands in until the routed tile has its own.
TILE_LEF := $(firstword $(wildcard $(TILE_VIEWS)/xbr_tile.lef) $(CURDIR)/$(BUILD)/tile/xbr_tile.lef)
TOP_BUILD := $(BUILD)/top
TOP_WORK := $(abspath $(TOP_BUILD))/orfs
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/xbr_top/base
TOP_TECH_LEF := $(abspath $(TOP_BUILD))/sg13g2_tech.lef
TOP_ORFS := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(TOP_WORK) TECH_LEF=$(TOP_TECH_LEF) \
	TILE_VIEWS=$(TILE_VIEWS) TILE_LEF=$(TILE_LEF) TOP_BUILD_DIR=$(abspath $(TOP_BUILD)) NUM_CORES=4

.PHONY: top-synth top-floorplan top-place top-congestion top-cts top-grt top-route top-final top-all \
	top-timing top-clock top-image top-synth-run top-floorplan-run top-place-run top-cts-run \
	top-grt-run top-route-run top-final-run top-eco top-eco-run

# STAGES
# A stage runs again only when the content of one of its inputs has changed (scripts/stage.sh). It
# then starts from the database that the stage before it saved, through the flow's do- targets,
# which never look at file dates.
TOP_STAGE := scripts/stage.sh
TOP_SETTINGS := flow/top/config.mk flow/sdc/xbr_top_func.sdc
TILE_TIMING := $(wildcard $(TILE_VIEWS)/xbr_tile_*.lib)
TILE_GDS := $(wildcard $(TILE_VIEWS)/6_final.gds)

top-synth:
	$(TOP_STAGE) $(TOP_BUILD)/synth.v $(wildcard rtl/*.sv) $(TILE_LEF) $(TOP_SETTINGS) flow/strict_antenna.py -- \
		$(MAKE) top-synth-run

# The flow reads the kit's technology LEF with the stricter antenna model (flow/strict_antenna.py),
# from synthesis on, where the flow's first database is made.
top-synth-run:
	mkdir -p $(TOP_BUILD)
	python3 flow/strict_antenna.py --out $(TOP_TECH_LEF)
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/synth.v

# FLOORPLAN
top-floorplan: top-synth
	$(TOP_STAGE) $(TOP_BUILD)/floorplan.mk flow/floorplan/top_floorplan.py $(TILE_LEF) -- \
		python3 flow/floorplan/top_floorplan.py --tile-lef $(TILE_LEF) --out $(TOP_BUILD)
	$(TOP_STAGE) $(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/synth.v $(TOP_BUILD)/floorplan.mk $(TILE_LEF) \
		$(TILE_TIMING) $(TOP_SETTINGS) flow/top/tracks.tcl flow/top/fastroute.tcl flow/top/pins.tcl \
		flow/top/pdn.tcl flow/top/post_floorplan.tcl flow/top/tiles.tcl flow/tile/scan_swap.tcl -- \
		$(MAKE) top-floorplan-run

top-floorplan-run:
	$(TOP_ORFS) clean_floorplan
	$(TOP_ORFS) do-floorplan
	cp $(TOP_RESULTS)/2_floorplan.odb $(TOP_BUILD)/floorplan.odb

# PLACEMENT
top-place: top-floorplan
	$(TOP_STAGE) $(TOP_BUILD)/placed.odb $(TOP_BUILD)/floorplan.odb $(TOP_SETTINGS) flow/top/scan_stitch.tcl -- \
		$(MAKE) top-place-run

top-place-run:
	$(TOP_ORFS) do-place
	cp $(TOP_RESULTS)/3_place.odb $(TOP_BUILD)/placed.odb
	cp $(TOP_RESULTS)/3_place.sdc $(TOP_BUILD)/placed.sdc

# CENTER LINE
top-congestion: top-place
	cd $(TOP_BUILD) && TOP_PLACED_DB=placed.odb TOP_FLOORPLAN_DATA=floorplan.tcl \
	  openroad -threads 4 -exit $(CURDIR)/flow/top/center_line.tcl | tee center_line.log

# CLOCK TREE
top-cts: top-place
	$(TOP_STAGE) $(TOP_BUILD)/cts.odb $(TOP_BUILD)/placed.odb $(TILE_TIMING) $(TOP_SETTINGS) \
		flow/top/htree.tcl flow/top/tile_insertion.tcl flow/top/post_cts.tcl -- $(MAKE) top-cts-run

top-cts-run:
	$(TOP_ORFS) do-cts
	cp $(TOP_RESULTS)/4_cts.odb $(TOP_BUILD)/cts.odb

# ROUTING
top-grt: top-cts
	$(TOP_STAGE) $(TOP_BUILD)/grt.odb $(TOP_BUILD)/cts.odb $(TOP_SETTINGS) flow/top/fastroute.tcl \
		flow/top/pre_global_route.tcl flow/top/post_global_route.tcl flow/top/htree_wires.tcl -- $(MAKE) top-grt-run

top-grt-run:
	$(TOP_ORFS) do-grt
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_BUILD)/grt.odb

top-route: top-grt
	$(TOP_STAGE) $(TOP_BUILD)/routed.odb $(TOP_BUILD)/grt.odb $(TOP_SETTINGS) flow/top/htree_release.tcl -- \
		$(MAKE) top-route-run

top-route-run:
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_RESULTS)/5_route.odb $(TOP_BUILD)/routed.odb

top-final: top-route
	$(TOP_STAGE) $(TOP_BUILD)/finished.gds $(TOP_BUILD)/routed.odb $(TILE_GDS) $(TOP_SETTINGS) -- \
		$(MAKE) top-final-run

top-final-run:
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds
	cp $(TOP_RESULTS)/6_final.odb $(TOP_BUILD)/finished.odb
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/finished.gds

# ECO
# Swaps on the routed database (flow/top/eco.tcl) go in ahead of the final report, which writes
# the netlist, parasitics and layout again, and the GDS.
top-eco: top-final
	$(TOP_STAGE) $(TOP_BUILD)/final.gds $(TOP_BUILD)/finished.odb $(TILE_GDS) $(TOP_SETTINGS) \
		flow/top/eco.tcl -- $(MAKE) top-eco-run

top-eco-run:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl RUN_LOG_NAME_STEM=6_eco \
		TOP_ECO_IN=$(abspath $(TOP_BUILD))/finished.odb TOP_ECO_OUT=$(TOP_RESULTS)/6_1_fill.odb
	$(TOP_ORFS) do-6_report
	$(TOP_ORFS) do-gds
	cp $(TOP_RESULTS)/6_final.odb $(TOP_BUILD)/final.odb
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final.gds

top-all: top-eco

# REPORTS
# Slack at both corners and the clock arrivals, on any stage's database (TOP_DB).
TOP_DB ?= $(TOP_BUILD)/cts.odb

top-timing:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/report_timing.tcl RUN_LOG_NAME_STEM=timing TOP_DB=$(abspath $(TOP_DB))

top-clock:
	for corner in slow fast; do \
		$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/report_clock.tcl RUN_LOG_NAME_STEM=clock_$$corner \
			TOP_CORNER=$$corner TOP_DB=$(abspath $(TOP_DB)) || exit 1; \
	done

# The merged GDS, so that the tiles' contents show, with the H-tree's wires drawn over it.
# The whole die, and a close-up of the clock root: root pin, folded trunk and split (TOP_IMAGE_WINDOW,
# x1 y1 x2 y2 in um).
TOP_IMAGE_WINDOW ?= 1690 1405 1760 1466
top_image = klayout -zz -r flow/top/layout_image.py -rd gds=$(TOP_BUILD)/final.gds \
	-rd layer_props=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -rd htree_shapes=$(TOP_BUILD)/htree_shapes.txt \
	-rd image=$(TOP_BUILD)/$(1)

top-image:
	TOP_IMAGE_DB=$(TOP_BUILD)/final.odb TOP_IMAGE_SHAPES=$(TOP_BUILD)/htree_shapes.txt \
		openroad -no_init -exit flow/top/htree_shapes.tcl
	$(call top_image,routed.png)
	$(call top_image,clock_root.png) -rd window="$(TOP_IMAGE_WINDOW)"
