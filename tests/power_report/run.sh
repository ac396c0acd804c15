#!/bin/bash
# Power report on a small run folder, and on broken copies of it that must fail
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
good=tests/power_report/run
out=build/power_report_selftest
rm -rf "$out"
mkdir -p "$out"

python3 flow/power_report.py "$good" > "$out/good.log" || { cat "$out/good.log"; echo "the good run failed"; exit 1; }
for line in "^total +11.000 +100.0" "^u_seqbuf_0/u_macro +1.78 +178 " "^u_bin_out +1 +1 +100.0 "; do
    grep -Eq "$line" "$out/good.log" || { cat "$out/good.log"; echo "the good run's report lacks '$line'"; exit 1; }
done

# each case: name, the message expected, and a command that breaks a copy in $case
status=0
broken() {
    local name=$1 expected=$2 edit=$3
    local case=$out/$name
    cp -r "$good" "$case"
    (cd "$case" && eval "$edit")
    if python3 flow/power_report.py "$case" > "$case.log"; then
        echo "FAIL $name: the report passed"
        status=1
    elif ! grep -q "$expected" "$case.log"; then
        echo "FAIL $name: expected '$expected', got: $(cat "$case.log")"
        status=1
    else
        echo "ok   $name: $(tail -1 "$case.log")"
    fi
}

broken missing_column "columns" \
    "cut -f1-4,6 power/instances.tsv > t && mv t power/instances.tsv"
broken unparsed_line "unparsed power" \
    "sed -i '5s/\t[^\t]*\t/\tabc\t/2' power/instances.tsv"
broken short_line "fields" \
    "sed -i '6s/\t[^\t]*$//' power/instances.tsv"
broken total_off "total power" \
    "python3 -c 'import json; r = json.load(open(\"report.json\")); r[\"checks\"][\"power\"][\"figures\"][\"power_mw\"][\"value\"] += 0.01; json.dump(r, open(\"report.json\", \"w\"))'"
broken internal_off "internal power" \
    "awk -F'\t' -v OFS='\t' 'NR == 8 { \$3 += 0.001; \$6 += 0.001 } { print }' power/instances.tsv > t && mv t power/instances.tsv"
broken unknown_unit "matches no unit" \
    "sed -i 's/^hold12/spare12/' power/instances.tsv"
broken no_ce_activity "no activity on u_seqbuf_0/u_macro/ce_in" \
    "sed -i '/u_seqbuf_0.u_macro.ce_in/d' activity/activity.tcl"
broken unparsed_activity "unparsed activity" \
    "sed -i 's/{2.24972e+09 0.499437}/{fast}/' activity/activity.tcl"
broken no_power_check "no power check" \
    "python3 -c 'import json; r = json.load(open(\"report.json\")); del r[\"checks\"][\"power\"]; json.dump(r, open(\"report.json\", \"w\"))'"

# RVT twins: the fixture's cells against the kit's SS Liberty
libs=${SS_LIBS:-$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_SS_nldm_2*.lib*)}
rvt() {
    local name=$1 expected=$2 tsv=$3
    shift 3
    if python3 flow/rvt_leakage.py "$tsv" "$@" > "$out/rvt_$name.log"; then
        echo "FAIL rvt $name: the bound passed"
        status=1
    elif ! grep -q "$expected" "$out/rvt_$name.log"; then
        echo "FAIL rvt $name: expected '$expected', got: $(cat "$out/rvt_$name.log")"
        status=1
    else
        echo "ok   rvt $name: $(tail -1 "$out/rvt_$name.log")"
    fi
}
python3 flow/rvt_leakage.py $good/power/instances.tsv $libs > "$out/rvt_good.log" \
    || { cat "$out/rvt_good.log"; echo "the RVT bound failed on the good run"; exit 1; }
grep -Eq "^all +7 " "$out/rvt_good.log" || { cat "$out/rvt_good.log"; echo "the RVT bound missed cells"; exit 1; }
sed 's/^hold12\tBUFx2_ASAP7_75t_L/hold12\tBUFx2_ASAP7_75t_Q/' $good/power/instances.tsv > "$out/rvt_flavour.tsv"
rvt unknown_flavour "is no ASAP7 standard cell" "$out/rvt_flavour.tsv" $libs
rvt no_twin "is in none of the Liberty files" $good/power/instances.tsv $(echo $libs | tr ' ' '\n' | grep -v _RVT_)
sed '4s/\t[^\t]*\t\([^\t]*\)$/\tleaky\t\1/' $good/power/instances.tsv > "$out/rvt_unparsed.tsv"
rvt unparsed "unparsed leakage" "$out/rvt_unparsed.tsv" $libs
zcat "$(echo $libs | tr ' ' '\n' | grep INVBUF_LVT)" | sed 's/leakage_power ()/leakage_table ()/' > "$out/invbuf_lvt_broken.lib"
rvt no_default_leakage "no state-independent leakage" $good/power/instances.tsv \
    $(echo $libs | tr ' ' '\n' | grep -v INVBUF_LVT) "$out/invbuf_lvt_broken.lib"

exit $status
