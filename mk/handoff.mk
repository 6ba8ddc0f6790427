HANDOFF ?= $(BUILD)/handoff

# SOURCES
# The tile's views from tile-views, both levels' netlists and parasitics from their sign-off runs,
# the top's merged GDS, and the flat timing reports of the project's own checks.
HANDOFF_TILE_VIEWS ?= $(BUILD)/tile/results/ihp-sg13g2/xbr_tile/base
HANDOFF_TILE_SIGNOFF ?= $(BUILD)/signoff/xbr_tile
HANDOFF_TOP_SIGNOFF ?= $(BUILD)/signoff/xbr_top
HANDOFF_TILE_DB ?= $(HANDOFF_TILE_SIGNOFF)/layout/final.odb
HANDOFF_TOP_DB ?= $(HANDOFF_TOP_SIGNOFF)/layout/final.odb
HANDOFF_TOP_GDS ?= $(BUILD)/top/final.gds
HANDOFF_TOP_FLOORPLAN ?= $(BUILD)/top/floorplan.tcl
HANDOFF_OWN ?= $(OWN_OUT)

# CORNERS
HANDOFF_CORNERS := slow typ fast
HANDOFF_PVT_slow := slow_1p08V_125C
HANDOFF_PVT_typ := typ_1p20V_25C
HANDOFF_PVT_fast := fast_1p32V_m40C
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_CELLS = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_$(HANDOFF_PVT_$(1)).lib
HANDOFF_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
HANDOFF_SRAM_PVT_slow := slow_1p08V_125C
HANDOFF_SRAM_PVT_typ := typ_1p20V_25C
HANDOFF_SRAM_PVT_fast := fast_1p32V_m55C

# TOOLS
HANDOFF_TIMEOUT ?= 3600
HANDOFF_OPENROAD = timeout $(HANDOFF_TIMEOUT) openroad -no_init -no_splash -threads 4 -exit
HANDOFF_STA = timeout $(HANDOFF_TIMEOUT) sta -no_init -no_splash -threads 4 -exit
HANDOFF_OPENROAD_PYTHON = timeout $(HANDOFF_TIMEOUT) openroad -python -no_init -no_splash -threads 4 -exit

# Copies $(1) to $(2) under the hand-off folder and records where it came from.
handoff_copy = cp $(1) $(HANDOFF)/$(2) && echo "$(2) <- $(1)" >> $(HANDOFF)/SOURCES

# Splits the timing model $(2) of level $(1) under the hand-off folder into its late and early
# views at corner $(3), which the read-back reads with read_liberty -max and -min.
handoff_split = python3 flow/handoff/split_model.py --model $(HANDOFF)/$(2) \
	--late $(HANDOFF)/$(1)/$(1)_$(3)_late.lib --early $(HANDOFF)/$(1)/$(1)_$(3)_early.lib && \
	echo "$(1)/$(1)_$(3)_late.lib and $(1)_$(3)_early.lib <- $(2), written by flow/handoff/split_model.py" >> $(HANDOFF)/SOURCES

# Writes the SDC of level $(1) in mode $(2) in plain commands, then reads it back against the
# committed one. $(3) is the netlist, $(4) the Liberty of the slow corner.
handoff_sdc = HANDOFF_LIBERTY="$(4)" HANDOFF_NETLIST=$(3) HANDOFF_DESIGN=$(1) \
	HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_slow.spef HANDOFF_SDC=flow/sdc/$(1)_$(2).sdc \
	HANDOFF_OUT=$(HANDOFF)/$(1)/$(1)_$(2).sdc HANDOFF_FIGURES=$(HANDOFF)/logs/$(1)_$(2)_sdc.figures \
	$(HANDOFF_STA) flow/handoff/resolve_sdc.tcl > $(HANDOFF)/logs/$(1)_$(2)_sdc.log 2>&1 && \
	HANDOFF_LIBERTY="$(4)" HANDOFF_NETLIST=$(3) HANDOFF_DESIGN=$(1) \
	HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_slow.spef HANDOFF_RESOLVED=$(HANDOFF)/$(1)/$(1)_$(2).sdc \
	HANDOFF_OUT=$(HANDOFF)/$(1)/$(1)_$(2).sdc HANDOFF_FIGURES=$(HANDOFF)/logs/$(1)_$(2)_sdc.figures \
	$(HANDOFF_STA) flow/handoff/resolve_sdc.tcl > $(HANDOFF)/read_back/$(1)_$(2)_sdc.log 2>&1 && \
	grep -h "^PASS" $(HANDOFF)/read_back/$(1)_$(2)_sdc.log | tee -a $(HANDOFF)/read_back/sdc.txt && \
	echo "$(1)/$(1)_$(2).sdc <- flow/sdc/$(1)_$(2).sdc, written by flow/handoff/resolve_sdc.tcl" >> $(HANDOFF)/SOURCES

