#!/bin/bash
# SRAM clock gates of seq_buffer and delay_ram
# RTL_DIR may name a folder with other copies of seq_buffer.v, delay_ram.v and
# clock_gate.v, and OUT another build folder.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
here=tests/unit/sram_gate
rtl=${RTL_DIR:-rtl}
out=${OUT:-build/unit/sram_gate}
mkdir -p "$out"

declare -A sources=(
    [seq_buffer]="$rtl/seq_buffer.v $rtl/clock_gate.v tb/models/icg_cell.v tb/models/fakeram7_2048x39.v"
    [delay_ram]="$rtl/delay_ram.v $rtl/clock_gate.v tb/models/icg_cell.v tb/models/fakeram_256x64.v"
)
# The bench names both wrappers, so each build reads both.
both="$rtl/seq_buffer.v $rtl/delay_ram.v $rtl/clock_gate.v tb/models/icg_cell.v
      tb/models/fakeram7_2048x39.v tb/models/fakeram_256x64.v"
declare -A delay_ram=([seq_buffer]=0 [delay_ram]=1)
units="seq_buffer delay_ram"

# lint, of the plain RTL only
if [ "$rtl" = rtl ]; then
    for unit in $units; do
        verilator --lint-only -Wall --top-module $unit $here/lint.vlt ${sources[$unit]}
    done
fi

# build
for unit in $units; do
    verilator --binary --timing -j 2 --timescale 1ns/1ps --x-initial unique -Wno-fatal -Wno-LATCH \
        --top-module sram_gate_tb -GDELAY_RAM=${delay_ram[$unit]} -Mdir $out/obj_$unit \
        $here/sram_gate_tb.sv $both > $out/build_$unit.log 2>&1 \
        || { tail -30 $out/build_$unit.log; exit 1; }
done

# two seeds each, from random memory and flop states
status=0
logs=""
for unit in $units; do
    for seed in 1 2; do
        echo "== $unit, seed $seed"
        timeout 60 $out/obj_$unit/Vsram_gate_tb +verilator+rand+reset+2 +verilator+seed+$seed \
            > $out/${unit}_$seed.log 2>&1 || status=1
        grep -v "^- " $out/${unit}_$seed.log || true
        logs+=" $out/${unit}_$seed.log"
    done
done

# A run that stopped before its closing line counts as one failure.
totals=$(awk '/^[0-9]+ passed, [0-9]+ failed$/ { p += $1; f += $3; n++ }
              END { print p + 0, f + 0, n + 0 }' $logs)
read -r passed failed closed <<< "$totals"
runs=$(echo $logs | wc -w)
failed=$((failed + runs - closed))
echo "SRAM clock gates: $passed passed, $failed failed"
if [ $failed -ne 0 ]; then
    status=1
fi
exit $status
