#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# workload_fault.sh    Bad netlists that the workload run must fail
# ------------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
TOP_NETLIST=${WORKLOAD_TOP_NETLIST:-$BUILD/sdm_top/results/asap7/sdm_top/base/6_final.v}
TILE_NETLIST=${WORKLOAD_TILE_NETLIST:-$BUILD/sdm_tile/results/asap7/sdm_tile/base/6_final.v}
OUT=$BUILD/workload_fault
rm -rf "$OUT"
mkdir -p "$OUT"
failures=0
cases=0

for file in "$TOP_NETLIST" "$TILE_NETLIST"; do
    [[ -f $file ]] || { echo "FAIL workload_fault cannot run: missing $file"; exit 2; }
done

# Workload run on one pair
run() {
    local name=$1
    WORKLOAD_OUT="$OUT/$name" scripts/workload.sh netlist "$2" "$3" >"$OUT/$name.log" 2>&1
    status=$?
}

# Verdict of the last run
expect() {
    local name=$1 wanted=$2 pattern=$3
    cases=$((cases + 1))
    if [[ $status -eq $wanted ]] && grep -qE "$pattern" "$OUT/$name.log"; then
        echo "ok     $name: exit $status, $(grep -m 1 -E "$pattern" "$OUT/$name.log")"
    else
        echo "error  $name: exit $status, expected $wanted and /$pattern/"
        sed 's/^/       /' "$OUT/$name.log"
        failures=$((failures + 1))
    fi
}

# ==============================================================================
# One LLR output bit tied low
# ==============================================================================

# llr_data[3] tied low
awk '
    /^module sdm_top[ (]/ { in_top = 1 }
    in_top && !cut && /\(llr_data\[3\]\)/ {
        sub(/\(llr_data\[3\]\)/, "()")
        cut = 1
    }
    in_top && cut && /^endmodule/ {
        print " assign llr_data[3] = 1'"'"'b0;"
        in_top = 0
    }
    { print }
' "$TOP_NETLIST" >"$OUT/sdm_top_llr_tied.v"
if ! grep -q "assign llr_data\[3\] = 1'b0;" "$OUT/sdm_top_llr_tied.v"; then
    echo "FAIL workload_fault cannot plant the tied LLR bit"
    exit 2
fi

run llr_tied "$OUT/sdm_top_llr_tied.v" "$TILE_NETLIST"
expect llr_tied 1 "^FAIL workload netlist: BENCH FAIL .*llr_data mismatch"
grep -qE "^FAIL workload netlist: FIGURE latency_min_cycles is missing" "$OUT/llr_tied.log" \
    || { echo "error  llr_tied: missing figures were not reported"; failures=$((failures + 1)); }

# ==============================================================================
# Netlist that does not build
# ==============================================================================

head -n 2000 "$TOP_NETLIST" >"$OUT/sdm_top_truncated.v"
run truncated "$OUT/sdm_top_truncated.v" "$TILE_NETLIST"
expect truncated 2 "^FAIL workload netlist cannot run: verilator exited"

# ==============================================================================
# Missing netlist
# ==============================================================================

run missing "$OUT/no_such_netlist.v" "$TILE_NETLIST"
expect missing 2 "^FAIL workload netlist cannot run: missing .*no_such_netlist\.v"

if [[ $failures -ne 0 ]]; then
    echo "FAIL workload_fault $failures of $cases cases wrong"
    exit 1
fi
echo "PASS workload_fault $cases cases"