.PHONY: handoff handoff-tile handoff-top handoff-budgets handoff-flat handoff-read-back handoff-cases

# HAND-OFF
# The folder is built afresh from the final databases and the reports of their sign-off runs. A
# missing source stops it. The views are read back last.
handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/xbr_tile $(HANDOFF)/xbr_top $(HANDOFF)/budgets $(HANDOFF)/htree \
		$(HANDOFF)/flat_timing $(HANDOFF)/read_back $(HANDOFF)/logs
	for step in tile top budgets flat read-back; do \
		$(MAKE) --no-print-directory handoff-$$step || exit 1; \
	done
	cd $(HANDOFF) && find . -type f -not -path './logs/*' | sort | xargs ls -l | awk '{print $$5, $$9}'

# TILE
handoff-tile:
	HANDOFF_DB=$(HANDOFF_TILE_DB) HANDOFF_LEF=$(HANDOFF_TILE_VIEWS)/xbr_tile.lef HANDOFF_OUT=$(HANDOFF)/xbr_tile/xbr_tile.lef \
		$(HANDOFF_OPENROAD_PYTHON) flow/handoff/antenna_lef.py > $(HANDOFF)/logs/xbr_tile_antenna.log 2>&1 \
		|| { tail -n 5 $(HANDOFF)/logs/xbr_tile_antenna.log; exit 1; }
	echo "xbr_tile/xbr_tile.lef <- $(HANDOFF_TILE_VIEWS)/xbr_tile.lef with antenna areas from $(HANDOFF_TILE_DB), written by flow/handoff/antenna_lef.py" >> $(HANDOFF)/SOURCES
	$(foreach corner,$(HANDOFF_CORNERS), \
		$(call handoff_copy,$(HANDOFF_TILE_VIEWS)/xbr_tile_$(corner).lib,xbr_tile/xbr_tile_$(corner).lib) && \
		$(call handoff_split,xbr_tile,xbr_tile/xbr_tile_$(corner).lib,$(corner)) && \
		$(call handoff_copy,$(HANDOFF_TILE_SIGNOFF)/parasitics/$(HANDOFF_PVT_$(corner)).spef,xbr_tile/xbr_tile_$(corner).spef) &&) true
	$(call handoff_copy,$(HANDOFF_TILE_SIGNOFF)/layout/final.v,xbr_tile/xbr_tile.v)
	$(call handoff_copy,$(HANDOFF_TILE_SIGNOFF)/layout/final.pg.v,xbr_tile/xbr_tile.pg.v)
	$(call handoff_copy,$(HANDOFF_TILE_VIEWS)/6_final.gds,xbr_tile/xbr_tile.gds)
	$(foreach mode,func shift,$(call handoff_sdc,xbr_tile,$(mode),$(HANDOFF)/xbr_tile/xbr_tile.v,\
		$(call HANDOFF_CELLS,slow) $(HANDOFF_SRAM)_$(HANDOFF_SRAM_PVT_slow).lib) &&) true

# TOP
# The abstract is written from the final top, and each corner's timing model from both levels flat,
# one session each. The abstract gets its pins' antenna areas from the top's database and from the
# tile's abstract, written first, since the top's pins on tile pins take the tile's areas.

