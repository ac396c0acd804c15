#!/bin/bash
# Lint and unit tests of the front end: sample_in, nco_mixer, cic_decim and
# fir_array, each against the reference model's stage outputs.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=build/unit/front_end
here=tests/unit/front_end
mkdir -p "$out"

gate="rtl/clock_gate.v tb/models/icg_cell.v"
arith="rtl/fe_booth_digits.v rtl/fe_booth_rows.v rtl/fe_csa_level.v rtl/fe_csa_tree.v"
declare -A sources=(
    [sample_in]="rtl/sample_in.v"
    [nco_mixer]="rtl/nco_mixer.v rtl/nco_rom.v $arith $gate"
    [cic_decim]="rtl/cic_decim.v $gate"
    [fir_array]="rtl/fir_array.v rtl/fe_fifo.v $arith $gate"
)
units="sample_in nco_mixer cic_decim fir_array"

# lint
for unit in $units; do
    verilator --lint-only -Wall --top-module $unit $here/lint.vlt ${sources[$unit]}
done
echo "lint clean: $units"

# vectors from the reference model
python3 $here/make_vectors.py --out $out/vectors

# build every bench, then run each with two seeds
status=0
for unit in $units; do
    extra=""
    if [ $unit = fir_array ]; then
        extra="rtl/delay_ram.v tb/models/fakeram_256x64.v"
    fi
    verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal \
        --top-module ${unit}_tb -Mdir $out/obj_$unit \
        $here/${unit}_tb.sv ${sources[$unit]} $extra > $out/build_$unit.log 2>&1 \
        || { tail -30 $out/build_$unit.log; exit 1; }
done

for unit in $units; do
    for seed in 1 2; do
        echo "== $unit, seed $seed"
        timeout 60 $out/obj_$unit/V${unit}_tb +vectors=$out/vectors +seed=$seed \
            | tee $out/${unit}_$seed.log || status=1
    done
done
exit $status
