#!/bin/bash
# Lint and unit tests of seq_capture and bin_out
# RTL_DIR may name a folder with other copies of seq_capture.v, bin_out.v,
# seq_buffer.v and clock_gate.v, OUT another build folder and BENCHES one of
# the two benches.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
here=tests/unit/capture_output
rtl=${RTL_DIR:-rtl}
out=${OUT:-build/unit/capture_output}
vectors=build/unit/capture_output/vectors
gate="$rtl/clock_gate.v tb/models/icg_cell.v"
mkdir -p "$out"

# lint of the plain RTL, with every engine count the top allows
if [ "$rtl" = rtl ]; then
    for engines in 1 2 3; do
        verilator --lint-only -Wall -GNUM_ENGINES=$engines --top-module seq_capture $here/lint.vlt \
            rtl/seq_capture.v $gate
        verilator --lint-only -Wall -GNUM_ENGINES=$engines --top-module bin_out $here/lint.vlt \
            rtl/bin_out.v $gate
    done
fi

# model vectors, remade when the model or the generator changes
stamp=$vectors/done
if [ ! -f "$stamp" ] || [ -n "$(find model/prach_model.py model/gen_tables.py \
        $here/make_vectors.py -newer "$stamp")" ]; then
    rm -rf "$vectors"
    python3 $here/make_vectors.py --out "$vectors"
    touch "$stamp"
fi

build() {
    verilator --binary --timing -j 2 --x-initial unique -Wno-fatal -Wno-LATCH \
        --top-module "$1" -Mdir "$out/obj_$1" "${@:2}" > "$out/build_$1.log"
}

declare -A sources=(
    [tb_bin_out]="$here/tb_bin_out.sv $rtl/bin_out.v $gate"
    [tb_seq_capture]="$here/tb_seq_capture.sv $rtl/seq_capture.v $rtl/seq_buffer.v $gate tb/models/fakeram7_2048x39.v"
)
benches=${BENCHES:-tb_bin_out tb_seq_capture}
for bench in $benches; do
    build $bench ${sources[$bench]}
done

status=0
run() {
    echo "run $1"
    timeout 60 "$out/obj_$1/V$1" +verilator+rand+reset+2 "+verilator+seed+$2" \
        "+vectors=$vectors" | tee "$out/$1.log" || status=1
}
for bench in $benches; do
    run $bench 1
done
exit $status
