#!/bin/bash
# The SAT read bench must pass on the ring node as it is and fail on every
# faulty copy of its held byte and REVISION.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
here=tests/unit/cfg
out=build/unit/sat_selftest
rm -rf $out
mkdir -p $out

wrappers="rtl/sync_2ff.v rtl/clock_gate.v tb/models/icg_cell.v"

# faulty copies
python3 - rtl/cfg_ring.v $out <<'EOF' || exit 1
import os, sys

source, out = sys.argv[1], sys.argv[2]
text = open(source).read()

capture = "        else if (sat_lo_read)\n            sat_held <= status_copy[24:17];\n"
faults = {
    "none": [],
    "held_live": [("read_value = sat_held;", "read_value = status_copy[24:17];")],
    "held_never": [("else if (sat_lo_read)", "else if (1'b0)")],
    "held_any_read": [("sat_lo_read = read_strobe & (address == SAT_LO);", "sat_lo_read = read_strobe;")],
    "held_any_frame": [("sat_lo_read = read_strobe & (address == SAT_LO);",
                        "sat_lo_read = data_byte & (address == SAT_LO);")],
    "held_low_nibble": [("sat_lo_read = read_strobe & (address == SAT_LO);",
                         "sat_lo_read = read_strobe & (address[3:0] == SAT_LO[3:0]);")],
    "held_newest": [("sat_held <= status_copy[24:17];",
                     "sat_held <= (status_req_seen && !status_ack) ? status_data[24:17] : status_copy[24:17];")],
    "held_late": [("reg [7:0] sat_held;\n",
                   "reg [7:0] sat_held;\n    reg       sat_lo_late;\n\n"
                   "    always @(posedge clk)\n        sat_lo_late <= sat_lo_read;\n"),
                  ("else if (sat_lo_read)", "else if (sat_lo_late)")],
    "held_no_reset": [("sat_held <= 8'h00;", "sat_held <= sat_held;")],
    "held_written": [(capture, capture + "        else if (write_strobe && address == SAT_HELD)\n"
                                          "            sat_held <= ring_in_data;\n")],
    "revision_value": [("REVISION_VALUE = 8'h01;", "REVISION_VALUE = 8'h03;")],
    "revision_alias": [("            REVISION:\n", "            REVISION, 8'h8E:\n")],
}

for name, edits in faults.items():
    faulty = text
    for old, new in edits:
        if faulty.count(old) != 1:
            sys.exit(f"{name}: '{old.strip()}' is not in {source} exactly once")
        faulty = faulty.replace(old, new)
    os.makedirs(f"{out}/{name}")
    open(f"{out}/{name}/cfg_ring.v", "w").write(faulty)
    print(name, file=open(f"{out}/faults.txt", "a"))
EOF

status=0
for fault in $(cat $out/faults.txt); do
    dir=$out/$fault
    if ! verilator --binary --timing -j 2 --timescale 1ps/1ps --x-initial unique --sched-zero-delay \
        -Wno-DECLFILENAME -Wno-LATCH --top-module sat_read_tb -Mdir $dir/obj \
        $here/sat_read_tb.sv $dir/cfg_ring.v $wrappers > $dir/build.log 2>&1; then
        echo "$fault: the bench did not build"
        status=1
        continue
    fi
    timeout 60 $dir/obj/Vsat_read_tb +verilator+rand+reset+2 +verilator+seed+3 > $dir/run.log 2>&1
    result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' $dir/run.log || echo "no closing line")
    first=$(grep -m 1 '^FAIL' $dir/run.log)
    if [ "$fault" = none ]; then
        [[ "$result" =~ \ 0\ failed$ ]] || status=1
    elif [[ ! "$result" =~ \ [1-9][0-9]*\ failed$ ]]; then
        status=1
        first="not caught"
    fi
    echo "$fault: $result; ${first:-no FAIL line}"
done

if [ $status -eq 0 ]; then
    echo "SAT read self-test: the bench passes on the ring node and catches every faulty copy"
else
    echo "SAT read self-test failed"
fi
exit $status
