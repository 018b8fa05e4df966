#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# flat_fault.sh    Bad inputs that the flat checks must fail
# ------------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
OUT=build/flat/faults
rm -rf "$OUT"
mkdir -p "$OUT"
failures=0
cases=0

# Inputs under test
TILE_RESULTS=build/sdm_tile/results/asap7/sdm_tile/base
TOP_RESULTS=build/sdm_top/results/asap7/sdm_top/base
TILE_NETLIST=${FLAT_TILE_NETLIST:-$TILE_RESULTS/6_final.v}
TILE_SPEF=${FLAT_TILE_SPEF:-$TILE_RESULTS/6_final.spef}
TOP_NETLIST=${FLAT_TOP_NETLIST:-$TOP_RESULTS/6_final.v}
TOP_SPEF=${FLAT_TOP_SPEF:-$TOP_RESULTS/6_final.spef}

# Optional top SPEF
top_allowed=0
if [[ ! -f $TOP_SPEF ]]; then
    top_allowed=1
    echo "note   $TOP_SPEF does not exist: runs that load the design leave the top's wires unannotated"
fi
for input in "$TILE_NETLIST" "$TILE_SPEF" "$TOP_NETLIST"; do
    if [[ ! -f $input ]]; then
        echo "FAIL flat_fault cannot run: $input is missing"
        exit 1
    fi
done

# Slow-corner Liberty and SRAMs
CONFIG="$PWD/flow/sdm_top/config.mk"
SLOW_LIBS="$(cd /tmp && TMPDIR=/tmp make -s --no-print-directory -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$CONFIG" print-WC_NLDM_LIB_FILES | sed -n 's/^WC_NLDM_LIB_FILES: //p')"
if [[ -z $SLOW_LIBS ]]; then
    echo "FAIL flat_fault cannot run: no slow-corner Liberty from the top's config"
    exit 1
fi
SLOW_LIBS="$SLOW_LIBS $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x256.lib"

# One case that must fail
expect() {
    local name=$1 script=$2 pattern=$3
    shift 3
    cases=$((cases + 1))
    env FLAT_CORNER=slow \
        FLAT_TOP_NETLIST="$TOP_NETLIST" \
        FLAT_TOP_SPEF="$TOP_SPEF" \
        FLAT_TILE_NETLIST="$TILE_NETLIST" \
        FLAT_TILE_SPEF="$TILE_SPEF" \
        FLAT_SDC=constraints/sdm_top.sdc \
        FLAT_LIBS="$SLOW_LIBS" \
        FLAT_ALLOW_NO_TOP_SPEF=$top_allowed \
        "$@" \
        sta -no_splash -threads 2 -exit "scripts/$script.tcl" >"$OUT/$name.log" 2>&1
    local actual=$?
    if [[ $actual -ne 0 ]] && grep -qE "$pattern" "$OUT/$name.log"; then
        echo "ok     $name: exit $actual, $(grep -m1 -E "$pattern" "$OUT/$name.log" | cut -c1-150)"
    else
        echo "error  $name: exit $actual, expected non-zero and /$pattern/"
        tail -n 20 "$OUT/$name.log" | sed 's/^/       /'
        failures=$((failures + 1))
    fi
}

# ==============================================================================
# Missing inputs
# ==============================================================================

# Top SPEF missing, not allowed
expect no_top_spef flat_timing "^FAIL  FLAT_TOP_SPEF: cannot read" \
    FLAT_TOP_SPEF="$OUT/none.spef" FLAT_ALLOW_NO_TOP_SPEF=0
expect no_tile_spef flat_clock "^FAIL  FLAT_TILE_SPEF: cannot read" \
    FLAT_TILE_SPEF="$OUT/none.spef"
expect no_sdc flat_timing "^FAIL  FLAT_SDC is not set" FLAT_SDC=
: >"$OUT/sdm_tile_slow.lib"
expect abstract_view flat_clock "^FAIL  FLAT_LIBS names the tile's abstract view" \
    FLAT_LIBS="$SLOW_LIBS $OUT/sdm_tile_slow.lib"

# ==============================================================================
# Loaded design
# ==============================================================================

# Clock period of 600 ps
sed 's/-period 889/-period 600/' constraints/sdm_top.sdc >"$OUT/period_600.sdc"
grep -q -- "-period 600" "$OUT/period_600.sdc" || { echo "FAIL flat_fault cannot write the 600 ps SDC"; exit 1; }
expect period_600 flat_timing "^FAIL  setup u_tile0 +-[0-9.]+ ps .* around .*u_running_min" \
    FLAT_SDC="$OUT/period_600.sdc"

# Loop registers renamed
sed 's/u_running_min\.minimum/u_running_min.lowest/g' "$TILE_NETLIST" >"$OUT/renamed.v"
sed 's/u_running_min\.minimum/u_running_min.lowest/g' "$TILE_SPEF" >"$OUT/renamed.spef"
expect loop_missing flat_timing "^FAIL  setup u_tile0: no register data pin matches" \
    FLAT_TILE_NETLIST="$OUT/renamed.v" FLAT_TILE_SPEF="$OUT/renamed.spef"

# Tile SPEF missing twenty nets
awk '/^\*D_NET/ { count++; skip = (count > 200 && count <= 220) } !skip { print } /^\*END/ { skip = 0 }' \
    "$TILE_SPEF" >"$OUT/short.spef"
expect short_spef flat_clock "^FAIL  u_tile0 +[1-9][0-9]* loaded nets not annotated" \
    FLAT_TILE_SPEF="$OUT/short.spef"

# ==============================================================================
# Result
# ==============================================================================

if [[ $failures -ne 0 ]]; then
    echo "FAIL flat_fault $failures of $cases cases wrong"
    exit 1
fi
echo "PASS flat_fault $cases cases"