# The top's functional SDC at corner $(1) in plain commands, with the link blocks' clock at that
# corner from the flat timing session's mean insertion, then read back against the committed one.
handoff_link_sdc = HANDOFF_LIBERTY="$(call HANDOFF_CELLS,$(1)) $(HANDOFF)/xbr_tile/xbr_tile_$(1).lib" \
	HANDOFF_NETLIST=$(HANDOFF)/xbr_top/xbr_top.v HANDOFF_DESIGN=xbr_top HANDOFF_SPEF=$(HANDOFF)/xbr_top/xbr_top_$(1).spef \
	HANDOFF_SDC=flow/sdc/xbr_top_func.sdc HANDOFF_OUT=$(HANDOFF)/xbr_top/xbr_top_func_$(1).sdc \
	HANDOFF_FIGURES=$(HANDOFF)/logs/xbr_top_func_$(1)_sdc.figures \
	HANDOFF_SLOW_INSERTION=$(HANDOFF_OWN)/flat_timing/slow_func/mean_insertion_ns \
	HANDOFF_INSERTION=$(HANDOFF_OWN)/flat_timing/$(1)_func/mean_insertion_ns \
	HANDOFF_FLAT_SUMMARY=$(HANDOFF_OWN)/flat_timing/$(1)_func/summary.txt

handoff-top:
	$(call handoff_copy,$(HANDOFF_TOP_GDS),xbr_top/xbr_top.gds)
	HANDOFF_TOP_DB=$(HANDOFF_TOP_DB) HANDOFF_OUT=$(HANDOFF)/logs $(HANDOFF_OPENROAD) flow/handoff/top_abstract.tcl \
		> $(HANDOFF)/logs/xbr_top_abstract.log 2>&1 || { tail -n 5 $(HANDOFF)/logs/xbr_top_abstract.log; exit 1; }
	HANDOFF_DB=$(HANDOFF_TOP_DB) HANDOFF_LEF=$(HANDOFF)/logs/xbr_top.lef HANDOFF_BLOCK_LEFS=$(HANDOFF)/xbr_tile/xbr_tile.lef \
		HANDOFF_OUT=$(HANDOFF)/xbr_top/xbr_top.lef $(HANDOFF_OPENROAD_PYTHON) flow/handoff/antenna_lef.py \
		> $(HANDOFF)/logs/xbr_top_antenna.log 2>&1 || { tail -n 5 $(HANDOFF)/logs/xbr_top_antenna.log; exit 1; }
	echo "xbr_top/xbr_top.lef <- $(HANDOFF_TOP_DB), written by flow/handoff/top_abstract.tcl and flow/handoff/antenna_lef.py" >> $(HANDOFF)/SOURCES
	$(call handoff_copy,$(HANDOFF_TOP_SIGNOFF)/layout/final.v,xbr_top/xbr_top.v)
	$(call handoff_copy,$(HANDOFF_TOP_SIGNOFF)/layout/final.pg.v,xbr_top/xbr_top.pg.v)
	$(foreach corner,$(HANDOFF_CORNERS), \
		$(call handoff_copy,$(HANDOFF_TOP_SIGNOFF)/parasitics/$(HANDOFF_PVT_$(corner)).spef,xbr_top/xbr_top_$(corner).spef) &&) true
	$(foreach corner,fast typ slow, \
		HANDOFF_CORNER=$(corner) HANDOFF_TOP_SDC=flow/sdc/xbr_top_func.sdc HANDOFF_SCRATCH=$(HANDOFF)/logs \
		HANDOFF_OUT=$(HANDOFF)/logs OWN_CORNER=$(corner) OWN_OUT=$(HANDOFF)/logs \
		OWN_LIBERTY="$(call HANDOFF_CELLS,$(corner)) $(HANDOFF_SRAM)_$(HANDOFF_SRAM_PVT_$(corner)).lib" \
		OWN_TILE_NETLIST=$(HANDOFF)/xbr_tile/xbr_tile.v OWN_TOP_NETLIST=$(HANDOFF)/xbr_top/xbr_top.v \
		OWN_TILE_SPEF=$(HANDOFF)/xbr_tile/xbr_tile_$(corner).spef OWN_TOP_SPEF=$(HANDOFF)/xbr_top/xbr_top_$(corner).spef \
		$(HANDOFF_STA) flow/handoff/top_model.tcl > $(HANDOFF)/logs/xbr_top_model_$(corner).log 2>&1 && \
		echo "logs/xbr_top_$(corner).lib <- both levels' netlists and SPEF, written by flow/handoff/top_model.tcl" \
		>> $(HANDOFF)/SOURCES && $(call handoff_split,xbr_top,logs/xbr_top_$(corner).lib,$(corner)) &&) true
	$(foreach corner,slow fast, \
		$(call handoff_link_sdc,$(corner)) $(HANDOFF_STA) flow/handoff/resolve_sdc.tcl \
		> $(HANDOFF)/logs/xbr_top_func_$(corner)_sdc.log 2>&1 && \
		$(call handoff_link_sdc,$(corner)) HANDOFF_RESOLVED=$(HANDOFF)/xbr_top/xbr_top_func_$(corner).sdc \
		$(HANDOFF_STA) flow/handoff/resolve_sdc.tcl > $(HANDOFF)/read_back/xbr_top_func_$(corner)_sdc.log 2>&1 && \
		grep -h "^PASS" $(HANDOFF)/read_back/xbr_top_func_$(corner)_sdc.log | tee -a $(HANDOFF)/read_back/sdc.txt && \
		echo "xbr_top/xbr_top_func_$(corner).sdc <- flow/sdc/xbr_top_func.sdc with link_clk at $(corner), written by flow/handoff/resolve_sdc.tcl" \
		>> $(HANDOFF)/SOURCES &&) true
	$(call handoff_sdc,xbr_top,shift,$(HANDOFF)/xbr_top/xbr_top.v,$(call HANDOFF_CELLS,slow) $(HANDOFF)/xbr_tile/xbr_tile_slow.lib)

