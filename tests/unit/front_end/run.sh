#!/bin/bash
# Lint and unit tests of the front end: sample_in, nco_mixer, cic_decim and
# fir_array, each against the reference model's stage outputs, then the four
# as a chain.
# RTL_DIR may name a folder with other copies of the units' files, OUT another
# build folder, BENCHES a subset of the benches and VECTORS a folder of vectors
# made before.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
rtl=${RTL_DIR:-rtl}
out=${OUT:-build/unit/front_end}
here=tests/unit/front_end
mkdir -p "$out"

gate="$rtl/clock_gate.v tb/models/icg_cell.v"
arith="$rtl/fe_booth_digits.v $rtl/fe_booth_rows.v $rtl/fe_csa_level.v $rtl/fe_csa_tree.v"
declare -A sources=(
    [sample_in]="$rtl/sample_in.v"
    [nco_mixer]="$rtl/nco_mixer.v $rtl/nco_rom.v $arith $gate"
    [cic_decim]="$rtl/cic_decim.v $gate"
    [fir_array]="$rtl/fir_array.v $rtl/fe_fifo.v $arith $gate"
)
units="sample_in nco_mixer cic_decim fir_array"

# lint of the plain RTL
if [ "$rtl" = rtl ]; then
    for unit in $units; do
        verilator --lint-only -Wall --top-module $unit $here/lint.vlt ${sources[$unit]}
    done
    echo "lint clean: $units"
fi

# vectors from the reference model, unless VECTORS names a folder of them
vectors=${VECTORS:-$out/vectors}
if [ -z "${VECTORS:-}" ]; then
    python3 $here/make_vectors.py --check-dumps --out $vectors
fi

# build every bench, then run each with two seeds
memory="$rtl/delay_ram.v tb/models/fakeram_256x64.v"
sources[chain]="$rtl/sample_in.v $rtl/nco_mixer.v $rtl/nco_rom.v $rtl/cic_decim.v $rtl/fir_array.v $rtl/fe_fifo.v $arith $gate $memory"
sources[fir_array]+=" $memory"
benches=${BENCHES:-$units chain}

status=0
for unit in $benches; do
    verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal \
        --top-module ${unit}_tb -Mdir $out/obj_$unit \
        $here/${unit}_tb.sv ${sources[$unit]} > $out/build_$unit.log 2>&1 \
        || { tail -30 $out/build_$unit.log; exit 1; }
done

logs=""
for unit in $benches; do
    for seed in 1 2; do
        echo "== $unit, seed $seed"
        timeout 60 $out/obj_$unit/V${unit}_tb +vectors=$vectors +seed=$seed \
            > $out/${unit}_$seed.log 2>&1 || status=1
        grep -v "^- " $out/${unit}_$seed.log || true
        logs+=" $out/${unit}_$seed.log"
    done
done

# A bench that stopped before its closing line counts as one failure.
totals=$(awk '/^[0-9]+ passed, [0-9]+ failed$/ { p += $1; f += $3; n++ }
              END { print p + 0, f + 0, n + 0 }' $logs)
read -r passed failed closed <<< "$totals"
runs=$(echo $logs | wc -w)
failed=$((failed + runs - closed))
echo "front end: $passed passed, $failed failed"
if [ $failed -ne 0 ]; then
    status=1
fi
exit $status
