#!/bin/sh
# Transform engine unit test. For each configuration FIRST:NUM (default 4:4,
# the second of two engines) it makes vectors from the reference model, builds
# the testbench, and runs it once plainly, for the cycle count, and once with
# random capture accesses and grants and a reset in the middle of a transform.
# It does so for two vector sets on the same build: main (the model's cases,
# random words, and a short region of DC at the 19-bit bound) and dc_long (long
# regions of DC at the bound, which the main set has no long region left for).
set -e
cd "$(dirname "$0")/../../.."
out=build/unit/xform_engine
configs=${*:-4:4}
status=0
mkdir -p $out
: > $out/summary.log

for config in $configs; do
    first=${config%:*}
    count=${config#*:}
    dir=$out/ant_${first}_${count}
    mkdir -p $dir

    python3 tests/unit/xform_engine/make_vectors.py --first-ant $first --num-ant $count --out $dir/vectors
    python3 tests/unit/xform_engine/make_vectors.py --first-ant $first --num-ant $count --set dc_long \
        --out $dir/vectors_dc_long

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 2 \
        --top-module xform_engine_tb -GFIRST_ANT=$first -GNUM_ANT=$count \
        --Mdir $dir/obj -o xform_engine_tb \
        tests/unit/xform_engine/xform_engine_tb.sv \
        rtl/xform_engine.v rtl/xform_job_queue.v rtl/xform_address.v rtl/xform_scale.v \
        rtl/xform_fifo.v rtl/xform_butterfly.v rtl/xform_rotate.v rtl/twiddle_rom.v \
        rtl/clock_gate.v rtl/seq_buffer.v tb/models/icg_cell.v tb/models/fakeram7_2048x39.v \
        > $dir/build.log 2>&1 || { tail -30 $dir/build.log; exit 1; }

    for set in main dc_long; do
        vectors=$dir/vectors
        prefix=
        if [ $set != main ]; then
            vectors=$dir/vectors_$set
            prefix=${set}_
        fi
        for run in "plain +stress=0" "stress +stress=1 +seed=7 +reset_at=6000"; do
            name=$prefix${run%% *}
            echo "$config $set ${run%% *}"
            $dir/obj/xform_engine_tb +vectors=$vectors ${run#* } > $dir/$name.log 2>&1 || status=1
            grep -v "^- " $dir/$name.log
            grep -E "^[0-9]+ passed, [0-9]+ failed$" $dir/$name.log >> $out/summary.log || {
                echo "$config $name: no result"
                echo "0 passed, 1 failed" >> $out/summary.log
            }
        done
    done
done

awk '{ passed += $1; failed += $3 } END { printf "%d passed, %d failed\n", passed, failed; exit failed != 0 }' \
    $out/summary.log || status=1
exit $status
