#!/bin/bash
# The FIFO clock gate checks of the seq_capture and bin_out benches, the region
# check of the seq_capture bench and the output handshake checks of the bin_out
# bench must fail on every faulty copy of the units, and in the count that the
# fault breaks.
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
    [write_missed]='FIFO gate: [0-9]+ [a-z]+ cycles, ([0-9]+) with no single edge'
    [idle_passed]='FIFO gate: [0-9]+ idle cycles, ([0-9]+) with an edge'
    [test_missed]='FIFO gate: [0-9]+ cycles with test_en high, .*, ([0-9]+) with no single edge'
    [valid_dropped]='handshake: [0-9]+ stalled cycles, ([0-9]+) with TVALID dropped, .*'
    [held_changed]='handshake: [0-9]+ stalled cycles, [0-9]+ with TVALID dropped, ([0-9]+) with the beat changed'
    [beats_wrong]='bins: [0-9]+ beats, ([0-9]+) wrong, repeated or out of order'
    [bubbles]='full rate: [0-9]+ beats, ([0-9]+) bubbles inside packets, .*'
    [releases_wrong]='release: [0-9]+ releases, ([0-9]+) early or wrong, .*'
    [tlast_unknown]='TLAST: [0-9]+ cycles from reset, ([0-9]+) with TLAST unknown, .*'
    [mask_wrong]='region check: [0-9]+ antennas at their first write, [0-9]+ of them dropped, ([0-9]+) with the wrong job mask bit'
    [drops_wrong]='drop count: [0-9]+ checks, ([0-9]+) wrong'
    [words_wrong]='buffers: [0-9]+ compares, ([0-9]+) with words wrong'
    [stray_writes]='writes: [0-9]+, ([0-9]+) by a dropped antenna, outside the region or before the check'
)
count() {
    sed -nE "s/^${counts[$1]}$/\1/p" $2
}

# the counts that each fault must raise above zero, and the benches it concerns
declare -A expect=(
    [enable_high]="idle_passed"
    [enable_late]="write_missed idle_passed"
    [test_en_ignored]="test_missed"
    [tdata_stalled]="held_changed"
    [valid_dropped]="valid_dropped"
    [pop_lost]="beats_wrong"
    [bubble]="bubbles"
    [release_early]="releases_wrong"
    [tlast_unreset]="tlast_unknown"
    [release_same_cycle_ignored]="mask_wrong"
    [release_any_antenna]="mask_wrong"
    [release_any_region]="mask_wrong"
    [refusal_uncounted]="drops_wrong"
    [refused_writes]="stray_writes words_wrong"
    [refused_in_job]="mask_wrong"
)
gate_mutants="enable_high enable_late test_en_ignored"
handshake_mutants="tdata_stalled valid_dropped pop_lost bubble release_early tlast_unreset"
handshake_counts="valid_dropped held_changed beats_wrong bubbles releases_wrong tlast_unknown"
check_mutants="release_same_cycle_ignored release_any_antenna release_any_region refusal_uncounted"
check_mutants+=" refused_writes refused_in_job"

status=0
for mutant in $gate_mutants $handshake_mutants $check_mutants; do
    benches="tb_seq_capture tb_bin_out"
    case " $handshake_mutants " in *" $mutant "*) benches=tb_bin_out ;; esac
    case " $check_mutants " in *" $mutant "*) benches=tb_seq_capture ;; esac
    if RTL_DIR=$out/rtl/$mutant OUT=$out/$mutant BENCHES="$benches" bash $here/run.sh > $out/$mutant.log 2>&1; then
        echo "$mutant: the benches passed"
        status=1
        continue
    fi
    for bench in $benches; do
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
        # the other handshake counts that the fault raised
        others=""
        if [ $bench = tb_bin_out ]; then
            for name in $handshake_counts; do
                value=$(count $name $log)
                case " ${expect[$mutant]} " in *" $name "*) continue ;; esac
                if [ -n "$value" ] && [ "$value" -ne 0 ]; then
                    others+=" $name $value"
                fi
            done
        fi
        echo "$mutant $bench: $result,$found${others:+; also$others}"
    done
done

if [ $status -eq 0 ]; then
    echo "capture and output self-test: every faulty copy caught"
else
    echo "capture and output self-test failed"
fi
exit $status
