#!/bin/sh
# Transform engine unit test: vectors from the reference model, one build,
# then a plain run (cycle count) and a run with random capture accesses and
# grants.
set -e
cd "$(dirname "$0")/../../.."
out=build/unit/xform_engine
mkdir -p $out

python3 tests/unit/xform_engine/make_vectors.py --first-ant 4 --num-ant 4 --out $out/vectors

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 2 \
    --top-module xform_engine_tb -GFIRST_ANT=4 -GNUM_ANT=4 \
    --Mdir $out/obj -o xform_engine_tb \
    tests/unit/xform_engine/xform_engine_tb.sv \
    rtl/xform_engine.v rtl/xform_job_queue.v rtl/xform_address.v rtl/xform_scale.v \
    rtl/xform_fifo.v rtl/xform_butterfly.v rtl/xform_rotate.v rtl/twiddle_rom.v \
    rtl/clock_gate.v rtl/seq_buffer.v tb/models/icg_cell.v tb/models/fakeram7_2048x39.v \
    > $out/build.log 2>&1 || { tail -30 $out/build.log; exit 1; }

$out/obj/xform_engine_tb +vectors=$out/vectors +stress=0
$out/obj/xform_engine_tb +vectors=$out/vectors +stress=1 +seed=7
