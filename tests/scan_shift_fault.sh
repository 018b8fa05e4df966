#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# scan_shift_fault.sh    Broken scan chains that scan_shift.py must fail
# ------------------------------------------------------------------------------
set -euo pipefail

cd "$(dirname "$0")/.."
BUILD=${BUILD:-build}
NETLIST=${SCAN_TILE_NETLIST:-$BUILD/sdm_tile/results/asap7/sdm_tile/base/6_final.v}
FAULT_DIR=$BUILD/scan_shift/fault
failures=0
mkdir -p "$FAULT_DIR"

if [[ ! -f $NETLIST ]]; then
    echo "FAIL missing tile netlist $NETLIST"
    exit 1
fi

# Tile check on one netlist
run_tile() {
    local level=$1 netlist=$2
    set +e
    ${PYTHON:-python3} scripts/scan_shift.py --build "$BUILD/scan_shift" --level "$level" --top sdm_tile \
        --netlist "$netlist" --scan-in 'scan_in[3:0]' --scan-out 'scan_out[3:0]' \
        --clock clk --hold scan_en=1 >"$FAULT_DIR/$level.log" 2>&1
    status=$?
    set -e
    cat "$FAULT_DIR/$level.log"
}

expect() {
    local name=$1 condition=$2
    if eval "$condition"; then
        echo "ok    $name"
    else
        echo "FAIL  $name"
        failures=$((failures + 1))
    fi
}

# ==============================================================================
# Scan input of one flop tied low
# ==============================================================================

# 700th scan flop tied low
awk '
    /^ *SDF[HL]x[0-9]+_ASAP7/ { flops++ }
    flops == 700 && !done && /\.SI\(/ {
        match($0, /\.SI\([^)]*\)/)
        print "planted: tied " substr($0, RSTART, RLENGTH) > "/dev/stderr"
        sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)")
        done = 1
    }
    { print }
' "$NETLIST" >"$FAULT_DIR/6_final_si_tied.v"
cmp -s "$NETLIST" "$FAULT_DIR/6_final_si_tied.v" && { echo "FAIL fault was not planted"; exit 1; }

run_tile si_tied "$FAULT_DIR/6_final_si_tied.v"
log=$FAULT_DIR/si_tied.log
expect "tied SI fails the run"              '[[ $status -ne 0 ]] && grep -q "SCAN SHIFT si_tied: FAIL" $log'
expect "trace finds the constant"           'grep -q "trace: sdm_tile: scan path is tied to constant" $log'
expect "simulation finds no response"       'grep -q "simulation: chain [0-3]: no response at scan_out" $log'
expect "intact chains still pass"           '[[ $(grep -cE "^ +[0-3] .* (334|331) +(334|331) .* 0$" $log) -eq 3 ]]'

# ==============================================================================
# Two scan inputs swapped between chains
# ==============================================================================

# Flops 100 and 1200 exchanged
awk '
    /^ *SDF[HL]x[0-9]+_ASAP7/ { flops++ }
    /\.SI\(/ && (flops == 100 || flops == 1200) {
        match($0, /\.SI\([^)]*\)/)
        line[flops] = NR
        pin[flops] = substr($0, RSTART, RLENGTH)
    }
    { text[NR] = $0 }
    END {
        if (!(100 in pin) || !(1200 in pin)) exit 1
        sub(/\.SI\([^)]*\)/, pin[1200], text[line[100]])
        sub(/\.SI\([^)]*\)/, pin[100], text[line[1200]])
        for (n = 1; n <= NR; n++) print text[n]
    }
' "$NETLIST" >"$FAULT_DIR/6_final_si_swapped.v"
cmp -s "$NETLIST" "$FAULT_DIR/6_final_si_swapped.v" && { echo "FAIL fault was not planted"; exit 1; }

run_tile si_swapped "$FAULT_DIR/6_final_si_swapped.v"
log=$FAULT_DIR/si_swapped.log
expect "swapped SI fails the run"           '[[ $status -ne 0 ]] && grep -q "SCAN SHIFT si_swapped: FAIL" $log'
expect "trace finds the crossed chains"     'grep -q "trace: chain from scan_out\[[23]\] starts at scan_in" $log'
expect "simulation finds foreign content"   'grep -q "simulation: chain [23]: bit [0-9]* of the pattern came out" $log'

# ==============================================================================
# Scan input of one flop left open
# ==============================================================================

awk '
    /^ *SDF[HL]x[0-9]+_ASAP7/ { flops++ }
    flops == 300 && !done && /\.SI\(/ {
        sub(/\.SI\([^)]*\)/, ".SI()")
        done = 1
    }
    { print }
' "$NETLIST" >"$FAULT_DIR/6_final_si_open.v"
cmp -s "$NETLIST" "$FAULT_DIR/6_final_si_open.v" && { echo "FAIL fault was not planted"; exit 1; }

run_tile si_open "$FAULT_DIR/6_final_si_open.v"
log=$FAULT_DIR/si_open.log
expect "open SI fails the run"              '[[ $status -ne 0 ]] && grep -q "SCAN SHIFT si_open: FAIL" $log'
expect "trace finds the open input"         'grep -q "is unconnected" $log'
expect "simulation finds x after the flush" 'grep -q "simulation: chain [0-3]: scan_out is x after a flush" $log'

# ==============================================================================
# Missing netlist
# ==============================================================================

run_tile missing "$FAULT_DIR/no_such_netlist.v"
log=$FAULT_DIR/missing.log
expect "missing netlist fails the run"      '[[ $status -ne 0 ]] && grep -q "missing netlist" $log'

if [[ $failures -ne 0 ]]; then
    echo "SCAN SHIFT FAULTS: $failures not caught"
    exit 1
fi
echo "SCAN SHIFT FAULTS: all caught"