# BUDGETS AND CLOCK TREE
# The tile's port budgets are the SDC that it is built with, shipped as the plain files of the
# tile's views and read back again from here. The flat figures across each interface come from
# the flat timing sessions, and the H-tree scripts come with the procedure they source and the
# floorplan data that they read.
handoff-budgets:
	$(foreach mode,func shift, \
		$(call handoff_copy,$(HANDOFF)/xbr_tile/xbr_tile_$(mode).sdc,budgets/xbr_tile_$(mode).sdc) && \
		HANDOFF_LIBERTY="$(call HANDOFF_CELLS,slow) $(HANDOFF_SRAM)_$(HANDOFF_SRAM_PVT_slow).lib" \
		HANDOFF_NETLIST=$(HANDOFF)/xbr_tile/xbr_tile.v HANDOFF_DESIGN=xbr_tile HANDOFF_SPEF=$(HANDOFF)/xbr_tile/xbr_tile_slow.spef \
		HANDOFF_RESOLVED=$(HANDOFF)/budgets/xbr_tile_$(mode).sdc HANDOFF_OUT=$(HANDOFF)/budgets/xbr_tile_$(mode).sdc \
		HANDOFF_FIGURES=$(HANDOFF)/logs/xbr_tile_$(mode)_sdc.figures \
		$(HANDOFF_STA) flow/handoff/resolve_sdc.tcl > $(HANDOFF)/read_back/budgets_xbr_tile_$(mode)_sdc.log 2>&1 && \
		grep -h "^PASS" $(HANDOFF)/read_back/budgets_xbr_tile_$(mode)_sdc.log | tee -a $(HANDOFF)/read_back/sdc.txt &&) true
	for session in slow_func fast_func slow_shift fast_shift; do \
		summary=$(HANDOFF_OWN)/flat_timing/$$session/summary.txt; \
		grep -q "^interface " $$summary || { echo "no interface table in $$summary"; exit 1; }; \
		head -n 1 $$summary; sed -n '/^interface /,$$p' $$summary; echo; \
	done > $(HANDOFF)/budgets/interfaces.txt
	echo "budgets/interfaces.txt <- $(HANDOFF_OWN)/flat_timing/*/summary.txt" >> $(HANDOFF)/SOURCES
	$(foreach script,$(wildcard flow/top/htree*.tcl) flow/top/tile_insertion.tcl, \
		$(call handoff_copy,$(script),htree/$(notdir $(script))) &&) true
	$(call handoff_copy,$(HANDOFF_TOP_FLOORPLAN),htree/floorplan.tcl)

