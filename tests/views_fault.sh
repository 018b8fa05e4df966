#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# views_fault.sh    Bad inputs that the view check must fail
# ------------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=$PWD/build/views_fault
rm -rf "$OUT"
mkdir -p "$OUT"
failures=0
cases=0

# Inputs under test
VIEWS_TOP=${VIEWS_TOP:-build/views/sdm_top}
VIEWS_TILE=${VIEWS_TILE:-build/views/sdm_tile}
TILE_VIEWS=${TILE_VIEWS:-build/sdm_tile/views}
for input in "$VIEWS_TOP/sdm_top_slow.lib" "$VIEWS_TOP/sdm_top_fast.lib" "$VIEWS_TOP/sdm_top_slow_early.lib" "$VIEWS_TOP/sdm_top.v" \
             "$VIEWS_TOP/sdm_top_slow.spef" "$VIEWS_TOP/sdm_top_fast.spef" \
             "$VIEWS_TILE/sdm_tile_slow.lib" "$VIEWS_TILE/sdm_tile_slow_early.lib" \
             "$VIEWS_TILE/sdm_tile.v" "$VIEWS_TILE/sdm_tile_slow.spef" "$VIEWS_TILE/sdm_tile_fast.spef" \
             "$TILE_VIEWS/sdm_tile_slow.lib"; do
    if [[ ! -f $input ]]; then
        echo "FAIL views_fault cannot run: $input is missing"
        exit 1
    fi
done

# One case that must fail
expect() {
    local name=$1 pattern=$2
    shift 2
    cases=$((cases + 1))
    make --no-print-directory "${TARGET:-check-views}" VIEWS_TOP="$VIEWS_TOP" VIEWS_OUT="$OUT/$name" \
        VIEWS_TILE="$VIEWS_TILE" VIEWS_TILE_OUT="$OUT/$name" "$@" >"$OUT/$name.log" 2>&1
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
# Bad inputs
# ==============================================================================

# No view
expect no_view "^VIEWS ERROR cannot read .*none\.lib" VIEWS_CORNERS=slow VIEWS_LIB_slow="$OUT/none.lib"

# Slow view at fast corner
expect slow_at_fast "^VIEWS FAIL fast (llr|s_axi|scan|tile_scan|status) output setup: .*difference" \
    VIEWS_CORNERS=fast VIEWS_LIB_fast="$VIEWS_TOP/sdm_top_slow.lib"

# Late view read for hold
expect late_for_hold "^VIEWS FAIL slow (llr|s_axi|scan|tile_scan|status) output hold: .*difference" \
    VIEWS_CORNERS=slow VIEWS_EARLY_slow="$VIEWS_TOP/sdm_top_slow.lib"

# Tile abstract as hand-off view
TARGET=check-tile-views expect tile_abstract "^VIEWS FAIL slow (feed|static|scan|result) input (setup|hold): .*difference" \
    VIEWS_CORNERS=slow VIEWS_TILE_LIB_slow="$TILE_VIEWS/sdm_tile_slow.lib" VIEWS_TILE_EARLY_slow="$TILE_VIEWS/sdm_tile_slow.lib"

# Views with their tables cut back. The copies keep the views' file names,
# because the check finds the view's cell in the library named after its file.
mkdir -p "$OUT/scalar" "$OUT/no-clock"
for view in "$VIEWS_TOP/sdm_top_slow" "$VIEWS_TOP/sdm_top_slow_early" "$VIEWS_TILE/sdm_tile_slow" "$VIEWS_TILE/sdm_tile_slow_early"; do
    for cut in scalar no-clock; do
        python3 tests/views_cut.py "$view.lib" "$OUT/$cut/$(basename "$view").lib" $cut >/dev/null \
            || { echo "FAIL views_fault cannot run: $view.lib cannot be cut ($cut)"; exit 1; }
    done
done

# Check tables cut to their first point
expect scalar_checks "^VIEWS FAIL slow (sym|s_axi|scan|tile_scan|reset) input setup: .*difference .*  slow-edge$" \
    VIEWS_CORNERS=slow VIEWS_LIB_slow="$OUT/scalar/sdm_top_slow.lib" VIEWS_EARLY_slow="$OUT/scalar/sdm_top_slow_early.lib"

# Tables without the clock transition axis. The tile's first clock buffer
# feels the edge at clk most, by about 42 ps from 5 to 320 ps at SS against 13 ps
# at the block.
TARGET=check-tile-views expect no_clock_axis "^VIEWS FAIL slow (feed|static|scan|result) (in|out)put (setup|hold): .*difference .*  slow-clock$" \
    VIEWS_CORNERS=slow VIEWS_TILE_LIB_slow="$OUT/no-clock/sdm_tile_slow.lib" VIEWS_TILE_EARLY_slow="$OUT/no-clock/sdm_tile_slow_early.lib"

# LLR ports without output delays
sed '/^set_output_delay .*\$llr_ports/d' constraints/sdm_top.sdc >"$OUT/no_llr.sdc"
expect no_llr "^VIEWS FAIL slow llr: no check timed" VIEWS_CORNERS=slow VIEWS_SDC="$OUT/no_llr.sdc"

# Block views written through the tile's abstract, slow corner only
abstract=$(realpath "$TILE_VIEWS")
config=$PWD/flow/sdm_top/config.mk
abstract_libs=$(cd /tmp && TMPDIR=/tmp make -s --no-print-directory -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" \
                DESIGN_CONFIG="$config" TILE_VIEWS="$abstract" print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
if [[ " $abstract_libs " != *" $abstract/sdm_tile_slow.lib "* ]]; then
    echo "FAIL views_fault cannot run: the flow's slow libraries do not name $abstract/sdm_tile_slow.lib"
    exit 1
fi
VIEW_BLOCK=sdm_top VIEW_CORNER=slow VIEW_OUT="$OUT/abstract" VIEW_NETLIST="$VIEWS_TOP/sdm_top.v" \
VIEW_SPEF="$VIEWS_TOP/sdm_top_slow.spef" VIEW_SDC=constraints/sdm_top.sdc VIEW_LIBS="$abstract_libs" \
    sta -no_splash -threads 4 -exit flow/timing_view.tcl >"$OUT/abstract_views.log" 2>&1 \
    || { echo "FAIL views_fault cannot run: no views through the abstract, see $OUT/abstract_views.log"; exit 1; }
expect tile_abstract_in_block "^VIEWS FAIL slow tile_scan (in|out)put (setup|hold): .*difference" \
    VIEWS_CORNERS=slow VIEWS_LIB_slow="$OUT/abstract/sdm_top_slow.lib" VIEWS_EARLY_slow="$OUT/abstract/sdm_top_slow_early.lib"

# ==============================================================================
# Result
# ==============================================================================

if [[ $failures -ne 0 ]]; then
    echo "FAIL views_fault $failures of $cases cases wrong"
    exit 1
fi
echo "PASS views_fault $cases cases"
