TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TILE_BUILD ?= $(TILE_ROOT)/build/tile
TILE_CONFIG := $(TILE_ROOT)/flow/tile/config.mk
TILE_RESULTS = $(TILE_BUILD)/results/ihp-sg13g2/xbr_tile/base
TILE_TECH_LEF = $(TILE_BUILD)/sg13g2_tech.lef
TILE_SRAM_LEF = $(TILE_BUILD)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
TILE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TILE_CONFIG) \
	WORK_HOME=$(TILE_BUILD) TECH_LEF=$(TILE_TECH_LEF) ADDITIONAL_LEFS=$(TILE_SRAM_LEF) NUM_CORES=4
TILE_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
TILE_LEFS = $(TILE_PLATFORM)/lef/sg13g2_tech.lef $(TILE_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

.PHONY: tile-synth tile-floorplan tile-place tile-check tile-timing tile-image tile-cts tile-grt \
	tile-route tile-final tile-views tile-clock tile-route-image tile-clean tile-synth-run \
	tile-floorplan-run tile-place-run tile-cts-run tile-grt-run tile-route-run tile-final-run tile-views-run

# STAGES
# A stage runs again only when the content of one of its inputs has changed (scripts/stage.sh). It
# then starts from the database that the stage before it saved, through the flow's do- targets,
# which never look at file dates. Every flow hook counts as an input of every stage after synthesis.
TILE_STAGE := $(TILE_ROOT)/scripts/stage.sh
TILE_SETTINGS := $(TILE_CONFIG) $(TILE_ROOT)/flow/sdc/xbr_tile_func.sdc
TILE_HOOKS := $(filter-out %/report_timing.tcl %/report_clock.tcl %/report_area.py %/layout_image.py \
	%/write_views.tcl %/write_abstract.tcl,$(wildcard $(TILE_ROOT)/flow/tile/*.tcl $(TILE_ROOT)/flow/tile/*.py)) \
	$(TILE_ROOT)/flow/floorplan $(TILE_ROOT)/flow/strict_antenna.py $(TILE_ROOT)/flow/sram_antenna.py
TILE_RTL := $(wildcard $(TILE_ROOT)/rtl/*.sv)

tile-synth:
	$(TILE_STAGE) $(TILE_BUILD)/synth.v $(TILE_RTL) $(TILE_SETTINGS) $(TILE_ROOT)/flow/strict_antenna.py \
		$(TILE_ROOT)/flow/sram_antenna.py -- $(MAKE) tile-synth-run

# The flow reads the kit's technology LEF with the stricter antenna model (flow/strict_antenna.py)
# and the SRAM LEF with the macro's own metal in its gate areas (flow/sram_antenna.py), from
# synthesis on, where the flow's first database is made.
tile-synth-run:
	mkdir -p $(TILE_BUILD)
	python3 $(TILE_ROOT)/flow/strict_antenna.py --out $(TILE_TECH_LEF)
	python3 $(TILE_ROOT)/flow/sram_antenna.py --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
		--tech-lef $(TILE_TECH_LEF) --out $(TILE_SRAM_LEF)
	$(TILE_ORFS) clean_synth
	$(TILE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(TILE_RESULTS)/1_2_yosys.v $(TILE_BUILD)/synth.v

tile-floorplan: tile-synth
	$(TILE_STAGE) $(TILE_BUILD)/floorplan.odb $(TILE_BUILD)/synth.v $(TILE_SETTINGS) $(TILE_HOOKS) -- \
		$(MAKE) tile-floorplan-run

tile-floorplan-run:
	$(TILE_ORFS) clean_floorplan
	$(TILE_ORFS) do-floorplan
	cp $(TILE_RESULTS)/2_floorplan.odb $(TILE_BUILD)/floorplan.odb

tile-place: tile-floorplan
	$(TILE_STAGE) $(TILE_BUILD)/placed.odb $(TILE_BUILD)/floorplan.odb $(TILE_SETTINGS) $(TILE_HOOKS) \
		$(TILE_ROOT)/flow/tile/write_abstract.tcl -- $(MAKE) tile-place-run

tile-place-run:
	$(TILE_ORFS) do-place
	cp $(TILE_RESULTS)/3_place.odb $(TILE_BUILD)/placed.odb
	cp $(TILE_RESULTS)/3_place.sdc $(TILE_BUILD)/placed.sdc
	$(TILE_ORFS) run RUN_SCRIPT=$(TILE_ROOT)/flow/tile/write_abstract.tcl RUN_LOG_NAME_STEM=3_abstract \
		TILE_DB=$(TILE_BUILD)/placed.odb TILE_LEF=$(TILE_BUILD)/xbr_tile.lef

tile-cts: tile-place
	$(TILE_STAGE) $(TILE_BUILD)/cts.odb $(TILE_BUILD)/placed.odb $(TILE_SETTINGS) $(TILE_HOOKS) -- \
		$(MAKE) tile-cts-run

tile-cts-run:
	$(TILE_ORFS) do-cts
	cp $(TILE_RESULTS)/4_cts.odb $(TILE_BUILD)/cts.odb

tile-grt: tile-cts
	$(TILE_STAGE) $(TILE_BUILD)/grt.odb $(TILE_BUILD)/cts.odb $(TILE_SETTINGS) $(TILE_HOOKS) -- \
		$(MAKE) tile-grt-run

tile-grt-run:
	$(TILE_ORFS) do-grt
	cp $(TILE_RESULTS)/5_1_grt.odb $(TILE_BUILD)/grt.odb

tile-route: tile-grt
	$(TILE_STAGE) $(TILE_BUILD)/routed.odb $(TILE_BUILD)/grt.odb $(TILE_SETTINGS) $(TILE_HOOKS) -- \
		$(MAKE) tile-route-run

tile-route-run:
	$(TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TILE_RESULTS)/5_route.odb $(TILE_BUILD)/routed.odb

tile-final: tile-route
	$(TILE_STAGE) $(TILE_BUILD)/final.gds $(TILE_BUILD)/routed.odb $(TILE_SETTINGS) $(TILE_HOOKS) -- \
		$(MAKE) tile-final-run

tile-final-run:
	$(TILE_ORFS) do-finish
	$(TILE_ORFS) do-gds
	cp $(TILE_RESULTS)/6_final.odb $(TILE_BUILD)/final.odb
	cp $(TILE_RESULTS)/6_final.gds $(TILE_BUILD)/final.gds

# HAND-OFF VIEWS
# Abstract, timing models at each corner (one session each), netlist, parasitics and constraints,
# all in the results folder where the sign-off configurations read them.
tile-views: tile-final
	$(TILE_STAGE) $(TILE_RESULTS)/xbr_tile_slow.lib $(TILE_BUILD)/final.gds \
		$(TILE_ROOT)/flow/tile/write_views.tcl $(TILE_SETTINGS) -- $(MAKE) tile-views-run
	ls -l $(TILE_RESULTS)/xbr_tile.lef $(TILE_RESULTS)/xbr_tile_fast.lib $(TILE_RESULTS)/xbr_tile_typ.lib \
		$(TILE_RESULTS)/xbr_tile_slow.lib $(TILE_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.spef \
		$(TILE_RESULTS)/6_final.sdc $(TILE_RESULTS)/6_final.gds

# The slow view is written last, so its presence marks a whole set.
tile-views-run:
	rm -f $(TILE_RESULTS)/xbr_tile_slow.lib
	for corner in fast typ slow; do \
		$(TILE_ORFS) run RUN_SCRIPT=$(TILE_ROOT)/flow/tile/write_views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
			TILE_CORNER=$$corner || exit 1; \
	done

# CHECKS AND REPORTS
tile-check:
	openroad -python -exit $(TILE_ROOT)/flow/check_floorplan.py --db $(TILE_BUILD)/placed.odb \
		--config $(TILE_CONFIG)

TILE_DB ?= $(TILE_BUILD)/placed.odb

tile-timing:
	$(TILE_ORFS) run RUN_SCRIPT=$(TILE_ROOT)/flow/tile/report_timing.tcl RUN_LOG_NAME_STEM=3_timing \
		TILE_DB=$(TILE_DB)

# Clock arrivals at every sink, one corner a session, on the tree (cts.odb) or on the routed tile
# with TILE_CLOCK_DB=.../final.odb TILE_SPEF=.../6_final.spef.
TILE_CLOCK_DB ?= $(TILE_BUILD)/cts.odb

tile-clock:
	for corner in slow typ fast; do \
		$(TILE_ORFS) run RUN_SCRIPT=$(TILE_ROOT)/flow/tile/report_clock.tcl RUN_LOG_NAME_STEM=clock_$$corner \
			TILE_CORNER=$$corner TILE_DB=$(TILE_CLOCK_DB) || exit 1; \
	done

tile-image:
	$(TILE_ORFS) 3_place.odb.def
	klayout -zz -r $(TILE_ROOT)/flow/tile/layout_image.py -rd layout_def=$(TILE_RESULTS)/3_place.odb.def \
		-rd lef_files="$(TILE_LEFS)" -rd layer_map=$(TILE_PLATFORM)/sg13g2.map \
		-rd layer_props=$(TILE_PLATFORM)/sg13g2.lyp -rd image=$(TILE_BUILD)/placed.png

tile-route-image:
	klayout -zz -r $(TILE_ROOT)/flow/tile/layout_image.py -rd layout_def=$(TILE_RESULTS)/6_final.def \
		-rd lef_files="$(TILE_LEFS)" -rd layer_map=$(TILE_PLATFORM)/sg13g2.map \
		-rd layer_props=$(TILE_PLATFORM)/sg13g2.lyp -rd image=$(TILE_BUILD)/routed.png

tile-clean:
	rm -rf $(TILE_BUILD)/results $(TILE_BUILD)/logs $(TILE_BUILD)/reports $(TILE_BUILD)/objects
