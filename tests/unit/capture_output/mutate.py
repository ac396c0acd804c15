"""Copies of seq_capture and bin_out with a faulty FIFO clock gate, for the self-test."""

import argparse
import pathlib
import re
import shutil

TEST_EN = re.compile(r"(u_fifo_gate \([^;]*?\.test_en\s*)\(test_en\)")
GATE = "    clock_gate u_fifo_gate ("

# The write condition of each FIFO, which is also its gate's enable
WRITE = {"seq_capture.v": "push", "bin_out.v": "arrive"}


def enable(name):
    return re.compile(r"(u_fifo_gate \([^;]*?\.enable\s*)\(" + WRITE[name] + r"\)")


def late(name):
    return ("    reg enable_late;\n\n"
            "    always @(posedge clk)\n"
            f"        enable_late <= {WRITE[name]};\n\n" + GATE)


MUTANTS = {
    "enable_high": lambda name: [(enable(name), r"\1(1'b1)")],
    "enable_late": lambda name: [(enable(name), r"\1(enable_late)"),
                                 (re.escape(GATE), late(name))],
    "test_en_ignored": lambda name: [(TEST_EN, r"\1(1'b0)")],
}
FILES = ["seq_capture.v", "bin_out.v"]


def mutate(text, changes, name):
    for pattern, replacement in changes:
        text, count = re.subn(pattern, lambda match: match.expand(replacement), text)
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
        for name in ["clock_gate.v", "seq_buffer.v"]:
            shutil.copy(rtl / name, folder / name)
        for name in FILES:
            text = (rtl / name).read_text()
            changed = mutate(text, MUTANTS[mutant](name), f"{mutant} {name}")
            (folder / name).write_text(changed)
        print(folder)


if __name__ == "__main__":
    main()
