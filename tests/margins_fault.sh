#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# margins_fault.sh    Bad inputs that the margin scripts must fail
# ------------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=$PWD/build/margins_fault
rm -rf "$OUT"
mkdir -p "$OUT"
failures=0
cases=0

# Inputs under test
ODB=${MARGIN_ODB:-build/sdm_top/results/asap7/sdm_top/base/6_final.odb}
SPEF_SS=${MARGIN_SPEF_SS:-build/signoff/sdm_top/parasitics/SS.spef}
SPEF_FF=${MARGIN_SPEF_FF:-build/signoff/sdm_top/parasitics/FF.spef}
for input in "$ODB" "$SPEF_SS" "$SPEF_FF"; do
    if [[ ! -f $input ]]; then
        echo "FAIL margins_fault cannot run: $input is missing"
        exit 1
    fi
done

# One case that must fail
expect() {
    local name=$1 target=$2 pattern=$3
    shift 3
    cases=$((cases + 1))
    make --no-print-directory "$target" \
        MARGIN_ODB="$ODB" MARGIN_SPEF_SS="$SPEF_SS" MARGIN_SPEF_FF="$SPEF_FF" \
        MARGIN_OUT="$OUT/$name" ROUTE_OUT="$OUT/$name" "$@" >"$OUT/$name.log" 2>&1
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

# No database
expect no_odb top-margins "^MARGIN ERROR cannot read .*none\.odb" MARGIN_ODB="$OUT/none.odb"

# SS parasitics missing twenty nets
awk '/^\*D_NET/ { count++; skip = (count > 200 && count <= 220) } !skip { print } /^\*END/ { skip = 0 }' \
    "$SPEF_SS" >"$OUT/short.spef"
expect short_spef top-margins "^MARGIN ERROR [1-9][0-9]* drivers with loads not annotated" MARGIN_SPEF_SS="$OUT/short.spef"

# Shift mode without constraints
echo "# no clock, no delay" >"$OUT/empty.sdc"
expect empty_sdc top-margins "^MARGIN ERROR hold: no constrained path" \
    MARGIN_SESSIONS=fast:shift MARGIN_SHIFT_SDC="$OUT/empty.sdc"

# Short reference for route comparison
expect route_short_spef top-route-variation "^ROUTE ERROR driver .* has loads and no parasitics" \
    A_ODB="$ODB" A_SPEF="$OUT/short.spef" B_ODB="$ODB" B_SPEF="$SPEF_SS"

# ==============================================================================
# Result
# ==============================================================================

if [[ $failures -ne 0 ]]; then
    echo "FAIL margins_fault $failures of $cases cases wrong"
    exit 1
fi
echo "PASS margins_fault $cases cases"
