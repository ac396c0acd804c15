#!/bin/bash
# DRC window count on generated windows, some without M6 or M7, and on broken draws that must fail
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/drc_windows_selftest
rm -rf "$out"
mkdir -p "$out"

# The good draw has one window with both straps, one without M7, one without
# M6 and one without either, each of which must land on its own place.
python3 tests/drc_windows/make_windows.py "$out/good"
python3 flow/drc_windows.py --list "$out/good/drc" > "$out/good.log" || { cat "$out/good.log"; exit 1; }
sed -e 's/^.*window\([0-9]*\)\.gds: /window\1: /' -e '/^all runs/!{/^window/!d}' "$out/good.log" > "$out/good.txt"
diff -u tests/drc_windows/expected.txt "$out/good.txt"

status=0
for case in no_shapes repeated count die unreadable empty; do
    python3 tests/drc_windows/make_windows.py "$out/$case" --case "$case"
    if python3 flow/drc_windows.py "$out/$case/drc" > "$out/$case.log"; then
        echo "FAIL $case: the count passed"
        status=1
    elif ! tail -1 "$out/$case.log" | grep -q "^FAIL"; then
        echo "FAIL $case: no FAIL line: $(tail -1 "$out/$case.log")"
        status=1
    else
        echo "ok   $case: $(tail -1 "$out/$case.log")"
    fi
done
exit $status
