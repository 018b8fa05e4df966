#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# stage_stamp_test.sh    Top stage stamps on a scratch clone
# ------------------------------------------------------------------------------
# The top's stages are redone when their hook scripts or config sections
# change (flow/sdm_top/flow.mk). On a clone of this checkout with empty stand-in
# databases, each case below changes one input and checks which stages'
# results are removed. Each expectation fails the test when unmet. No flow
# tool runs: only the stamp targets are made.
set -euo pipefail
here="$(cd "$(dirname "$0")/.." && pwd)"
work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT
fail() { echo "FAIL: $1"; exit 1; }

git clone -q "$here" "$work/repo"
cd "$work/repo"
top="$work/repo/build/sdm_top"
results="$top/results/asap7/sdm_top/base"
stages="1_synth 2_floorplan 3_place 4_1_cts"

databases() { mkdir -p "$results"; for s in $stages; do touch "$results/$s.odb"; done; }
stamps() { for n in 1 2 3 4; do make --no-print-directory -s "$top/stamps/stage_$n" >/dev/null; done; }
expect() {  # expect CASE kept|removed STAGE...
    local case="$1" want="$2"; shift 2
    for s in "$@"; do
        if [ -e "$results/$s.odb" ]; then got=kept; else got=removed; fi
        [ "$got" = "$want" ] || fail "$case: $s.odb $got, expected $want"
    done
}

# A build without stamps: every stage counts as changed
databases
stamps
expect "no stamps" removed $stages

# Nothing changed: every stage is kept
databases
sleep 1
stamps
expect "no change" kept $stages

# The clock tree's hook script changes: the tree is redone, not placement
sleep 1
printf '# changed\n' >>flow/sdm_top/cts_post.tcl
stamps
expect "cts_post.tcl changed" removed 4_1_cts
expect "cts_post.tcl changed" kept 1_synth 2_floorplan 3_place

# A setting in the placement section changes: placement is redone
databases
sleep 1
sed -i 's/^export PLACE_DENSITY .*/&\n# changed/' flow/sdm_top/config.mk
stamps
expect "placement setting changed" removed 3_place
expect "placement setting changed" kept 1_synth 2_floorplan 4_1_cts

# A setting in the clock section changes: placement, whose repair reads the
# margins there, and the tree are redone
databases
sleep 1
sed -i 's/^export SLEW_MARGIN .*/&\n# changed/' flow/sdm_top/config.mk
stamps
expect "clock setting changed" removed 3_place 4_1_cts
expect "clock setting changed" kept 1_synth 2_floorplan

# Only a comment outside every section changes: nothing is redone
databases
sleep 1
sed -i '1a # changed' flow/sdm_top/config.mk
stamps
expect "header comment changed" kept $stages

echo "stage stamp test PASS"
