#!/bin/bash
# Proves a netlist of prach_fe equal to the RTL reference with eqcheck.
# usage: eqcheck.sh WORKDIR REFERENCE NETLIST [STAGES]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
work=$1
reference=$2
netlist=$3
stages=${4:-}

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in/lib"
work=$(realpath "$work")

cp "$reference" "$work/in/ref.v"
cp "$reference.boxes" "$work/in/ref.v.boxes"

libs=()
lib_files=()
for lib in $EQCHECK_LIBS; do
    name=$(basename "$lib" .gz)
    case "$lib" in
        *.gz) gunzip -c "$lib" > "$work/in/lib/$name" ;;
        *) cp "$lib" "$work/in/lib/$name" ;;
    esac
    libs+=("'in/lib/$name'")
    lib_files+=("$work/in/lib/$name")
done

# Outputs that the netlist must not be compared on (scan) become plain wires.
cp "$netlist" "$work/in/netlist.v"
for port in ${EQCHECK_REMOVE_PORTS:-}; do
    python3 "$here/remove_port.py" "$work/in/netlist.v" prach_fe "$port"
done

# Cells without logic pins (fill, tap, decap) are taken out here, so that the
# checker may drop or guess nothing itself. Spares stay in and are counted.
no_guess=false
if [ -n "${EQCHECK_LEFS:-}" ]; then
    python3 "$here/netlist.py" prepare "$work/in/netlist.v" --liberty "${lib_files[@]}" --lef $EQCHECK_LEFS \
        --spare-prefix "${EQCHECK_SPARE_PREFIX:-}" | tee "$work/prepare.txt"
    no_guess=true
fi

hints=""
if [ -n "$stages" ]; then
    cp -r "$stages" "$work/in/stages"
    hints="'in/stages'"
fi

timeout_s=${EQCHECK_TIMEOUT:-3600}
lib_list=$(IFS=,; echo "${libs[*]}")
sed -e "s|@LIBS@|${lib_list//,/, }|" \
    -e "s|@HINTS@|$hints|" \
    -e "s|@NO_GUESS@|$no_guess|" \
    -e "s|@THREADS@|${EQCHECK_THREADS:-6}|" \
    -e "s|@WALL@|$((timeout_s - 60))|" \
    "$here/eqcheck.yaml.in" > "$work/job.yaml"

cd "$work"
status=0
timeout "$timeout_s" "${EQCHECK:-eqcheck}" --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -5 eqcheck.out
if [ "$status" -ne 0 ]; then
    if [ -s report.json ]; then python3 "$here/eqcheck_report.py" report.json || true; fi
    echo "eqcheck failed with exit code $status (0 is equal, 1 differs, 2 no answer, 124 time-out)"
    exit "$status"
fi
python3 "$here/eqcheck_report.py" report.json
