#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# mode_change_fault.sh    Bad inputs that the mode change check must fail
# ------------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
OUT=build/mode_change/faults
rm -rf "$OUT"
mkdir -p "$OUT"
failures=0
cases=0

# Inputs under test
ODB=${MODE_ODB:-build/signoff/sdm_top/layout/final.odb}
SPEF=${MODE_SPEF:-build/signoff/sdm_top/parasitics/SS.spef}
for input in "$ODB" "$SPEF"; do
    if [[ ! -f $input ]]; then
        echo "FAIL mode_change_fault cannot run: $input is missing"
        exit 1
    fi
done

# Slow-corner Liberty
CONFIG="$PWD/flow/sdm_top/config.mk"
LIBS="$(cd /tmp && TMPDIR=/tmp make -s --no-print-directory -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$CONFIG" print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')"
if [[ -z $LIBS ]]; then
    echo "FAIL mode_change_fault cannot run: no slow-corner Liberty from the top's config"
    exit 1
fi

# The reset constraints source the functional ones from their own folder.
cp constraints/sdm_top.sdc constraints/sdm_top_reset.sdc "$OUT/"

# One case that must fail
expect() {
    local name=$1 pattern=$2
    shift 2
    cases=$((cases + 1))
    mkdir -p "$OUT/$name"
    env MODE_CORNER=slow \
        MODE_ODB="$ODB" \
        MODE_SPEF="$SPEF" \
        MODE_SDC=constraints/sdm_top_reset.sdc \
        MODE_LIBS="$LIBS" \
        MODE_REPORT_DIR="$OUT/$name" \
        "$@" \
        openroad -no_splash -threads 4 -exit scripts/mode_change.tcl >"$OUT/$name.log" 2>&1
    local actual=$?
    if [[ $actual -ne 0 ]] && grep -qE "$pattern" "$OUT/$name.log"; then
        echo "ok     $name: exit $actual, $(grep -m1 -E "$pattern" "$OUT/$name.log" | cut -c1-150)"
    else
        echo "error  $name: exit $actual, expected non-zero and /$pattern/"
        grep -E "^(PASS|FAIL|INFO)" "$OUT/$name.log" | tail -n 20 | sed 's/^/       /'
        failures=$((failures + 1))
    fi
}

# Edited copy of one SDC
variant() {
    local name=$1 file=$2 expression=$3 check=$4
    mkdir -p "$OUT/sdc_$name"
    cp "$OUT/sdm_top.sdc" "$OUT/sdm_top_reset.sdc" "$OUT/sdc_$name/"
    sed -i "$expression" "$OUT/sdc_$name/$file"
    if ! grep -qE -- "$check" "$OUT/sdc_$name/$file"; then
        echo "FAIL mode_change_fault cannot write the $name constraints"
        exit 1
    fi
}

# ==============================================================================
# Missing inputs
# ==============================================================================

expect no_spef "^FAIL  MODE_SPEF: cannot read" MODE_SPEF="$OUT/none.spef"
expect no_sdc "^FAIL  MODE_SDC is not set" MODE_SDC=

# Parasitics missing twenty nets
awk '/^\*D_NET/ { count++; skip = (count > 200 && count <= 220) } !skip { print } /^\*END/ { skip = 0 }' \
    "$SPEF" >"$OUT/short.spef"
expect short_spef "^FAIL  parasitics: [1-9][0-9]* loaded drivers not annotated" MODE_SPEF="$OUT/short.spef"

# ==============================================================================
# Constraints
# ==============================================================================

# Clock period of 600 ps
variant period_600 sdm_top.sdc 's/-period 889/-period 600/' "-period 600"
expect period_600 "^FAIL  setup entry rst to the reset registers +-[0-9.]+ ps" \
    MODE_SDC="$OUT/sdc_period_600/sdm_top_reset.sdc"

# Reset released, not held
variant released sdm_top_reset.sdc 's/set_case_analysis 1 \$reset_driver/set_case_analysis 0 $reset_driver/' \
    "set_case_analysis 0"
expect released "^FAIL  0 of 342 reset registers have D held at the reset value" \
    MODE_SDC="$OUT/sdc_released/sdm_top_reset.sdc"

# axi_clk at half rate
variant divided sdm_top_reset.sdc 's/-divide_by 1/-divide_by 2/' "-divide_by 2"
expect divided "^FAIL  axi_clk period 1778.0 ps, clk period 889.0 ps" \
    MODE_SDC="$OUT/sdc_divided/sdm_top_reset.sdc"

# ==============================================================================
# Layout
# ==============================================================================

# Lockup latches driving data inputs
cat >"$OUT/latch_load.tcl" <<TCL
read_db $ODB
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match scan_lockup_* [\$inst getName]]} {
        continue
    }
    set output [\$inst findITerm Q]
    if {\$output eq "NULL" || [\$output getNet] eq "NULL"} {
        continue
    }
    set net [\$output getNet]
    foreach load [\$net getITerms] {
        if {[[\$load getMTerm] getName] eq "SI"} {
            set data [[\$load getInst] findITerm D]
            if {\$data ne "NULL"} {
                \$data disconnect
                \$data connect \$net
                incr moved
                break
            }
        }
    }
}
puts "latch_load: \$moved data inputs moved onto lockup latches"
if {!\$moved} {
    exit 1
}
write_db $OUT/latch_load.odb
TCL
if ! openroad -no_splash -exit "$OUT/latch_load.tcl" >"$OUT/latch_load_db.log" 2>&1 || [[ ! -s $OUT/latch_load.odb ]]; then
    echo "FAIL mode_change_fault cannot write the latch_load database, see $OUT/latch_load_db.log"
    exit 1
fi
expect latch_load "^FAIL  [0-9]+ lockup latches on axi_clk, [1-9][0-9]* of [0-9]+ loads not a scan input" \
    MODE_ODB="$OUT/latch_load.odb"

# ==============================================================================
# Result
# ==============================================================================

if [[ $failures -ne 0 ]]; then
    echo "FAIL mode_change_fault $failures of $cases cases wrong"
    exit 1
fi
echo "PASS mode_change_fault $cases cases"
