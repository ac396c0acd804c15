#!/bin/bash
# The SRAM clock gate test must fail on every faulty copy of the wrappers, and
# in the count that the fault breaks.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
here=tests/unit/sram_gate
out=build/unit/sram_gate_selftest
rm -rf $out
mkdir -p $out

python3 $here/mutate.py --out $out/rtl || exit 1

# counts in a run's summary
declare -A counts=(
    [access_missed]='[0-9]+ access cycles, ([0-9]+) with no single edge'
    [idle_passed]='[0-9]+ idle cycles, ([0-9]+) with an edge'
    [test_missed]='[0-9]+ idle cycles with test_en high, ([0-9]+) with no single edge'
)
count() {
    sed -nE "s/^$1: ${counts[$2]}.*/\1/p" $3
}

# the counts that each fault must raise above zero
declare -A expect=(
    [enable_high]="idle_passed"
    [enable_late]="access_missed idle_passed"
    [enable_early]="access_missed idle_passed"
    [enable_low]="access_missed"
    [test_en_ignored]="test_missed"
    [test_en_high]="idle_passed"
)
mutants="enable_high enable_late enable_early enable_low test_en_ignored test_en_high"

status=0
for mutant in $mutants; do
    if RTL_DIR=$out/rtl/$mutant OUT=$out/$mutant bash $here/run.sh > $out/$mutant.log 2>&1; then
        echo "$mutant: the test passed"
        status=1
        continue
    fi
    for unit in seq_buffer delay_ram; do
        for seed in 1 2; do
            log=$out/$mutant/${unit}_$seed.log
            result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' $log || echo "no closing line")
            found=""
            for name in ${expect[$mutant]}; do
                value=$(count $unit $name $log)
                found+=" $name ${value:-none}"
                if [ -z "$value" ] || [ "$value" -eq 0 ]; then
                    status=1
                    found+=" (not caught)"
                fi
            done
            echo "$mutant $unit seed $seed: $result,$found"
        done
    done
done

if [ $status -eq 0 ]; then
    echo "SRAM clock gate self-test: every faulty copy caught"
else
    echo "SRAM clock gate self-test failed"
fi
exit $status
