#!/bin/bash
# The cic_decim bench must fail on each faulty copy of the unit, and in the
# segments whose antenna order reveals the fault.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
here=tests/unit/front_end
out=build/unit/front_end_selftest
rm -rf $out
mkdir -p $out

python3 $here/mutate.py --out $out/rtl || exit 1
python3 $here/make_vectors.py --out $out/vectors > $out/vectors.log || exit 1

# Segments that must show mismatches. Runs of one antenna reveal a missing
# forward, and only an opening with a sample in the middle of that antenna's
# decimation period reveals a sample counter that outlives the opening.
declare -A expect=(
    [no_forward]="5 6"
    [count_kept]="6 7 9 10"
)
mutants="no_forward count_kept"

mismatches() {
    sed -nE "s/^segment $1 \\([^)]*\\): [0-9]+ outputs, ([0-9]+) mismatched.*/\\1/p" $2
}

status=0
for mutant in $mutants; do
    if RTL_DIR=$out/rtl/$mutant OUT=$out/$mutant VECTORS=$out/vectors BENCHES=cic_decim bash $here/run.sh > $out/$mutant.log 2>&1; then
        echo "$mutant: the bench passed"
        status=1
        continue
    fi
    for seed in 1 2; do
        log=$out/$mutant/cic_decim_$seed.log
        missed=""
        for segment in ${expect[$mutant]}; do
            value=$(mismatches $segment $log)
            if [ -z "$value" ] || [ "$value" -eq 0 ]; then
                status=1
                missed+=" $segment"
            fi
        done
        all=""
        for segment in $(seq 0 10); do
            value=$(mismatches $segment $log)
            all+=" ${value:-none}"
        done
        echo "$mutant seed $seed: mismatches in segments 0 to 10:$all${missed:+, not caught in$missed}"
    done
done

if [ $status -eq 0 ]; then
    echo "cic_decim self-test: every faulty copy caught"
else
    echo "cic_decim self-test failed"
fi
exit $status
