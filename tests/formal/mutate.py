#!/usr/bin/env python3
"""Writes a copy of xform_engine.v with one of the mutants below."""

import argparse
import os
import sys

# name: (text in rtl/xform_engine.v, its replacement)
MUTANTS = {
    # the engine as it is, for a check's own run
    "none": ("", ""),
    # control draw 104: running stuck at 1
    "running": ("    wire        running = state == STATE_RUN;\n",
                "    wire        running = 1'b1;\n"),
    # control draw 107: job_accept stuck at 1 in the clock gate's enable
    "job_accept": ("    assign gate_enable = reset | job_accept | ",
                   "    assign gate_enable = reset | 1'b1 | "),
    # rotate_valid stuck at 1 at the write-back queue's push
    "push": ("        .push      (rotate_valid),\n",
             "        .push      (1'b1),\n"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--source", default="rtl/xform_engine.v")
    args = parser.parse_args()

    text = open(args.source).read()
    old, new = MUTANTS[args.mutant]
    if old and text.count(old) != 1:
        sys.exit(f"{args.source}: the text of mutant {args.mutant} occurs {text.count(old)} times, not once")

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as out:
        out.write(text.replace(old, new))
    if old:
        line = text[:text.index(old)].count("\n") + 1
        print(f"{args.output}: mutant {args.mutant} at {args.source}:{line}")
    else:
        print(f"{args.output}: copy of {args.source}")


if __name__ == "__main__":
    main()
