#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# reset_xstate_fault.sh    Bad inputs that the reset simulation must fail
# ------------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=build/reset_xstate_fault
rm -rf "$OUT"
mkdir -p "$OUT"
failures=0
cases=0

# One case and its verdict
expect() {
    local name=$1 status=$2 actual=$3 pattern=$4
    cases=$((cases + 1))
    if [[ $actual -eq $status ]] && grep -qE "$pattern" "$OUT/$name.log"; then
        echo "ok     $name: exit $actual, $(tail -n 1 "$OUT/$name.log")"
    else
        echo "error  $name: exit $actual, expected $status and /$pattern/"
        sed 's/^/       /' "$OUT/$name.log"
        failures=$((failures + 1))
    fi
}

RTL_LIST=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Unchanged design as control
RESET_XSTATE_OUT="$OUT/clean" scripts/reset_xstate.sh >"$OUT/clean.log" 2>&1
expect clean 0 $? "^PASS reset_xstate 0 unknown"

# axi_phase without reset
sed 's/axi_phase <= 1.b0;/axi_phase <= axi_phase;/' rtl/sdm_clock_reset.sv >"$OUT/sdm_clock_reset.sv"
if ! grep -q "axi_phase <= axi_phase;" "$OUT/sdm_clock_reset.sv"; then
    echo "FAIL reset_xstate_fault cannot plant the axi_phase fault"
    exit 2
fi
RESET_XSTATE_FILES="${RTL_LIST/rtl\/sdm_clock_reset.sv/$OUT/sdm_clock_reset.sv}" \
RESET_XSTATE_OUT="$OUT/no_phase_reset" scripts/reset_xstate.sh >"$OUT/no_phase_reset.log" 2>&1
status=$?
expect no_phase_reset 1 $status "^FAIL reset_xstate [1-9][0-9]* unknown"
grep -q "unknown axi_phase .*after release" "$OUT/no_phase_reset.log" \
    || { echo "error  no_phase_reset: no unknown axi_phase after release reported"; failures=$((failures + 1)); }

# Kit models not found
FLOW_HOME="$OUT/no_kit" RESET_XSTATE_OUT="$OUT/no_kit_run" scripts/reset_xstate.sh >"$OUT/no_kit.log" 2>&1
expect no_kit 2 $? "^FAIL reset_xstate cannot run: missing .*fakeram_256x128\.v"

# RTL that does not compile
printf 'module sdm_broken;\n  logic a\nendmodule\n' >"$OUT/sdm_broken.sv"
RESET_XSTATE_FILES="$RTL_LIST $OUT/sdm_broken.sv" \
RESET_XSTATE_OUT="$OUT/broken_run" scripts/reset_xstate.sh >"$OUT/broken.log" 2>&1
expect broken 2 $? "^FAIL reset_xstate cannot run: iverilog exited"

if [[ $failures -ne 0 ]]; then
    echo "FAIL reset_xstate_fault $failures of $cases cases wrong"
    exit 1
fi
echo "PASS reset_xstate_fault $cases cases"