# FLAT TIMING
handoff-flat:
	for session in slow_func fast_func slow_shift fast_shift; do \
		mkdir -p $(HANDOFF)/flat_timing/$$session && \
		for report in summary.txt setup.rpt hold.rpt register_hold.rpt port_hold.rpt interfaces.rpt; do \
			$(call handoff_copy,$(HANDOFF_OWN)/flat_timing/$$session/$$report,flat_timing/$$session/$$report) || exit 1; \
		done; \
	done
	for session in slow_func fast_func; do \
		for report in link_input_hold.rpt link_output_hold.rpt mean_insertion_ns; do \
			$(call handoff_copy,$(HANDOFF_OWN)/flat_timing/$$session/$$report,flat_timing/$$session/$$report) || exit 1; \
		done; \
	done
	for check in clock_insertion tap_spread; do \
		for corner in slow fast; do \
			mkdir -p $(HANDOFF)/flat_timing/$$check/$$corner && \
			$(call handoff_copy,$(HANDOFF_OWN)/$$check/$$corner/summary.txt,flat_timing/$$check/$$corner/summary.txt) || exit 1; \
		done; \
	done

# READ-BACK
# The top's abstract and timing model in a chip of our own at each corner, and both layouts. The
# ports that the top's sign-off configurations allow to be unread or constant (the part that the
# release and the ECO share) have no arcs. Both
# levels flat under the chip's constraints are the reference for the top's model at the chip's
# ports and for the tile's model at the tile pins in place. The link blocks' clock comes from the
# functional SDC of the corner, and at typ, which has none, from the flat reference itself.
HANDOFF_UNTIMED = $(shell python3 -c "import tomllib; config = tomllib.load(open('signoff/xbr_top.common.toml', 'rb')); \
	print(' '.join(name for allow in config.get('allow', []) if allow['what'] in ('unread_input', 'constant_output') \
	for name in allow['names']))")
HANDOFF_LINK_SDC_slow = $(HANDOFF)/xbr_top/xbr_top_func_slow.sdc
HANDOFF_LINK_SDC_fast = $(HANDOFF)/xbr_top/xbr_top_func_fast.sdc
HANDOFF_LINK_SDC_typ = $(HANDOFF)/read_back/typ/link_clk_typ.sdc
HANDOFF_CHIP_TIMING = HANDOFF_CHIP_SDC=flow/handoff/chip.sdc HANDOFF_TOP_SDC=flow/sdc/xbr_top_func.sdc

# Slacks at the tile pins with the tiles through the hand-off's tile model at corner $(1), into $(2).
handoff_tile_in_place = HANDOFF_CORNER=$(1) HANDOFF_OUT=$(2) $(HANDOFF_CHIP_TIMING) HANDOFF_LINK_SDC=$(HANDOFF_LINK_SDC_$(1)) \
	HANDOFF_LIBERTY="$(call HANDOFF_CELLS,$(1))" HANDOFF_MODEL_LATE=$(HANDOFF)/xbr_tile/xbr_tile_$(1)_late.lib \
	HANDOFF_MODEL_EARLY=$(HANDOFF)/xbr_tile/xbr_tile_$(1)_early.lib \
	HANDOFF_TOP_NETLIST=$(HANDOFF)/xbr_top/xbr_top.v HANDOFF_TOP_SPEF=$(HANDOFF)/xbr_top/xbr_top_$(1).spef \
	$(HANDOFF_STA) flow/handoff/tile_in_place.tcl

