SHELL := /bin/bash
BUILD ?= build
JOBS ?= 8

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all ci test bench model signoff clean

all: bench

-include mk/*.mk

# FUNCTION
bench:
	signoff run signoff/xbr_top.toml --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff/bench_top

model:
	$(MAKE) -C model model

test:
	bash scripts/ci_steps.sh

ci: test

# SIGN-OFF
# Every level from a clean build folder to GDS, the ECO top included, then the sign-off command at
# each level and the project's own checks. Each step runs even when an earlier one failed, and the
# target fails at the end if any did.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the runs. The hand-off views come last.
SIGNOFF_FLAGS ?=

# The tile's sign-off run goes beside the top's flow, which reads only the tile's views. The two ECO
# stages work on the release top once its flow has ended, beside the top's sign-off, and the two
# ECO tops' sign-off runs go side by side, beside the release top's own checks and hand-off, with
# fewer jobs each.
ECO_JOBS ?= 6

signoff:
	status=0; \
	$(MAKE) tile-views || status=1; \
	mkdir -p $(BUILD); \
	signoff run signoff/xbr_tile.toml -j $(JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff_tile.log 2>&1 & tile=$$!; \
	$(MAKE) top-all || status=1; \
	{ $(MAKE) eco1-all && $(MAKE) eco2-all; } > $(BUILD)/eco_flow.log 2>&1 & eco=$$!; \
	wait $$tile || status=1; \
	cat $(BUILD)/signoff_tile.log; \
	signoff run signoff/xbr_top.toml -j $(JOBS) $(SIGNOFF_FLAGS) || status=1; \
	wait $$eco || { status=1; tail -n 20 $(BUILD)/eco_flow.log; }; \
	$(MAKE) eco1-signoff JOBS=$(ECO_JOBS) > $(BUILD)/signoff_eco1.log 2>&1 & eco1_signoff=$$!; \
	$(MAKE) eco2-signoff JOBS=$(ECO_JOBS) > $(BUILD)/signoff_eco2.log 2>&1 & eco2_signoff=$$!; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) handoff || status=1; \
	wait $$eco1_signoff || status=1; \
	cat $(BUILD)/signoff_eco1.log; \
	$(MAKE) eco1-own-checks || status=1; \
	$(MAKE) eco1-handoff || status=1; \
	wait $$eco2_signoff || status=1; \
	cat $(BUILD)/signoff_eco2.log; \
	$(MAKE) eco2-own-checks || status=1; \
	$(MAKE) eco2-handoff || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
