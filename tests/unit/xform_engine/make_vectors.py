#!/usr/bin/env python3
"""Buffer contents, jobs and expected bins for the transform engine testbench.

The words are the reference model's capture output for some antennas of the
model's cases, random full-scale words for long regions, and DC at the 19-bit
bound, I = Q on every word, where the first pass's butterfly sums are at their
largest. The expected bins and block exponents come from the model's fft_bfp
and select_bins.

The main set (--set main) holds the cases, the random words and one short
region of DC 262143. The set dc_long holds a long region (first pass radix 3)
of DC -262144 and, with two buffers or more, one of DC 262143; it is a set of
its own because the main set takes every long region.
"""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(
    os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import prach_model as pm  # noqa: E402

REGION_BASE = {0: 0, 1: 1536, 2: 1792}
REGION_SIZE = {0: 1536, 1: 256, 2: 256}
WORD_MASK = (1 << 19) - 1


def case_words(name, antenna):
    """Capture words of one antenna of a model case, and R > 8."""
    case = pm.case_by_name(name)
    stages = {}
    pm.run_antennas(case, [antenna], stages)
    return stages["capture"][0], pm.occasion_settings(case)[2] > 8


def dc_words(value, size):
    """Every word of a region I = Q = value."""
    return np.full((size, 2), value, dtype=np.int64)


def random_words(seed, bits, step=1):
    """Random multiples of step in a long region, within +-2**(bits-1)."""
    rng = np.random.default_rng(seed)
    limit = (1 << (bits - 1)) // step
    return step * rng.integers(-limit + 1, limit, size=(1536, 2),
                               dtype=np.int64)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--first-ant", type=int, default=4)
    parser.add_argument("--num-ant", type=int, default=4)
    parser.add_argument("--out", required=True)
    parser.add_argument("--set", choices=("main", "dc_long"), default="main")
    args = parser.parse_args()
    first = args.first_ant
    last_local = args.num_ant - 1

    # (region, [(local buffer, source)]); a source is (case, antenna) of the
    # model, (seed, bits) of random words, 19 bits being full scale, or
    # ("dc", value) for DC at that value
    last = args.num_ant - 1
    if args.set == "dc_long":
        # A first radix-3 pass on unscaled words of 262143 would reach
        # 786,429; the shift from M0 must keep it in the word.
        jobs = [(0, [(0, ("dc", -262144))]
                 + ([(last, ("dc", 262143))] if last > 0 else []))]
        return write_vectors(args, first, jobs)
    jobs = [
        (0, [(0, ("f3", first)), (last, (11, 19))]),
        (1, [(1, ("a1", first + 1))] + ([(last, ("a1", first + last))] if last > 1 else [])),
        (2, [(last, ("b4dc", first + last))]),
    ]
    if last > 1:
        jobs.append((0, [(1, (12, 17))]))
    # Words of 2^16 times -3 to 3 are scaled to odd multiples of 2^13 in the
    # first pass, so the radix-3 and twiddle roundings often meet exact ties.
    if last > 2:
        jobs.append((0, [(2, (13, 19, 1 << 16))]))
    # DC at the bound in a short region: a first radix-4 butterfly on four
    # unscaled words of 262143 would reach 1,048,572 and wrap the word.
    jobs.append((2, [(0, ("dc", 262143))]))
    return write_vectors(args, first, jobs)


def write_vectors(args, first, jobs):
    """Buffer loads, jobs, packets and bins of the jobs, and the free regions."""
    # regions that no job uses take the random capture writes
    free = [0b111] * args.num_ant
    for region, members in jobs:
        for local, _ in members:
            free[local] &= ~(1 << region)

    loads = []
    job_lines = []
    packet_lines = []
    bin_lines = []
    for region, members in jobs:
        mask = 0
        bitlen = 0
        halved = None
        expected = []
        for local, source in members:
            if source[0] == "dc":
                words, job_halved = dc_words(source[1], REGION_SIZE[region]), False
            elif isinstance(source[0], str):
                words, job_halved = case_words(*source)
            else:
                words, job_halved = random_words(*source), False
            if halved is not None and halved != job_halved:
                raise ValueError("one job mixes R > 8 and R <= 8")
            halved = job_halved
            if len(words) != REGION_SIZE[region]:
                raise ValueError("region %d does not take %d words"
                                 % (region, len(words)))
            antenna = first + local
            mask |= 1 << antenna
            m0 = int(np.abs(words).max())
            bitlen |= pm.bit_length(m0) << (5 * antenna)
            for offset, (i, q) in enumerate(words):
                address = REGION_BASE[region] + offset
                word = (int(i) & WORD_MASK) | ((int(q) & WORD_MASK) << 19)
                loads.append((local << 50) | (address << 39) | word)
            data, exponent = pm.fft_bfp(words, len(words),
                                        pm.bit_length(m0), job_halved)
            bins = pm.select_bins(data, len(words))
            expected.append((antenna, exponent, bins))
        job_lines.append((region << 49) | (int(halved) << 48) | (mask << 40)
                         | bitlen)
        for antenna, exponent, bins in sorted(expected, key=lambda e: e[0]):
            packet_lines.append((antenna << 16) | (region << 14)
                                | (exponent << 10) | (len(bins) - 1))
            for i, q in bins:
                bin_lines.append(((int(q) & WORD_MASK) << 19)
                                 | (int(i) & WORD_MASK))
            print("job region %d antenna %d: E %d" % (region, antenna,
                                                      exponent))

    os.makedirs(args.out, exist_ok=True)
    files = (("loads.hex", loads, 14), ("jobs.hex", job_lines, 13),
             ("packets.hex", packet_lines, 5), ("bins.hex", bin_lines, 10))
    for name, lines, digits in files:
        with open(os.path.join(args.out, name), "w") as handle:
            for value in lines:
                handle.write("%0*x\n" % (digits, value))
    with open(os.path.join(args.out, "free.hex"), "w") as handle:
        for mask in free:
            handle.write("%x\n" % mask)
    with open(os.path.join(args.out, "counts.hex"), "w") as handle:
        for _, lines, _ in files:
            handle.write("%08x\n" % len(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
