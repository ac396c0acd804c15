#!/usr/bin/env python3
"""Stimulus and expected stage outputs for the front-end unit testbenches.

For every case and antenna the reference model gives the input samples, the
mixer output, the CIC output and the last filter's output. Each file holds
one hex value pair per line ({Q, I}), antenna 0 first, with the same number
of lines for every antenna.

The case "edge" has its own stimulus for each unit, built to hit rounding
ties and full-scale values, which noise almost never does: the mixer gets
-32768 against odd table values, the CIC constant inputs of 4 modulo 8 and
full-scale steps, the filters odd impulses (ties on the halfband's centre tap)
and full-scale noise. The expected values come from the model's stage
functions all the same.
"""

import argparse
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(
    os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import numpy as np  # noqa: E402
import prach_model as pm  # noqa: E402

# samples per antenna, enough for 3072 CIC outputs each
SAMPLES = 24576
INPUTS = SAMPLES // 8
MIXER_LINES = 1536
CIC_LINES = 1024


def write_pairs(path, values, bits):
    """values: (antennas, count, 2) integers; writes {Q, I} per line."""
    mask = (1 << bits) - 1
    digits = (2 * bits + 3) // 4
    with open(path, "w") as handle:
        for antenna in values:
            for i, q in antenna:
                word = ((int(q) & mask) << bits) | (int(i) & mask)
                handle.write("%0*x\n" % (digits, word))


def make_case(name, out, check=False):
    """Vectors of one of the model's cases."""
    case = pm.case_by_name(name)
    rate, _, _ = pm.occasion_settings(case)
    antennas = list(range(8))
    samples = pm.stimulus(case["seed"], antennas, SAMPLES, case["mode"],
                          case["shift"])
    mixed = pm.nco_mix(samples, case["freq"])
    decimated = pm.cic(mixed)
    filtered = pm.filter_chain(decimated, rate)
    if check:
        antenna = len(name) % 8
        check_dump(name, antenna, "droop", filtered[antenna])

    write_pairs(os.path.join(out, name + "_input.hex"),
                samples[:, :MIXER_LINES], 16)
    write_pairs(os.path.join(out, name + "_input_long.hex"), samples, 16)
    write_pairs(os.path.join(out, name + "_mixer.hex"),
                mixed[:, :MIXER_LINES], 18)
    write_pairs(os.path.join(out, name + "_mixer_long.hex"),
                mixed[:, :8 * CIC_LINES], 18)
    write_pairs(os.path.join(out, name + "_cic.hex"),
                decimated[:, :CIC_LINES], 16)
    write_pairs(os.path.join(out, name + "_cic_long.hex"), decimated, 16)
    write_pairs(os.path.join(out, name + "_filter.hex"), filtered, 16)
    with open(os.path.join(out, name + ".txt"), "w") as handle:
        handle.write("%d %08x %d %d %d\n" % (rate, case["freq"] % 2**32,
                                             decimated.shape[1],
                                             filtered.shape[1],
                                             SAMPLES))
    return rate, decimated.shape[1], filtered.shape[1]


def check_dump(name, antenna, stage, values):
    """Compare values with the model's own stage dump of the same antenna."""
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "dump.txt")
        subprocess.run([sys.executable, os.path.join(ROOT, "model", "prach_model.py"),
                        "--case", name, "--stage", stage, "--antenna", str(antenna),
                        "--out", path], check=True)
        with open(path) as handle:
            dumped = handle.read().split()
    # the dump covers the case's own occasion, which may be the shorter
    ours = pm.dump_lines(values, pm.STAGE_BITS[stage])
    length = min(len(dumped) // 2, len(ours))
    if length < 100 or [" ".join(dumped[2 * n:2 * n + 2]) for n in range(length)] != ours[:length]:
        raise SystemExit("%s antenna %d: %s differs from the model's dump"
                         % (name, antenna, stage))
    print("%s antenna %d: %d %s outputs agree with the model's dump"
          % (name, antenna, length, stage))


def make_edge(name, out, check=False):
    """Vectors of the edge case, whatever the name."""
    rng = np.random.default_rng(11)
    freq = 0x0C49BA5F
    rate = 0

    # mixer: ties where the table value is odd
    samples = rng.integers(-32768, 32768, size=(8, MIXER_LINES, 2))
    kind = np.arange(MIXER_LINES) % 4
    samples[:, kind == 0] = (-32768, 0)
    samples[:, kind == 1] = (0, -32768)
    samples[:, kind == 2] = (32767, -32768)
    mixed = pm.nco_mix(samples, freq)

    # CIC: constants of 4 modulo 8 give ties once the comb has settled
    block = 256
    count = 8 * CIC_LINES
    level = rng.integers(-11585, 11586, size=(8, count // block, 2)) * 8 + 4
    steps = np.repeat(level, block, axis=1)
    full = np.where(rng.integers(0, 2, size=(8, count, 2)) == 1, 92682, -92682)
    odd_blocks = (np.arange(count) // block) % 2 == 1
    cic_input = np.where(odd_blocks[None, :, None], full, steps)
    cic_output = pm.cic(cic_input)

    # filters: odd impulses every 40 inputs, then noise at the CIC's largest
    filter_input = rng.integers(-11585, 11586, size=(8, INPUTS, 2))
    impulses = np.arange(INPUTS) < INPUTS // 2
    filter_input[:, impulses] = 0
    positions = np.arange(0, INPUTS // 2, 40)
    filter_input[:, positions] = rng.integers(-5792, 5793, size=(8, len(positions), 2)) * 2 + 1
    filtered = pm.filter_chain(filter_input, rate)

    write_pairs(os.path.join(out, "edge_input.hex"), samples, 16)
    write_pairs(os.path.join(out, "edge_mixer.hex"), mixed, 18)
    write_pairs(os.path.join(out, "edge_mixer_long.hex"), cic_input, 18)
    write_pairs(os.path.join(out, "edge_cic.hex"), cic_output, 16)
    write_pairs(os.path.join(out, "edge_cic_long.hex"), filter_input, 16)
    write_pairs(os.path.join(out, "edge_filter.hex"), filtered, 16)
    with open(os.path.join(out, "edge.txt"), "w") as handle:
        handle.write("%d %08x %d %d %d\n" % (rate, freq, INPUTS,
                                             filtered.shape[1], count))
    return rate, INPUTS, filtered.shape[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--check-dumps", action="store_true",
                        help="compare the last filter's output of one antenna "
                             "of each model case with the model's stage dump")
    parser.add_argument("cases", nargs="*", default=["f0", "f3", "a1", "edge"])
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in args.cases:
        make = make_edge if name == "edge" else make_case
        rate, cic_count, filter_count = make(name, args.out, args.check_dumps)
        print("%-4s rate %d: %d CIC and %d filter outputs per antenna"
              % (name, rate, cic_count, filter_count))
    return 0


if __name__ == "__main__":
    sys.exit(main())
