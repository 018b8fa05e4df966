#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# restamp_test.sh    scripts/restamp.py on a scratch checkout
# ------------------------------------------------------------------------------
# A file whose content is unchanged gets its first date back after a new
# checkout; a changed file keeps its new date; a damaged table stops the
# script. Each expectation fails the test when unmet.
set -euo pipefail
here="$(cd "$(dirname "$0")/.." && pwd)"
work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT
fail() { echo "FAIL: $1"; exit 1; }

git init -q "$work/repo"
cd "$work/repo"
printf 'alpha\n' >a.txt
printf 'beta\n' >b.txt
git add a.txt b.txt
git -c user.name=ci -c user.email=ci@localhost commit -qm files
touch -d '2026-01-01 00:00:00' a.txt b.txt
python3 "$here/scripts/restamp.py" "$work/table.tsv"
first_a=$(stat -c %Y a.txt)

# A new checkout: every date is now, one file's content changes
touch a.txt b.txt
printf 'beta, changed\n' >b.txt
sleep 1
python3 "$here/scripts/restamp.py" "$work/table.tsv"
[ "$(stat -c %Y a.txt)" = "$first_a" ] || fail "unchanged a.txt did not get its first date back"
[ "$(stat -c %Y b.txt)" -gt "$first_a" ] || fail "changed b.txt lost its new date"
grep -q "^b.txt	$(sha256sum b.txt | cut -d' ' -f1)	" "$work/table.tsv" || fail "b.txt's new content is not in the table"

# Bad input: a damaged table must stop the script
printf 'a.txt\tonly-two-fields\n' >"$work/bad.tsv"
if python3 "$here/scripts/restamp.py" "$work/bad.tsv" 2>/dev/null; then
    fail "a damaged table was accepted"
fi
# Outside a checkout the script must stop
mkdir "$work/plain"
if python3 "$here/scripts/restamp.py" "$work/table2.tsv" --root "$work/plain" 2>/dev/null; then
    fail "a folder without git was accepted"
fi
echo "restamp test PASS"
