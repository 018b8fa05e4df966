#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# reset_xstate.sh    Four-state reset simulation of the RTL
# ------------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
OUT="${RESET_XSTATE_OUT:-build/reset_xstate}"
TIMEOUT_SECONDS=600

fail() {
    echo "FAIL reset_xstate cannot run: $*"
    exit 2
}

# Tools and sources
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"

KIT_VERILOG="$FLOW_HOME/platforms/asap7/verilog"
INDEX_RAM="$KIT_VERILOG/fakeram_256x128.v"
NEIGHBOR_RAM="$KIT_VERILOG/fakeram7_256x256.v"
SEQ_CELLS="$KIT_VERILOG/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
for file in "$INDEX_RAM" "$NEIGHBOR_RAM" "$SEQ_CELLS" tests/icg_lvt_model.v tests/reset_xstate_tb.sv; do
    [[ -f "$file" ]] || fail "missing $file"
done

# RTL file list
if [[ -n "${RESET_XSTATE_FILES:-}" ]]; then
    read -r -a RTL_FILES <<<"$RESET_XSTATE_FILES"
else
    RTL_LIST=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
        || fail "cannot read the file list of design.json"
    read -r -a RTL_FILES <<<"$RTL_LIST"
fi
[[ ${#RTL_FILES[@]} -gt 0 ]] || fail "empty RTL file list"
for file in "${RTL_FILES[@]}"; do
    [[ -f "$file" ]] || fail "missing $file"
done

mkdir -p "$OUT" || fail "cannot create $OUT"
rm -f "$OUT/reset_xstate.vvp" "$OUT/compile.log" "$OUT/simulation.log"

# Icarus 13 rejects the edge-sensitive paths in the SRAM models' specify blocks.
# The blocks are blanked on the fly rather than copied, which keeps the line numbers.
without_specify() {
    sed -E '/^[[:space:]]*specify[[:space:]]*$/,/^[[:space:]]*endspecify/s/.*//' "$1"
}

# Compile
iverilog -g2012 -o "$OUT/reset_xstate.vvp" -s reset_xstate_tb \
    tests/icg_lvt_model.v "$SEQ_CELLS" \
    <(without_specify "$INDEX_RAM") <(without_specify "$NEIGHBOR_RAM") \
    "${RTL_FILES[@]}" tests/reset_xstate_tb.sv >"$OUT/compile.log" 2>&1
status=$?
if [[ $status -ne 0 ]]; then
    grep -v -e "constant selects in always_\* processes" -e "ifnone" "$OUT/compile.log" | head -40
    fail "iverilog exited with $status, log in $OUT/compile.log"
fi

# Simulate
timeout "$TIMEOUT_SECONDS" vvp -n "$OUT/reset_xstate.vvp" >"$OUT/simulation.log" 2>&1
status=$?
grep -v "^VCD info" "$OUT/simulation.log" | grep -v "\$finish called"
[[ $status -eq 124 ]] && fail "vvp timed out after $TIMEOUT_SECONDS s"
[[ $status -eq 0 ]] || fail "vvp exited with $status"

# Verdict from the bench
verdict=$(grep -E "^(PASS|FAIL) reset_xstate " "$OUT/simulation.log" | tail -n 1)
case "$verdict" in
    PASS*) exit 0 ;;
    FAIL*) exit 1 ;;
    *)     fail "no PASS or FAIL line in $OUT/simulation.log" ;;
esac
