#!/bin/bash
# Lint and unit test of the ring node and the configuration crossing
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=build/unit/cfg
mkdir -p "$out"

wrappers="rtl/sync_2ff.v rtl/clock_gate.v tb/models/icg_cell.v"
waiver=tests/unit/cfg/lint.vlt

# lint
verilator --lint-only -Wall --top-module cfg_ring $waiver rtl/cfg_ring.v $wrappers
verilator --lint-only -Wall --top-module cfg_sync $waiver rtl/cfg_sync.v $wrappers

# build
verilator --binary --timing -j 2 --timescale 1ps/1ps --x-initial unique --sched-zero-delay \
    -Wno-DECLFILENAME -Wno-LATCH \
    --top-module cfg_tb -Mdir "$out/obj" \
    tests/unit/cfg/cfg_tb.sv rtl/cfg_ring.v rtl/cfg_sync.v $wrappers > "$out/build.log"
verilator --binary --timing -j 2 --timescale 1ps/1ps --x-initial unique --sched-zero-delay \
    -Wno-DECLFILENAME -Wno-LATCH \
    --top-module sat_read_tb -Mdir "$out/sat_read_obj" \
    tests/unit/cfg/sat_read_tb.sv rtl/cfg_ring.v $wrappers > "$out/sat_read_build.log"
verilator --binary --timing -j 2 --timescale 1ps/1ps --x-initial unique --sched-zero-delay \
    -Wno-DECLFILENAME -Wno-LATCH \
    --top-module status_reset_tb -Mdir "$out/status_reset_obj" \
    tests/unit/cfg/status_reset_tb.sv rtl/cfg_ring.v rtl/cfg_sync.v $wrappers > "$out/status_reset_build.log"

# two runs with different clock phases and start states
status=0
run() {
    echo "run $1"
    timeout 60 "$out/obj/Vcfg_tb" +verilator+rand+reset+2 "+verilator+seed+$2" \
        "+ring_offset=$3" "+core_offset=$4" | tee "$out/$1.log" || status=1
}
run phase_a 1 0 0
run phase_b 7 3170 611

# the ring node alone, its status handshake driven by the bench
echo "run sat_read"
timeout 60 "$out/sat_read_obj/Vsat_read_tb" +verilator+rand+reset+2 +verilator+seed+3 \
    | tee "$out/sat_read.log" || status=1

# status copy across the resets, at the two phases above and over the core clock's period
status_run() {
    timeout 60 "$out/status_reset_obj/Vstatus_reset_tb" +verilator+rand+reset+2 "+verilator+seed+$2" \
        "+ring_offset=$3" "+core_offset=$4" > "$out/$1.log" || { status=1; echo "$1 failed"; }
}
echo "run status_reset"
rm -f "$out"/status_*.log
status_run status_phase_a 1 0 0
status_run status_phase_b 7 3170 611
cat "$out/status_phase_a.log"
cat "$out/status_phase_b.log"
for core in $(seq 20 40 880); do
    status_run status_core_$core $((core + 11)) $(( (core * 7) % 5000 )) $core
done
runs=$(ls "$out"/status_*.log | wc -l)
landing=$(sed -nE 's/.*first status transfer ([0-9]+) ring cycles after the ring reset/\1/p' \
    "$out"/status_*.log | sort -n | sed -n '1p;$p' | paste -sd ' ')
commit=$(sed -nE 's/^STATUS bit 0: [0-9]+ commits, ([0-9]+) to ([0-9]+) ring cycles after the loading strobe.*/\1\n\2/p' \
    "$out"/status_*.log | sort -n | sed -n '1p;$p' | paste -sd ' ')
echo "status_reset: $runs runs; first status transfer after a ring reset, min and max ring cycles: $landing;" \
    "STATUS bit 0 after the loading strobe, min and max ring cycles: $commit"
exit $status
