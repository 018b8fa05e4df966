#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# hold_classes_fault.sh    Bad databases that the hold class count must fail
# ------------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
GOOD=${HOLD_FAULT_ODB:-$BUILD/sdm_tile/results/asap7/sdm_tile/base/4_cts.odb}
OUT=$BUILD/hold_classes_fault
OPENROAD="openroad -exit -no_init -no_splash -threads 1"
rm -rf "$OUT"
mkdir -p "$OUT"
failures=0
cases=0

if [[ ! -s $GOOD ]]; then
    echo "FAIL hold_classes_fault cannot run: no tile database $GOOD"
    exit 1
fi

# One case and its verdict
expect() {
    local name=$1 status=$2 pattern=$3 odb=$4 level=$5
    cases=$((cases + 1))
    HOLD_ODB=$odb HOLD_LEVEL=$level $OPENROAD scripts/hold_classes.tcl >"$OUT/$name.log" 2>&1
    local actual=$?
    if [[ $actual -eq $status ]] && grep -qE "$pattern" "$OUT/$name.log"; then
        echo "ok     $name: exit $actual, $(grep -E "$pattern" "$OUT/$name.log" | tail -n 1)"
    else
        echo "error  $name: exit $actual, expected $status and /$pattern/"
        tail -n 20 "$OUT/$name.log" | sed 's/^/       /'
        failures=$((failures + 1))
    fi
}

# Planted copy of the database
plant() {
    local name=$1 body=$2
    cat >"$OUT/$name.tcl" <<PLANT
read_db $GOOD
set block [ord::get_db_block]
set hold ""
foreach inst [\$block getInsts] {
    if {[regexp {^hold\\d+\$} [\$inst getName]]} {
        set hold \$inst
        break
    }
}
if {\$hold eq ""} {
    puts "no hold buffer in $GOOD"
    exit 1
}
$body
write_db $OUT/$name.odb
PLANT
    if ! $OPENROAD "$OUT/$name.tcl" >"$OUT/$name.plant.log" 2>&1; then
        echo "error  $name: the planted database could not be written"
        sed 's/^/       /' "$OUT/$name.plant.log"
        failures=$((failures + 1))
        return 1
    fi
}

# ==============================================================================
# Unreadable or wrong databases
# ==============================================================================

expect missing 1 "^FAIL hold_classes cannot read" "$OUT/none.odb" tile

printf 'not a database\n' >"$OUT/text.odb"
expect text 1 "^FAIL hold_classes cannot read" "$OUT/text.odb" tile

expect wrong_level 1 "^FAIL hold_classes .* holds sdm_tile, not sdm_top" "$GOOD" top
expect no_level 1 "^FAIL hold_classes level must be top or tile" "$GOOD" block

# ==============================================================================
# Buffers that fit no class
# ==============================================================================

# Hold buffer driving nothing
plant dangling '
set input [[$hold findITerm A] getNet]
foreach iterm [[[$hold findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
    }
}' && expect dangling 1 "^FAIL hold_classes 1 hold buffers unclassified" "$OUT/dangling.odb" tile

# Hold buffer without driver
plant undriven '
set net [odb::dbNet_create $block planted_undriven]
[$hold findITerm A] disconnect
[$hold findITerm A] connect $net' && expect undriven 1 "unclassified .*: no driver" "$OUT/undriven.odb" tile

# Inverter named as hold buffer
plant inverter '
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_L] hold999999]
[$inverter findITerm A] connect [[$hold findITerm A] getNet]
[$inverter findITerm Y] connect [[$hold findITerm Y] getNet]
[$hold findITerm Y] disconnect
odb::dbInst_destroy $hold' && expect inverter 1 "unclassified hold999999 \(INVx1_ASAP7_75t_L\): not a buffer" "$OUT/inverter.odb" tile

# ==============================================================================
# The database as built
# ==============================================================================

expect good 0 "^PASS hold_classes tile shift [0-9]+ ports [0-9]+ functional [0-9]+ total [1-9]" "$GOOD" tile

if [[ $failures -ne 0 ]]; then
    echo "FAIL hold_classes_fault $failures of $cases cases wrong"
    exit 1
fi
echo "PASS hold_classes_fault $cases cases"
