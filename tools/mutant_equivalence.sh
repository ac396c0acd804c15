#!/bin/bash
# Proves a changed copy of xform_engine equal to the RTL from reset with eqcheck.
# usage: mutant_equivalence.sh WORKDIR ENGINE_COPY
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
work=$1
engine=$2

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in/lib"
work=$(realpath "$work")

lib_flags=()
libs=()
for lib in $ENGINE_LIBS; do
    name=$(basename "$lib" .gz)
    case "$lib" in
        *.gz) gunzip -c "$lib" > "$work/in/lib/$name" ;;
        *) cp "$lib" "$work/in/lib/$name" ;;
    esac
    lib_flags+=(--lib "$lib")
    libs+=("'in/lib/$name'")
done
parameters=(-G FIRST_ANT=${ENGINE_FIRST:-0} -G NUM_ANT=${ENGINE_COUNT:-8})

# reference of the engine as it is
"${GATESYN:-gatesyn}" ref --top xform_engine "${parameters[@]}" "${lib_flags[@]}" --findings "$work/in/ref.found" \
    -o "$work/in/ref.v" rtl/xform_engine.v $ENGINE_FILES > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

# The copy is synthesized with every register kept and written, because the
# reference's registers that no reset sets can power up only as their partners.
"${GATESYN:-gatesyn}" --top xform_engine "${parameters[@]}" "${lib_flags[@]}" --dont-use 'DFFHQx4_*' \
    --dont-use 'DFFLQ*' --dont-use 'DFFASRHQN*' --dont-use 'SDF*' --same-polarity --registers keep --keep-power-up \
    --needed-arms --provable --period 800 --threads "${EQCHECK_THREADS:-4}" --stages "$work/in/stages" \
    -o "$work/in/netlist.v" "$engine" $ENGINE_FILES > "$work/synth.log" 2>&1 \
    || { tail -20 "$work/synth.log"; exit 1; }
grep -h "FLOW-040" "$work/synth.log"

timeout_s=${EQCHECK_TIMEOUT:-1260}
lib_list=$(IFS=,; echo "${libs[*]}")
sed -e "s|@LIBS@|${lib_list//,/, }|" \
    -e "s|@THREADS@|${EQCHECK_THREADS:-4}|" \
    -e "s|@WALL@|$((timeout_s - 60))|" \
    "$here/mutant_equivalence.yaml.in" > "$work/job.yaml"

cd "$work"
status=0
timeout "$timeout_s" "${EQCHECK:-eqcheck}" --config job.yaml > eqcheck.out 2>&1 || status=$?
grep "Verdict" eqcheck.out || tail -3 eqcheck.out
if [ -s report.json ]; then
    python3 -c 'import json, sys; print("why:", json.load(open(sys.argv[1])).get("why") or "-")' report.json
fi
if [ "$status" -ne 0 ]; then
    echo "eqcheck failed with exit code $status (0 is equal, 1 differs, 2 no answer, 124 time-out)"
fi
exit "$status"
