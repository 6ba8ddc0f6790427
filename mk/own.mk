OWN_OUT ?= $(BUILD)/own

# FINAL VIEWS OF EACH LEVEL
# Netlists, parasitics and databases are the ones that sign-off wrote and judged, one SPEF per corner.
OWN_TILE_SIGNOFF ?= $(BUILD)/signoff/xbr_tile
OWN_TOP_SIGNOFF ?= $(BUILD)/signoff/xbr_top
OWN_TILE_NETLIST ?= $(OWN_TILE_SIGNOFF)/layout/final.v
OWN_TOP_NETLIST ?= $(OWN_TOP_SIGNOFF)/layout/final.v
OWN_TILE_SPEF_slow ?= $(OWN_TILE_SIGNOFF)/parasitics/slow_1p08V_125C.spef
OWN_TILE_SPEF_fast ?= $(OWN_TILE_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
OWN_TOP_SPEF_slow ?= $(OWN_TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef
OWN_TOP_SPEF_fast ?= $(OWN_TOP_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
OWN_TILE_REPORT ?= $(OWN_TILE_SIGNOFF)/report.json
OWN_TOP_REPORT ?= $(OWN_TOP_SIGNOFF)/report.json
OWN_TILE_DB ?= $(OWN_TILE_SIGNOFF)/layout/final.odb
OWN_TOP_DB ?= $(OWN_TOP_SIGNOFF)/layout/final.odb
OWN_TILE_PLACED_DB ?= $(BUILD)/tile/results/ihp-sg13g2/xbr_tile/base/3_place.odb
OWN_TOP_SDC_func ?= flow/sdc/xbr_top_func.sdc
OWN_TOP_SDC_shift ?= flow/sdc/xbr_top_shift.sdc

OWN_LIMITS ?= signoff/xbr_top.limits.toml signoff/xbr_tile.limits.toml
OWN_DESIGN ?= designs/xbr_top.json
OWN_TOP_NAME ?= xbr_top

# LIBRARIES
OWN_CELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
OWN_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
OWN_LIBERTY_slow := $(OWN_CELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(OWN_SRAM_LIB)_slow_1p08V_125C.lib
OWN_LIBERTY_fast := $(OWN_CELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(OWN_SRAM_LIB)_fast_1p32V_m55C.lib

# TOOLS
OWN_TIMEOUT ?= 7200
OWN_STA = timeout $(OWN_TIMEOUT) sta -no_init -no_splash -threads 2 -exit
OWN_OPENROAD = timeout $(OWN_TIMEOUT) openroad -no_init -no_splash -threads 2 -exit

# One flat session: $(1) corner, $(2) mode, $(3) script, $(4) output folder. Sessions run side by
# side, so each writes its own log and the target prints their summaries at the end.
own_flat = mkdir -p $(4) && \
	OWN_CORNER=$(1) OWN_MODE=$(2) OWN_SDC=$(OWN_TOP_SDC_$(2)) OWN_LIBERTY="$(OWN_LIBERTY_$(1))" OWN_LIMITS="$(OWN_LIMITS)" \
	OWN_TILE_NETLIST=$(OWN_TILE_NETLIST) OWN_TOP_NETLIST=$(OWN_TOP_NETLIST) \
	OWN_TILE_SPEF=$(OWN_TILE_SPEF_$(1)) OWN_TOP_SPEF=$(OWN_TOP_SPEF_$(1)) \
	OWN_SLOW_INSERTION=$(OWN_OUT)/flat_timing/slow_func/mean_insertion_ns OWN_OUT=$(4) \
	$(OWN_STA) signoff/own/$(3).tcl > $(4)/session.log 2>&1

# Collects the summaries of $(2), sessions under $(1), into $(1)/summary.txt. A session that wrote
# none ended early, and the end of its log stands in its place.
own_summary = for session in $(2); do \
	  if [ -s $(1)/$$session/summary.txt ]; then cat $(1)/$$session/summary.txt; \
	  else echo "FAIL $$session: no summary, end of $(1)/$$session/session.log:"; tail -n 5 $(1)/$$session/session.log; fi; \
	  echo; \
	done | tee $(1)/summary.txt

OWN_CHECKS := own-flat-timing own-clock-insertion own-tap-spread own-hold-buffers own-floorplan-targets \
	own-ir-split own-four-state own-scan-shift own-antenna-strict own-density

.PHONY: own-checks $(OWN_CHECKS) own-scan-shift-tile own-cases
OWN_TOP_GDS ?= $(BUILD)/top/final.gds

# ALL CHECKS
# Every check runs even when an earlier one fails, and the target fails if any did. The scan shift
# simulation (one core) and the antenna deck (two threads) take longest, so they run beside the
# others and print at the end.
own-checks:
	@mkdir -p $(OWN_OUT); status=0; \
	$(MAKE) --no-print-directory own-scan-shift > $(OWN_OUT)/scan_shift.log 2>&1 & scan=$$!; \
	$(MAKE) --no-print-directory own-antenna-strict > $(OWN_OUT)/antenna_strict.log 2>&1 & antenna=$$!; \
	for check in $(filter-out own-scan-shift own-antenna-strict,$(OWN_CHECKS)); do $(MAKE) --no-print-directory $$check || status=1; done; \
	wait $$scan || status=1; \
	cat $(OWN_OUT)/scan_shift.log; \
	wait $$antenna || status=1; \
	cat $(OWN_OUT)/antenna_strict.log; \
	exit $$status

# TIMING ACROSS BOTH LEVELS
# The fast functional session scales the link clock by the slow functional session's mean
# insertion, so it starts once that session has ended. At most three sessions run at once.
own-flat-timing:
	rm -rf $(OWN_OUT)/flat_timing
	status=0; \
	($(call own_flat,slow,func,flat_timing,$(OWN_OUT)/flat_timing/slow_func)) & slow_func=$$!; \
	($(call own_flat,slow,shift,flat_timing,$(OWN_OUT)/flat_timing/slow_shift)) & slow_shift=$$!; \
	($(call own_flat,fast,shift,flat_timing,$(OWN_OUT)/flat_timing/fast_shift)) & fast_shift=$$!; \
	wait $$slow_func || status=1; \
	($(call own_flat,fast,func,flat_timing,$(OWN_OUT)/flat_timing/fast_func)) || status=1; \
	wait $$slow_shift || status=1; \
	wait $$fast_shift || status=1; \
	$(call own_summary,$(OWN_OUT)/flat_timing,slow_func fast_func slow_shift fast_shift); \
	exit $$status

own-clock-insertion:
	rm -rf $(OWN_OUT)/clock_insertion
	status=0; \
	($(call own_flat,slow,func,clock_insertion,$(OWN_OUT)/clock_insertion/slow)) & slow=$$!; \
	($(call own_flat,fast,func,clock_insertion,$(OWN_OUT)/clock_insertion/fast)) & fast=$$!; \
	wait $$slow || status=1; \
	wait $$fast || status=1; \
	$(call own_summary,$(OWN_OUT)/clock_insertion,slow fast); \
	exit $$status

own-tap-spread:
	rm -rf $(OWN_OUT)/tap_spread
	status=0; \
	($(call own_flat,slow,func,tap_spread,$(OWN_OUT)/tap_spread/slow)) & slow=$$!; \
	($(call own_flat,fast,func,tap_spread,$(OWN_OUT)/tap_spread/fast)) & fast=$$!; \
	wait $$slow || status=1; \
	wait $$fast || status=1; \
	$(call own_summary,$(OWN_OUT)/tap_spread,slow fast); \
	exit $$status

# LAYOUT
own-hold-buffers:
	OWN_TILE_DB=$(OWN_TILE_DB) OWN_TOP_DB=$(OWN_TOP_DB) $(OWN_OPENROAD) signoff/own/hold_buffers.tcl

own-floorplan-targets:
	OWN_TOP_DB=$(OWN_TOP_DB) $(OWN_OPENROAD) signoff/own/floorplan_targets.tcl

own-ir-split:
	python3 signoff/own/ir_split.py --tile $(OWN_TILE_REPORT) --top $(OWN_TOP_REPORT) --top-name $(OWN_TOP_NAME)

# The merged GDS holds the tiles' layouts, so this also covers the nets inside each tile.
own-antenna-strict:
	timeout $(OWN_TIMEOUT) python3 signoff/own/antenna_strict.py --gds $(OWN_TOP_GDS) --top xbr_top \
		--out $(OWN_OUT)/antenna_strict

# The kit's density deck runs on one core beside our own window figures on another.
own-density:
	timeout $(OWN_TIMEOUT) python3 signoff/own/density.py --gds $(OWN_TOP_GDS) --top xbr_top --out $(OWN_OUT)/density

# SIMULATION
own-four-state:
	python3 signoff/own/four_state.py --design $(OWN_DESIGN) --out $(OWN_OUT)/four_state

own-scan-shift:
	python3 signoff/own/scan_shift.py --netlist $(OWN_TILE_NETLIST) --netlist $(OWN_TOP_NETLIST) --top xbr_top \
		--chains 0 1 2 3 4 5 6 7 8 9 10 --timeout $(OWN_TIMEOUT) --out $(OWN_OUT)/scan_shift

# The placed tile has its chains stitched, so its two chains can be shifted before the top exists.
own-scan-shift-tile:
	mkdir -p $(OWN_OUT)/scan_shift_tile
	OWN_DB=$(OWN_TILE_PLACED_DB) OWN_NETLIST=$(OWN_OUT)/scan_shift_tile/xbr_tile_placed.v \
		$(OWN_OPENROAD) signoff/own/write_netlist.tcl
	python3 signoff/own/scan_shift.py --netlist $(OWN_OUT)/scan_shift_tile/xbr_tile_placed.v --top xbr_tile \
		--chains 0 1 --timeout $(OWN_TIMEOUT) --out $(OWN_OUT)/scan_shift_tile

# BAD INPUTS
own-cases:
	mkdir -p $(OWN_OUT)
	python3 -m pytest -q -p no:cacheprovider signoff/own/test_bad_inputs.py --basetemp=$(OWN_OUT)/cases
