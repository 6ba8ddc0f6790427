# ECO 1: CLOCK-STOP HISTORY (RELEASE 1.2)
# The frozen rtl/, tb/ and model/ stay as release 1.1. The change is a set of patches in eco/, applied
# to a copy in the build folder.
ECO1_BUILD := $(BUILD)/eco1
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco1-src

eco1-src:
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(ECO1_SRC) < $$patch || exit 1; done

# SYNTHESIS OF THE PATCHED RTL
# Only the equivalence reference and the source of the new logic: the layout keeps the release's
# netlist, and the ECO stage adds to it.
ECO1_WORK := $(abspath $(ECO1_BUILD))/orfs
ECO1_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(ECO1_WORK) \
	TECH_LEF=$(TOP_TECH_LEF) TILE_VIEWS=$(TILE_VIEWS) TILE_LEF=$(TILE_LEF) TOP_BUILD_DIR=$(abspath $(TOP_BUILD)) \
	NUM_CORES=4 VERILOG_FILES="$(sort $(wildcard $(abspath $(ECO1_SRC))/rtl/*.sv))"
ECO1_RESULTS := $(ECO1_WORK)/results/ihp-sg13g2/xbr_top/base

.PHONY: eco1-synth eco1-synth-run

eco1-synth: eco1-src top-synth
	$(TOP_STAGE) $(ECO1_BUILD)/synth.v $(ECO1_SRC)/rtl $(TILE_LEF) $(TOP_SETTINGS) $(TOP_TECH_LEF) -- \
		$(MAKE) eco1-synth-run

eco1-synth-run:
	$(ECO1_ORFS) clean_synth
	$(ECO1_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(ECO1_RESULTS)/1_2_yosys.v $(ECO1_BUILD)/synth.v

# NETLIST CHANGE, PLACEMENT AND GLOBAL ROUTE
# On the routed top of the release flow. Every release cell keeps its place, and only the nets that
# the change touches lose their routed wires.
ECO1_SDC := $(CURDIR)/flow/sdc/xbr_top_func.sdc
ECO1_MIN_INSERTION_NS := 4.6

.PHONY: eco1-edit eco1-edit-run eco1-route eco1-route-run eco1-all

eco1-edit: top-all
	$(TOP_STAGE) $(ECO1_BUILD)/edited.odb $(TOP_BUILD)/final.odb $(TOP_RESULTS)/6_final.sdc flow/eco1/edit.tcl \
		$(TOP_SETTINGS) flow/top/fastroute.tcl -- $(MAKE) eco1-edit-run

eco1-edit-run:
	mkdir -p $(ECO1_RESULTS)
	$(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco1/edit.tcl RUN_LOG_NAME_STEM=5_1_grt \
		ECO1_IN=$(abspath $(TOP_BUILD))/final.odb ECO1_SDC=$(ECO1_SDC) ECO1_OUT=$(ECO1_RESULTS)/5_1_grt.odb \
		ECO1_TOUCHED=$(abspath $(ECO1_BUILD))/touched_nets.txt ECO1_MIN_INSERTION_NS=$(ECO1_MIN_INSERTION_NS)
	cp $(TOP_RESULTS)/6_final.sdc $(ECO1_RESULTS)/5_1_grt.sdc
	cp $(ECO1_RESULTS)/5_1_grt.odb $(ECO1_BUILD)/edited.odb

# ROUTING
# The release flow's own detailed route, antenna repair, release step, fill, final report and GDS.
eco1-route: eco1-edit
	$(TOP_STAGE) $(ECO1_BUILD)/final.gds $(ECO1_BUILD)/edited.odb $(TILE_GDS) $(TOP_SETTINGS) \
		flow/top/htree_release.tcl -- $(MAKE) eco1-route-run

eco1-route-run:
	cp $(ECO1_BUILD)/edited.odb $(ECO1_RESULTS)/5_1_grt.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO1_RESULTS)/5_1_grt.sdc
	$(ECO1_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(ECO1_ORFS) do-finish
	$(ECO1_ORFS) do-gds
	cp $(ECO1_RESULTS)/6_final.odb $(ECO1_BUILD)/final.odb
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_BUILD)/final.gds

eco1-all: eco1-route eco1-synth

# SIGN-OFF, OWN CHECKS AND HAND-OFF OF THE ECO TOP
# The same checks as the release's, on the ECO database, the patched bench and the patched RTL.
# The tile is not changed, so its views and sign-off stay the release's.
ECO1_SIGNOFF := $(BUILD)/signoff/xbr_top_eco1
ECO1_OWN := $(BUILD)/own_eco1
ECO1_HANDOFF := $(BUILD)/handoff_eco1

.PHONY: eco1-signoff eco1-own-checks eco1-handoff

eco1-signoff:
	signoff run signoff/xbr_top_eco1.toml -j $(JOBS) $(SIGNOFF_FLAGS)

eco1-own-checks:
	$(MAKE) own-checks OWN_OUT=$(ECO1_OWN) OWN_TOP_SIGNOFF=$(ECO1_SIGNOFF) OWN_TOP_GDS=$(ECO1_BUILD)/final.gds \
		OWN_DESIGN=eco/xbr_top_eco1.json OWN_TOP_NAME=xbr_top_eco1

# The ECO top's pins must be the release's: its abstract is compared with the release hand-off's.
eco1-handoff:
	$(MAKE) handoff HANDOFF=$(ECO1_HANDOFF) HANDOFF_TOP_SIGNOFF=$(ECO1_SIGNOFF) HANDOFF_TOP_GDS=$(ECO1_BUILD)/final.gds \
		HANDOFF_OWN=$(ECO1_OWN)
	python3 flow/handoff/compare_pins.py --reference $(HANDOFF)/xbr_top/xbr_top.lef --lef $(ECO1_HANDOFF)/xbr_top/xbr_top.lef \
		| tee $(ECO1_HANDOFF)/read_back/pins.txt

# PICTURE
# A close-up of the added cells (in red) beside the clkstop registers and the read data registers.
ECO1_IMAGE_WINDOW ?= 1570 1930 1860 2200

.PHONY: eco1-image

eco1-image:
	ECO1_IMAGE_DB=$(ECO1_BUILD)/final.odb ECO1_IMAGE_SHAPES=$(ECO1_BUILD)/added_cells.txt \
		openroad -no_init -exit flow/eco1/added_cells.tcl
	klayout -zz -r flow/top/layout_image.py -rd gds=$(ECO1_BUILD)/final.gds \
		-rd layer_props=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -rd htree_shapes=$(ECO1_BUILD)/added_cells.txt \
		-rd image=$(ECO1_BUILD)/added_cells.png -rd window="$(ECO1_IMAGE_WINDOW)" -rd label="ECO 1 cells"
