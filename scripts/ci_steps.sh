#!/usr/bin/env bash
# Landing checks: function at both levels, the tile placed, early constraint checks.
set -u
cd "$(dirname "$0")/.."

JOBS=${JOBS:-8}
BUILD=${BUILD:-build}
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name FAILED in $((SECONDS - start)) s"
    fi
}

# a signoff run passes here on SIGNOFF PARTIAL, OPEN or PASS
signoff_step() {
    local log=$1
    shift
    signoff "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return 1
    tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

mkdir -p "$BUILD/ci"

# MODEL
step model_tests python3 -m pytest -q model

# OWN CHECKS ON RTL AND THEIR BAD INPUTS
step four_state make own-four-state
step own_check_cases make own-cases
step handoff_check_cases make handoff-cases

# FUNCTION
# Coverage and the tile's mutants joined at RTL freeze.
step function_top signoff_step "$BUILD/ci/function_top.log" run signoff/xbr_top.toml --only lock,design,bench,coverage,mutants -j "$JOBS" --out "$BUILD/ci/function_top"
step function_tile signoff_step "$BUILD/ci/function_tile.log" run signoff/xbr_tile.toml --only lock,design,bench,coverage,mutants -j "$JOBS" --out "$BUILD/ci/function_tile"

# ECO 1 ON THE PATCHED COPY
step eco1_source make eco1-src
step eco1_model_tests python3 -m pytest -q -p no:cacheprovider "$BUILD/eco1/src/model"
step function_eco1 signoff_step "$BUILD/ci/function_eco1.log" run signoff/xbr_top_eco1.toml --only lock,design,bench -j "$JOBS" --out "$BUILD/ci/function_eco1"

# ECO 2 ON THE PATCHED COPY
step eco2_source make eco2-src
step eco2_model_tests python3 -m pytest -q -p no:cacheprovider "$BUILD/eco2/src/model"
step function_eco2 signoff_step "$BUILD/ci/function_eco2.log" run signoff/xbr_top_eco2.toml --only lock,design,bench -j "$JOBS" --out "$BUILD/ci/function_eco2"

# TILE THROUGH GLOBAL PLACEMENT
step tile_place make tile-place
step tile_floorplan_check make tile-check
step early_tile signoff_step "$BUILD/ci/early_tile.log" run signoff/xbr_tile.toml --early "$BUILD/tile/placed.odb" -j "$JOBS" --out "$BUILD/ci/early_tile"

# TOP CONSTRAINTS ON ITS NETLIST
step top_synth make top-synth
step early_top signoff_step "$BUILD/ci/early_top.log" run signoff/xbr_top.toml --early "$BUILD/top/synth.v" -j "$JOBS" --out "$BUILD/ci/early_top"

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
