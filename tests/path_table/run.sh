#!/bin/bash
# Path table on a real report, on one with a register group that no class names, and on broken ones that must fail
set -euo pipefail

report=$1
out=$2
classes=flow/path_classes.tsv
rm -rf "$out"
mkdir -p "$out"

python3 flow/path_table.py --classes $classes --report good="$report" --out "$out/good" > "$out/good.log" \
    || { cat "$out/good.log"; exit 1; }
echo "ok   good: $(tail -1 "$out/good.log")"

# The unknown group must be listed under its own unit and group, as failing.
python3 tests/path_table/make_faults.py "$report" "$out/unknown_group.txt" --case unknown_group
python3 flow/path_table.py --classes $classes --report unknown="$out/unknown_group.txt" --out "$out/unknown_group" \
    > "$out/unknown_group.log" || { cat "$out/unknown_group.log"; exit 1; }
table=$(ls "$out"/unknown_group/paths_unknown_*.txt)
if ! grep -q "^u_test_unit/odd_word -> u_test_unit/odd_word  *1  *0  *-1.0 " "$table"; then
    echo "FAIL unknown_group: the path of an unnamed group is not in $table"
    exit 1
fi
echo "ok   unknown_group: $(grep "^u_test_unit" "$table" | cut -c1-100)"

status=0
for case in no_start no_named truncated named_no_path rows_unlike_summary; do
    python3 tests/path_table/make_faults.py "$report" "$out/$case.txt" --case $case
    if python3 flow/path_table.py --classes $classes --report "$case=$out/$case.txt" --out "$out/$case" \
            > "$out/$case.log" 2>&1; then
        echo "FAIL $case: the table was made"
        status=1
    elif ! tail -1 "$out/$case.log" | grep -q "^FAIL"; then
        echo "FAIL $case: no FAIL line: $(tail -1 "$out/$case.log")"
        status=1
    else
        echo "ok   $case: $(tail -1 "$out/$case.log")"
    fi
done
exit $status
