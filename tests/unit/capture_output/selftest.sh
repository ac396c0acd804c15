#!/bin/bash
# The FIFO clock gate checks of the seq_capture and bin_out benches must fail
# on every faulty copy of the units, and in the count that the fault breaks.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
here=tests/unit/capture_output
out=build/unit/capture_output_selftest
rm -rf $out
mkdir -p $out

python3 $here/mutate.py --out $out/rtl || exit 1

# counts in a bench's summary
declare -A counts=(
    [write_missed]='[0-9]+ [a-z]+ cycles, ([0-9]+) with no single edge'
    [idle_passed]='[0-9]+ idle cycles, ([0-9]+) with an edge'
    [test_missed]='[0-9]+ cycles with test_en high, .*, ([0-9]+) with no single edge'
)
count() {
    sed -nE "s/^FIFO gate: ${counts[$1]}$/\1/p" $2
}

# the counts that each fault must raise above zero
declare -A expect=(
    [enable_high]="idle_passed"
    [enable_late]="write_missed idle_passed"
    [test_en_ignored]="test_missed"
)
mutants="enable_high enable_late test_en_ignored"

status=0
for mutant in $mutants; do
    if RTL_DIR=$out/rtl/$mutant OUT=$out/$mutant bash $here/run.sh > $out/$mutant.log 2>&1; then
        echo "$mutant: the benches passed"
        status=1
        continue
    fi
    for bench in tb_seq_capture tb_bin_out; do
        log=$out/$mutant/$bench.log
        result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' $log || echo "no closing line")
        found=""
        for name in ${expect[$mutant]}; do
            value=$(count $name $log)
            found+=" $name ${value:-none}"
            if [ -z "$value" ] || [ "$value" -eq 0 ]; then
                status=1
                found+=" (not caught)"
            fi
        done
        echo "$mutant $bench: $result,$found"
    done
done

if [ $status -eq 0 ]; then
    echo "FIFO clock gate self-test: every faulty copy caught"
else
    echo "FIFO clock gate self-test failed"
fi
exit $status
