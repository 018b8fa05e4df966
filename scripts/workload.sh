#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# workload.sh    Sustained-stream bench on RTL or final netlists
# ------------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

LEVEL=${1:-}
FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
OUT="${WORKLOAD_OUT:-build/workload}/$LEVEL"
JOBS="${WORKLOAD_JOBS:-4}"
BUILD_TIMEOUT_SECONDS=3600
RUN_TIMEOUT_SECONDS=1800
PERIOD_NS=0.889

fail() {
    echo "FAIL workload $LEVEL cannot run: $*"
    exit 2
}

case "$LEVEL" in
    rtl)     [[ $# -eq 1 ]] || fail "usage: scripts/workload.sh rtl" ;;
    netlist) [[ $# -eq 3 ]] || fail "usage: scripts/workload.sh netlist TOP_NETLIST TILE_NETLIST" ;;
    *)       LEVEL=workload; fail "usage: scripts/workload.sh rtl | netlist TOP_NETLIST TILE_NETLIST" ;;
esac

# ==============================================================================
# Tools and sources
# ==============================================================================

command -v verilator >/dev/null || fail "verilator not found"
[[ $LEVEL == netlist ]] && { command -v yosys >/dev/null || fail "yosys not found"; }

# Bench files
KIT="$FLOW_HOME/platforms/asap7"
INDEX_RAM="$KIT/verilog/fakeram_256x128.v"
NEIGHBOR_RAM="$KIT/verilog/fakeram7_256x256.v"
BENCH_LIST=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))") \
    || fail "cannot read the bench files of design.json"
