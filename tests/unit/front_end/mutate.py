"""Copies of cic_decim with faults that only some antenna orders reveal, for the self-test."""

import argparse
import pathlib
import re
import shutil

# The integrators are written a cycle late and nothing is forwarded, so a
# sample that follows one of its own antenna in the next cycle reads the state
# from before that sample.
LATE_WRITE = """    reg [119:0] late_i;
    reg [119:0] late_q;
    reg [2:0]   late_count;
    reg [7:0]   late_hit;

    always @(posedge clk) begin
        late_i <= new_i;
        late_q <= new_q;
        late_count <= count + 3'd1;
        late_hit <= reset ? 8'd0 : hit;
    end

    genvar a;"""

MUTANTS = {
    "no_forward": [
        (r"    genvar a;", LATE_WRITE),
        (r"\.enable    \(hit\[a\]\)", ".enable    (late_hit[a])"),
        (r"integ_i <= new_i;", "integ_i <= late_i;"),
        (r"integ_q <= new_q;", "integ_q <= late_q;"),
        (r"samples <= count \+ 3'd1;", "samples <= late_count;"),
    ],
    # The sample counter of an antenna with a sample in the opening cycle
    # carries on from the occasion before. Openings that meet every antenna
    # on a decimation period's edge cannot tell.
    "count_kept": [
        (r"count = count \| \(count_all\[index\*3 \+: 3\] & \{3\{read_select\[index\]\}\}\);",
         "count = count | (count_all[index*3 +: 3] & {3{in_ant == index && !cleared[index]}});"),
    ],
}


def mutate(text, changes, name):
    for pattern, replacement in changes:
        text, count = re.subn(pattern, lambda match: replacement, text)
        if count != 1:
            raise SystemExit(f"{name}: {count} matches of {pattern!r}, expected 1")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", required=True)
    parser.add_argument("mutants", nargs="*", default=list(MUTANTS))
    args = parser.parse_args()

    rtl = pathlib.Path(args.rtl)
    for mutant in args.mutants:
        folder = pathlib.Path(args.out) / mutant
        folder.mkdir(parents=True, exist_ok=True)
        shutil.copy(rtl / "clock_gate.v", folder / "clock_gate.v")
        text = (rtl / "cic_decim.v").read_text()
        (folder / "cic_decim.v").write_text(mutate(text, MUTANTS[mutant], mutant))
        print(folder)


if __name__ == "__main__":
    main()