# CALIBRATION
# A first pass times both models, each read as its late and early views, against the flat
# reference, and each pin that still reads better than flat by more than the tolerance gets that
# difference and the tolerance as margin (flow/handoff/calibrate_model.py): for setup in the late
# view and for hold in the early one. The second pass, the read-back proper, must then find no
# such pin.
handoff_calibrate = HANDOFF_OUT=$(HANDOFF)/read_back/$(1)/first $(HANDOFF_CHIP_TIMING) HANDOFF_CHIP=flow/handoff/chip.v \
		HANDOFF_LINK_SDC=$(HANDOFF_LINK_SDC_$(1)) HANDOFF_LIBERTY="$(call HANDOFF_CELLS,$(1))" \
		HANDOFF_MODEL_LATE=$(HANDOFF)/xbr_top/xbr_top_$(1)_late.lib HANDOFF_MODEL_EARLY=$(HANDOFF)/xbr_top/xbr_top_$(1)_early.lib \
		$(HANDOFF_STA) flow/handoff/model_ports.tcl > $(HANDOFF)/logs/model_ports_$(1).log 2>&1 \
		|| { tail -n 30 $(HANDOFF)/logs/model_ports_$(1).log; exit 1; }; \
	python3 flow/handoff/model_vs_flat.py --level top --corner $(1) --model $(HANDOFF)/read_back/$(1)/first/model_ports.tsv \
		--flat $(HANDOFF)/read_back/$(1)/flat_ports.tsv --out $(HANDOFF)/read_back/$(1)/first/model_vs_flat.txt \
		--untimed $(HANDOFF_UNTIMED) > /dev/null || { test -s $(HANDOFF)/read_back/$(1)/first/model_vs_flat.txt && \
		! grep "^FAIL" $(HANDOFF)/read_back/$(1)/first/model_vs_flat.txt | grep -qv " better through the model than flat "; } || exit 1; \
	python3 flow/handoff/calibrate_model.py --level top --corner $(1) \
		--late $(HANDOFF)/xbr_top/xbr_top_$(1)_late.lib --early $(HANDOFF)/xbr_top/xbr_top_$(1)_early.lib \
		--model-slacks $(HANDOFF)/read_back/$(1)/first/model_ports.tsv --flat-slacks $(HANDOFF)/read_back/$(1)/flat_ports.tsv \
		--out $(HANDOFF)/read_back/$(1)/top_calibration.tsv --untimed $(HANDOFF_UNTIMED) || exit 1; \
	echo "xbr_top/xbr_top_$(1)_late.lib and _early.lib calibrated by flow/handoff/calibrate_model.py, margins in read_back/$(1)/top_calibration.tsv" \
		>> $(HANDOFF)/SOURCES; \
	$(call handoff_tile_in_place,$(1),$(HANDOFF)/read_back/$(1)/first) > $(HANDOFF)/logs/tile_in_place_$(1)_first.log 2>&1 \
		|| { tail -n 30 $(HANDOFF)/logs/tile_in_place_$(1)_first.log; exit 1; }; \
	python3 flow/handoff/model_vs_flat.py --level tile --corner $(1) --model $(HANDOFF)/read_back/$(1)/first/model_tile_pins.tsv \
		--flat $(HANDOFF)/read_back/$(1)/flat_tile_pins.tsv --out $(HANDOFF)/read_back/$(1)/first/tile_vs_flat.txt \
		> /dev/null || { test -s $(HANDOFF)/read_back/$(1)/first/tile_vs_flat.txt && \
		! grep "^FAIL" $(HANDOFF)/read_back/$(1)/first/tile_vs_flat.txt | grep -qv " better through the model than flat "; } || exit 1; \
	python3 flow/handoff/calibrate_model.py --level tile --corner $(1) \
		--late $(HANDOFF)/xbr_tile/xbr_tile_$(1)_late.lib --early $(HANDOFF)/xbr_tile/xbr_tile_$(1)_early.lib \
		--model-slacks $(HANDOFF)/read_back/$(1)/first/model_tile_pins.tsv \
		--flat-slacks $(HANDOFF)/read_back/$(1)/flat_tile_pins.tsv --out $(HANDOFF)/read_back/$(1)/tile_calibration.tsv || exit 1; \
	echo "xbr_tile/xbr_tile_$(1)_late.lib and _early.lib calibrated by flow/handoff/calibrate_model.py, margins in read_back/$(1)/tile_calibration.tsv" \
		>> $(HANDOFF)/SOURCES

# The three corners are read back side by side, and every corner ends before a failure stops the
# target.
HANDOFF_READ_BACK_CORNERS := slow typ fast

