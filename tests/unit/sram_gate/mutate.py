"""Copies of the SRAM wrappers with a faulty clock gate enable, for the self-test."""

import argparse
import pathlib
import re
import shutil

ENABLE = re.compile(r"\.enable(\s*)\(ce\)")
TEST_EN = re.compile(r"\.test_en(\s*)\(test_en\)")
GATE = "    clock_gate u_clock_gate ("

# The early enable takes the unit bench's request, which leads ce by a cycle,
# so that copy builds only into sram_gate_tb.
MUTANTS = {
    "enable_high": [(ENABLE, r".enable\1(1'b1)")],
    "enable_late": [(ENABLE, r".enable\1(enable_late)"),
                    (re.escape(GATE), "    reg enable_late;\n\n"
                     "    always @(posedge clk)\n"
                     "        enable_late <= ce;\n\n" + GATE)],
    "enable_early": [(ENABLE, r".enable\1($root.sram_gate_tb.request_ce)")],
    "enable_low": [(ENABLE, r".enable\1(1'b0)")],
    "test_en_ignored": [(TEST_EN, r".test_en\1(1'b0)")],
    "test_en_high": [(TEST_EN, r".test_en\1(1'b1)")],
}
FILES = ["seq_buffer.v", "delay_ram.v"]


def mutate(text, changes, name):
    for pattern, replacement in changes:
        text, count = re.subn(pattern, replacement, text)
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
        for name in FILES:
            text = (rtl / name).read_text()
            changed = mutate(text, MUTANTS[mutant], f"{mutant} {name}")
            (folder / name).write_text(changed)
        print(folder)


if __name__ == "__main__":
    main()
