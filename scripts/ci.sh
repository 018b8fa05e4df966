#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# ci.sh    Continuous integration steps, each a hard failure
# ------------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
export NUM_CORES="${NUM_CORES:-4}"
mkdir -p build/ci

step() {
    echo "=== $1"
    SECONDS=0
}

# Reference model
step "model tests"
make --no-print-directory model
echo "model tests took ${SECONDS} s"

# Lock, design, bench and mutants
step "sign-off: sdm_top lock, design, bench, coverage, mutants"
signoff run signoff/sdm_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top_function
echo "took ${SECONDS} s"

step "sign-off: sdm_tile lock, design, bench, coverage"
signoff run signoff/sdm_tile.toml --only lock,design,bench,coverage --out build/ci/tile_function
echo "took ${SECONDS} s"

# Tile placement and checks
step "tile flow through global placement"
make --no-print-directory tile-gpl
make --no-print-directory check-flow-gpl check-floorplan-tile check-faults
echo "took ${SECONDS} s"

step "sign-off early: sdm_tile"
signoff run signoff/sdm_tile.toml --early build/sdm_tile/results/asap7/sdm_tile/base/3_3_place_gp.odb \
    --out build/ci/tile_early
echo "took ${SECONDS} s"

# Top with a port-only tile
step "top synthesis"
make --no-print-directory build/stub/sdm_tile_stub.v
make --no-print-directory top-netlist TILE_STUB="$PWD/build/stub/sdm_tile_stub.v" \
    TILE_LEF= TILE_SLOW_LIB= TILE_FAST_LIB=
echo "took ${SECONDS} s"

step "sign-off early: sdm_top"
signoff run signoff/sdm_top.toml -D tile_views=build/stub --early build/sdm_top/results/asap7/sdm_top/base/1_2_yosys.v \
    --out build/ci/top_early
echo "took ${SECONDS} s"

echo "CI PASS"