handoff-read-back:
	status=0; $(MAKE) --no-print-directory --output-sync=target -k -j 3 \
		$(addprefix handoff-read-back-,$(HANDOFF_READ_BACK_CORNERS)) || status=1; \
	for corner in $(HANDOFF_READ_BACK_CORNERS); do \
		test -s $(HANDOFF)/read_back/$$corner/summary.txt && cat $(HANDOFF)/read_back/$$corner/summary.txt \
			|| { echo "FAIL read-back at $$corner: no summary"; status=1; }; \
	done; \
	test $$status -eq 0 || { echo "FAIL read-back"; exit 1; }
	timeout $(HANDOFF_TIMEOUT) klayout -zz -r flow/handoff/check_gds.py \
		-rd tile_gds=$(HANDOFF)/xbr_tile/xbr_tile.gds -rd tile_lef=$(HANDOFF)/xbr_tile/xbr_tile.lef \
		-rd top_gds=$(HANDOFF)/xbr_top/xbr_top.gds -rd top_lef=$(HANDOFF)/xbr_top/xbr_top.lef \
		-rd out=$(HANDOFF)/read_back/gds.txt
	for sdc in $(HANDOFF)/xbr_tile/*.sdc $(HANDOFF)/xbr_top/*.sdc $(HANDOFF)/budgets/*.sdc; do \
		name=$$(basename $$(dirname $$sdc))/$$(basename $$sdc); \
		grep -q "^PASS $$name read back, plain commands" $(HANDOFF)/read_back/sdc.txt \
			|| { echo "FAIL $$name was not read back"; exit 1; }; \
	done
	echo "PASS every SDC of the hand-off read back in plain commands" | tee -a $(HANDOFF)/read_back/sdc.txt

handoff-read-back-%:
	mkdir -p $(HANDOFF)/read_back/$*/first
	HANDOFF_CORNER=$* OWN_CORNER=$* OWN_OUT=$(HANDOFF)/read_back/$* $(HANDOFF_CHIP_TIMING) \
		$(if $(filter typ,$*),,HANDOFF_LINK_SDC=$(HANDOFF_LINK_SDC_$*)) \
		HANDOFF_SLOW_INSERTION=$(HANDOFF)/flat_timing/slow_func/mean_insertion_ns \
		OWN_LIBERTY="$(call HANDOFF_CELLS,$*) $(HANDOFF_SRAM)_$(HANDOFF_SRAM_PVT_$*).lib" \
		OWN_TILE_NETLIST=$(HANDOFF)/xbr_tile/xbr_tile.v OWN_TOP_NETLIST=$(HANDOFF)/xbr_top/xbr_top.v \
		OWN_TILE_SPEF=$(HANDOFF)/xbr_tile/xbr_tile_$*.spef OWN_TOP_SPEF=$(HANDOFF)/xbr_top/xbr_top_$*.spef \
		$(HANDOFF_STA) flow/handoff/flat_ports.tcl > $(HANDOFF)/logs/flat_ports_$*.log 2>&1 \
		|| { tail -n 30 $(HANDOFF)/logs/flat_ports_$*.log; exit 1; }
	$(call handoff_calibrate,$*)
	status=0; HANDOFF_CORNER=$* HANDOFF_OUT=$(HANDOFF)/read_back/$* \
		HANDOFF_LEFS="$(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef $(HANDOFF)/xbr_top/xbr_top.lef" \
		HANDOFF_LIBERTY="$(call HANDOFF_CELLS,$*)" HANDOFF_MODEL_LATE=$(HANDOFF)/xbr_top/xbr_top_$*_late.lib \
		HANDOFF_MODEL_EARLY=$(HANDOFF)/xbr_top/xbr_top_$*_early.lib HANDOFF_CHIP=flow/handoff/chip.v \
		HANDOFF_CHIP_SDC=flow/handoff/chip.sdc HANDOFF_UNTIMED="$(HANDOFF_UNTIMED)" \
		HANDOFF_LINK_SDC=$(HANDOFF_LINK_SDC_$*) HANDOFF_FLAT_PORTS=$(HANDOFF)/read_back/$*/flat_ports.tsv \
		$(HANDOFF_OPENROAD) flow/handoff/read_back.tcl > $(HANDOFF)/logs/read_back_$*.log 2>&1 \
		|| { tail -n 30 $(HANDOFF)/logs/read_back_$*.log; status=1; }; \
	$(call handoff_tile_in_place,$*,$(HANDOFF)/read_back/$*) > $(HANDOFF)/logs/tile_in_place_$*.log 2>&1 \
		|| { tail -n 30 $(HANDOFF)/logs/tile_in_place_$*.log; exit 1; }; \
	python3 flow/handoff/model_vs_flat.py --level tile --corner $* \
		--model $(HANDOFF)/read_back/$*/model_tile_pins.tsv --flat $(HANDOFF)/read_back/$*/flat_tile_pins.tsv \
		--out $(HANDOFF)/read_back/$*/tile_vs_flat.txt || status=1; \
	exit $$status

# BAD INPUTS
handoff-cases:
	mkdir -p $(HANDOFF)
	python3 -m pytest -q -p no:cacheprovider flow/handoff/test_bad_inputs.py --basetemp=$(HANDOFF)/cases
