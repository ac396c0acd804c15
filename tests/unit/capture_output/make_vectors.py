#!/usr/bin/env python3
"""Vectors from the reference model for the seq_capture and bin_out benches."""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import prach_model as model  # noqa: E402

CAPTURE_CASES = ("a1", "c2x", "b4dc", "f3", "f0", "b4n")

# B4 on noise, so that the halving above eight repetitions meets odd values
EXTRA_CASES = {
    "b4n": dict(name="b4n", rate=1, short=1, reps=12, skip=117, freq=0x01800000,
                mode="noise", seed=21, shift=0),
}
WORD_MASK = (1 << 19) - 1


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def capture_vectors(out):
    """Filter output and capture words of all eight antennas of each case."""
    for name in CAPTURE_CASES:
        case = EXTRA_CASES.get(name) or model.case_by_name(name)
        stages = {}
        model.run_antennas(case, list(range(8)), stages)
        droop = stages["droop"]
        words = stages["capture"]
        N = words.shape[1]

        # settings word fields, then the sizes the bench needs
        params = [case["rate"], case["short"], case["reps"], case["skip"],
                  case["freq"], droop.shape[1], N]
        write_lines(os.path.join(out, "%s_params.hex" % name),
                    ["%08x" % value for value in params])

        for antenna in range(8):
            write_lines(os.path.join(out, "%s_droop_%d.hex" % (name, antenna)),
                        model.dump_lines(droop[antenna], 16))
            write_lines(os.path.join(out, "%s_capture_%d.hex" % (name, antenna)),
                        model.dump_lines(words[antenna], 19))


def bin_packets(out, seed):
    """Packets of two engines with values near the clamp and at the ties."""
    rng = np.random.default_rng(seed)
    edges = np.array([131068, 131069, 131070, 131071, 131072, 131073, 262143,
                      -131072, -131073, -131074, -131075, -131076, -262144,
                      2, 6, 10, -2, -6, -10, 3, 5, -3, -5, 0, 1, -1],
                     dtype=np.int64)
    for engine in range(2):
        lines = []
        expect = []
        saturated = 0
        packets = 9
        for packet in range(packets):
            # a short and a long format packet, then short ones
            length = (139, 839)[packet] if packet < 2 else int(rng.integers(1, 48))
            # mostly within the transform's bound, some beyond, some edges
            inside = rng.integers(-(1 << 17), (1 << 17) + 1, size=(length, 2))
            full = rng.integers(-(1 << 18), 1 << 18, size=(length, 2))
            draw = rng.random(size=(length, 2))
            values = np.where(draw < 0.1, full, inside)
            values = np.where(draw > 0.75, rng.choice(edges, size=(length, 2)), values)
            rounded, clamped = model.output(values)
            saturated += clamped
            antenna = 4 * engine + packet % 4
            exponent = int(rng.integers(0, 16))
            region = int(rng.integers(0, 3))
            for index in range(length):
                last = 1 if index == length - 1 else 0
                i, q = (int(v) for v in values[index])
                lines.append("%05x %05x %x %03x %x %x %x"
                             % (i & WORD_MASK, q & WORD_MASK, antenna, index,
                                exponent, last, region))
                out_i, out_q = (int(v) for v in rounded[index])
                user = (exponent << 13) | (index << 3) | antenna
                expect.append("%08x %05x %x"
                              % (((out_q & 0xFFFF) << 16) | (out_i & 0xFFFF),
                                 user, last))
        write_lines(os.path.join(out, "bins_%d.hex" % engine), lines)
        write_lines(os.path.join(out, "bins_expect_%d.hex" % engine), expect)
        write_lines(os.path.join(out, "bins_count_%d.hex" % engine),
                    ["%08x" % len(lines), "%08x" % saturated])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=11)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    capture_vectors(args.out)
    bin_packets(args.out, args.seed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
