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
exit $status
