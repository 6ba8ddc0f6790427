# ECO 2: CLOCK-STOP HOLD-OFF AND THE CORE'S RESET STATE ON PCLK (RELEASE 1.3)
# Made on the routed top of release 1.2 (the ECO 1 top). The patches in eco2/ apply to the copy that
# eco1-src makes, so that the source of release 1.2 stays as it is.
ECO2_BUILD := $(BUILD)/eco2
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_PATCHES := $(sort $(wildcard eco2/*.patch))

.PHONY: eco2-src

eco2-src: eco1-src
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_BUILD)
	cp -r $(ECO1_SRC) $(ECO2_SRC)
	for patch in $(ECO2_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(ECO2_SRC) < $$patch || exit 1; done

# The message model with the hold-off by a full egress, outside CI like 'make model': it must pass
# with the egress threshold at the egress depth, and deadlock there without the hold-off.
.PHONY: eco2-model

eco2-model: eco2-src
	$(MAKE) -C $(ECO2_SRC)/model messages BUILD=$(abspath $(ECO2_BUILD))/model THREADS=4

# SYNTHESIS OF THE PATCHED RTL
# The equivalence reference only, as for ECO 1.
ECO2_WORK := $(abspath $(ECO2_BUILD))/orfs
ECO2_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(ECO2_WORK) \
	TECH_LEF=$(TOP_TECH_LEF) TILE_VIEWS=$(TILE_VIEWS) TILE_LEF=$(TILE_LEF) TOP_BUILD_DIR=$(abspath $(TOP_BUILD)) \
	NUM_CORES=4 VERILOG_FILES="$(sort $(wildcard $(abspath $(ECO2_SRC))/rtl/*.sv))"
ECO2_RESULTS := $(ECO2_WORK)/results/ihp-sg13g2/xbr_top/base

.PHONY: eco2-synth eco2-synth-run

eco2-synth: eco2-src top-synth
	$(TOP_STAGE) $(ECO2_BUILD)/synth.v $(ECO2_SRC)/rtl $(TILE_LEF) $(TOP_SETTINGS) $(TOP_TECH_LEF) -- \
		$(MAKE) eco2-synth-run

eco2-synth-run:
	$(ECO2_ORFS) clean_synth
	$(ECO2_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(ECO2_RESULTS)/1_2_yosys.v $(ECO2_BUILD)/synth.v

# NETLIST CHANGE, PLACEMENT AND GLOBAL ROUTE
# On the routed ECO 1 top. Every cell of release 1.2 keeps its place, and only the nets that the
# change touches lose their routed wires.
ECO2_SDC := $(CURDIR)/flow/sdc/xbr_top_func.sdc

.PHONY: eco2-edit eco2-edit-run eco2-route eco2-route-run eco2-all

eco2-edit: eco1-route
	$(TOP_STAGE) $(ECO2_BUILD)/edited.odb $(ECO1_BUILD)/final.odb $(ECO1_RESULTS)/6_final.sdc flow/eco2/edit.tcl \
		$(TOP_SETTINGS) flow/top/fastroute.tcl -- $(MAKE) eco2-edit-run

eco2-edit-run:
	mkdir -p $(ECO2_RESULTS)
	$(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco2/edit.tcl RUN_LOG_NAME_STEM=5_1_grt \
		ECO2_IN=$(abspath $(ECO1_BUILD))/final.odb ECO2_SDC=$(ECO2_SDC) ECO2_OUT=$(ECO2_RESULTS)/5_1_grt.odb \
		ECO2_TOUCHED=$(abspath $(ECO2_BUILD))/touched_nets.txt ECO2_CELLS=$(abspath $(ECO2_BUILD))/changed_cells.txt
	cp $(ECO1_RESULTS)/6_final.sdc $(ECO2_RESULTS)/5_1_grt.sdc
	cp $(ECO2_RESULTS)/5_1_grt.odb $(ECO2_BUILD)/edited.odb

# ROUTING
# The release flow's own detailed route, antenna repair, release step, fill, final report and GDS.
eco2-route: eco2-edit
	$(TOP_STAGE) $(ECO2_BUILD)/final.gds $(ECO2_BUILD)/edited.odb $(TILE_GDS) $(TOP_SETTINGS) \
		flow/top/htree_release.tcl -- $(MAKE) eco2-route-run

eco2-route-run:
	cp $(ECO2_BUILD)/edited.odb $(ECO2_RESULTS)/5_1_grt.odb
	cp $(ECO1_RESULTS)/6_final.sdc $(ECO2_RESULTS)/5_1_grt.sdc
	$(ECO2_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(ECO2_ORFS) do-finish
	$(ECO2_ORFS) do-gds
	cp $(ECO2_RESULTS)/6_final.odb $(ECO2_BUILD)/final.odb
	cp $(ECO2_RESULTS)/6_final.gds $(ECO2_BUILD)/final.gds

eco2-all: eco2-route eco2-synth

# SIGN-OFF, OWN CHECKS AND HAND-OFF OF THE ECO 2 TOP
ECO2_SIGNOFF := $(BUILD)/signoff/xbr_top_eco2
ECO2_OWN := $(BUILD)/own_eco2
ECO2_HANDOFF := $(BUILD)/handoff_eco2

.PHONY: eco2-signoff eco2-own-checks eco2-handoff

eco2-signoff:
	signoff run signoff/xbr_top_eco2.toml -j $(JOBS) $(SIGNOFF_FLAGS)

eco2-own-checks:
	$(MAKE) own-checks OWN_OUT=$(ECO2_OWN) OWN_TOP_SIGNOFF=$(ECO2_SIGNOFF) OWN_TOP_GDS=$(ECO2_BUILD)/final.gds \
		OWN_DESIGN=eco2/xbr_top_eco2.json OWN_TOP_NAME=xbr_top_eco2

# The pins must stay the release's: the abstract is compared with the release hand-off's.
eco2-handoff:
	$(MAKE) handoff HANDOFF=$(ECO2_HANDOFF) HANDOFF_TOP_SIGNOFF=$(ECO2_SIGNOFF) HANDOFF_TOP_GDS=$(ECO2_BUILD)/final.gds \
		HANDOFF_OWN=$(ECO2_OWN)
	python3 flow/handoff/compare_pins.py --reference $(HANDOFF)/xbr_top/xbr_top.lef --lef $(ECO2_HANDOFF)/xbr_top/xbr_top.lef \
		| tee $(ECO2_HANDOFF)/read_back/pins.txt

# PICTURE
# A close-up of the added and changed cells (in red), from the list that the ECO stage writes.
ECO2_IMAGE_WINDOW ?= 1560 1910 1860 2130

.PHONY: eco2-image

eco2-image:
	klayout -zz -r flow/top/layout_image.py -rd gds=$(ECO2_BUILD)/final.gds \
		-rd layer_props=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -rd htree_shapes=$(ECO2_BUILD)/changed_cells.txt \
		-rd image=$(ECO2_BUILD)/changed_cells.png -rd window="$(ECO2_IMAGE_WINDOW)" -rd label="ECO 2 cells"