read -r -a BENCH_FILES <<<"$BENCH_LIST"
[[ ${#BENCH_FILES[@]} -gt 0 ]] || fail "empty bench file list"
for file in "$INDEX_RAM" "$NEIGHBOR_RAM" "${BENCH_FILES[@]}"; do
    [[ -f "$file" ]] || fail "missing $file"
done

# Design files
if [[ $LEVEL == rtl ]]; then
    RTL_LIST=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
        || fail "cannot read the file list of design.json"
    read -r -a DESIGN_FILES <<<"$RTL_LIST"
else
    DESIGN_FILES=("$2" "$3")
fi
[[ ${#DESIGN_FILES[@]} -gt 0 ]] || fail "empty design file list"
for file in "${DESIGN_FILES[@]}"; do
    [[ -f "$file" ]] || fail "missing $file"
done

mkdir -p "$OUT" || fail "cannot create $OUT"
rm -f "$OUT/build.log" "$OUT/simulation.log"
start=$SECONDS

# ==============================================================================
# Cell models
# ==============================================================================

# Netlist cells are modeled from the LVT and SLVT Liberty functions, because the
# kit's Verilog models are RVT only and built on UDPs that Verilator does not read.
CELL_MODELS=()
if [[ $LEVEL == netlist ]]; then
    libraries=()
    for flavor in LVT SLVT; do
        for group in AO INVBUF OA SIMPLE SEQ; do
            library=$(ls "$KIT"/lib/NLDM/asap7sc7p5t_${group}_${flavor}_TT_nldm_*.lib* 2>/dev/null | head -n 1)
            [[ -n $library ]] || fail "no $group $flavor Liberty file under $KIT/lib/NLDM"
            libraries+=("$library")
        done
    done
    reads=""
    for library in "${libraries[@]}"; do
        reads+="read_liberty -ignore_miss_func $library; "
    done
    yosys -q -p "$reads write_verilog -noattr $OUT/asap7_cells.v" >"$OUT/cells.log" 2>&1 \
        || fail "yosys could not model the cells, log in $OUT/cells.log"
    CELL_MODELS+=("$OUT/asap7_cells.v")
fi

# Clock gates are modeled here, because read_liberty drops their statetable.
gates=$(grep -ohE '\bICGx[0-9]+[a-z0-9]*_ASAP7_75t_[A-Z]+\b' "${DESIGN_FILES[@]}" | sort -u)
[[ -n $gates ]] || fail "no clock gate cell found in the design"
for gate in $gates; do
    cat <<EOF
module $gate (CLK, ENA, SE, GCLK);
    input  CLK;
    input  ENA;
    input  SE;
    output GCLK;
    reg    enable_latch;
    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latch = ENA | SE;
    assign GCLK = CLK & enable_latch;
endmodule
EOF
done >"$OUT/clock_gates.v"
CELL_MODELS+=("$OUT/clock_gates.v")

# ==============================================================================
# Build
# ==============================================================================

# The kit's SRAM models OR each write into the old word, which works only because
# Verilator starts every variable at zero. MAKEFLAGS is dropped so that
# Verilator's own make keeps its job count and reads no project goals.
build_start=$SECONDS
timeout "$BUILD_TIMEOUT_SECONDS" env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module sdm_tb -j "$JOBS" --Mdir "$OUT/obj" -o sdm_tb \
    "${CELL_MODELS[@]}" "$INDEX_RAM" "$NEIGHBOR_RAM" "${DESIGN_FILES[@]}" "${BENCH_FILES[@]}" \
    >"$OUT/build.log" 2>&1
status=$?
build_seconds=$((SECONDS - build_start))
if [[ $status -ne 0 ]]; then
    grep -E "^%Error" "$OUT/build.log" | head -20
    [[ $status -eq 124 ]] && fail "verilator timed out after $BUILD_TIMEOUT_SECONDS s"
    fail "verilator exited with $status, log in $OUT/build.log"
fi

# ==============================================================================
# Run
# ==============================================================================

run_start=$SECONDS
timeout "$RUN_TIMEOUT_SECONDS" "$OUT/obj/sdm_tb" +test=workload +period_ns=$PERIOD_NS >"$OUT/simulation.log" 2>&1
status=$?
run_seconds=$((SECONDS - run_start))
[[ $status -eq 124 ]] && fail "the simulation timed out after $RUN_TIMEOUT_SECONDS s"

# ==============================================================================
# Figures and verdict
# ==============================================================================

figure() {
    sed -n "s/^FIGURE $1 \([0-9.]*\)$/\1/p" "$OUT/simulation.log" | tail -n 1
}

candidates=$(figure candidates_per_cycle)
latency_min=$(figure latency_min_cycles)
latency_max=$(figure latency_max_cycles)
rate=$(figure symbols_per_kcycle)
# The rate target is 8 x N / 24 symbols per cycle, less one symbol per kcycle
# for the rounding of the bench's window.
target_rate=$(awk -v n="${candidates:-0}" 'BEGIN { printf "%.3f", 8000.0 * n / 24.0 }')
LATENCY_LIMIT=24

# Printed figures
echo "workload $LEVEL: zero-delay simulation in Verilator, scan_en and test_mode held at 0"
if [[ $LEVEL == netlist ]]; then
    printf "  %-26s %s\n" "top netlist"               "$2"
    printf "  %-26s %s\n" "tile netlist"              "$3"
fi
printf "  %-26s %s\n" "candidates per cycle"      "${candidates:-missing}"
printf "  %-26s %s\n" "latency minimum, cycles"   "${latency_min:-missing}"
printf "  %-26s %s\n" "latency maximum, cycles"   "${latency_max:-missing}"
printf "  %-26s %s\n" "symbols per kcycle"        "${rate:-missing}"
printf "  %-26s %s\n" "build wall time, s"        "$build_seconds"
printf "  %-26s %s\n" "run wall time, s"          "$run_seconds"
printf "  %-26s %s\n" "total wall time, s"        "$((SECONDS - start))"

# Failure list
failures=()
grep -q "^BENCH FAIL" "$OUT/simulation.log" && failures+=("$(grep -m 1 "^BENCH FAIL" "$OUT/simulation.log")")
grep -q "^%Error" "$OUT/simulation.log" && failures+=("$(grep -m 1 "^%Error" "$OUT/simulation.log")")
[[ $status -eq 0 ]] || failures+=("the simulation exited with $status")
[[ $(grep -c "^BENCH PASS$" "$OUT/simulation.log") -eq 1 ]] || failures+=("no BENCH PASS line")
for name in candidates_per_cycle latency_min_cycles latency_max_cycles symbols_per_kcycle; do
    [[ -n $(figure $name) ]] || failures+=("FIGURE $name is missing from the log")
done
if [[ -n $latency_min && -n $latency_max ]]; then
    [[ $latency_min -eq $latency_max ]] \
        || failures+=("latency is not constant: $latency_min to $latency_max cycles")
    [[ $latency_max -le $LATENCY_LIMIT ]] \
        || failures+=("latency $latency_max cycles is over the $LATENCY_LIMIT of the specification")
fi
if [[ -n $rate && -n $candidates ]]; then
    awk -v rate="$rate" -v target="$target_rate" 'BEGIN { exit !(rate >= target - 1.0) }' \
        || failures+=("$rate symbols per kcycle is under the $target_rate of the specification")
fi

for failure in "${failures[@]}"; do
    echo "FAIL workload $LEVEL: $failure"
done
if [[ ${#failures[@]} -ne 0 ]]; then
    echo "FAIL workload $LEVEL, log in $OUT/simulation.log"
    exit 1
fi
echo "PASS workload $LEVEL"
