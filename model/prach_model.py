#!/usr/bin/env python3
"""Bit-exact reference model of prach_fe.

Complex values are int64 arrays whose last axis holds I and Q. Every stage
checks that its results fit the width the hardware gives them and raises
OverflowError otherwise, so a bound that fails never passes silently.
"""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gen_tables import sine_table, twiddle_cos, twiddle_sin  # noqa: E402

SINE = np.array(sine_table(), dtype=np.int64)
WR = np.array(twiddle_cos(), dtype=np.int64)
WI = np.array(twiddle_sin(), dtype=np.int64)

HALFBAND = np.array([69, 0, -823, 0, 3348, 0, -10182, 0, 40345, 65536, 40345,
                     0, -10182, 0, 3348, 0, -823, 0, 69], dtype=np.int64)
DROOP = {
    0: np.array([2, -16, 82, -513, 115576, -513, 82, -16, 2], dtype=np.int64),
    1: np.array([9, -68, 350, -2104, 118314, -2104, 350, -68, 9],
                dtype=np.int64),
    2: np.array([46, -354, 1774, -9336, 130428, -9336, 1774, -354, 46],
                dtype=np.int64),
}
HALFBANDS_FOR_RATE = {0: 3, 1: 2, 2: 1}
DECIMATION = {0: 64, 1: 32, 2: 16}
RADICES = {1536: (3, 4, 4, 4, 4, 2), 256: (4, 4, 4, 4)}
BINS = {1536: 839, 256: 139}

MIXER_BITS = 18
CIC_BITS = 30
SAMPLE_BITS = 16
WORD_BITS = 19
EXPONENT_MAX = 15
C3 = 113512

# Shared with the testbench: rows are only ever appended.
CASES = [
    # name, rate, short, reps, skip, freq, mode, seed, shift
    ("f0", 0, 0, 1, 198, 0x00C49BA6, "noise", 1, 0),
    ("f1", 0, 0, 2, 1314, 0xFF3B645A, "noise", 2, 1),
    ("f2", 0, 0, 4, 293, 0x01000000, "noise", 3, 2),
    ("f3", 2, 0, 4, 792, 0x00400000, "noise", 4, 0),
    ("a1", 1, 1, 2, 36, 0x02000000, "noise", 5, 0),
    ("c2x", 2, 1, 4, 256, 0xFE000000, "noise", 6, 0),
    ("b4dc", 1, 1, 12, 117, 0x00000000, "dc", 7, 0),
    ("c0", 2, 1, 1, 155, 0x00800000, "noise", 8, 3),
    ("b4tone", 1, 1, 12, 117, 0x001851EC, "dc", 9, 0),
]
CASE_FIELDS = ("name", "rate", "short", "reps", "skip", "freq", "mode",
               "seed", "shift")


# Arithmetic

def rhe(v, s):
    """v / 2**s rounded to the nearest integer, ties to even."""
    v = np.asarray(v, dtype=np.int64)
    if s == 0:
        return v.copy()
    quotient = v >> s
    remainder = v & ((1 << s) - 1)
    half = 1 << (s - 1)
    up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + up


def check_width(v, bits, what):
    v = np.asarray(v)
    if v.size and (v.min() < -(1 << (bits - 1)) or v.max() >= 1 << (bits - 1)):
        raise OverflowError("%s exceeds %d bits (range %d to %d)"
                            % (what, bits, v.min(), v.max()))
    return v


def wrap(v, bits):
    """Two's-complement value of the low bits of v."""
    v = np.asarray(v, dtype=np.int64) & ((1 << bits) - 1)
    return v - ((v >> (bits - 1)) << bits)


def bit_length(m):
    return int(m).bit_length()


def complex_pair(i, q):
    return np.stack([np.asarray(i, dtype=np.int64),
                     np.asarray(q, dtype=np.int64)], axis=-1)


# Stimulus

def xorshift32(state):
    state ^= (state << np.uint32(13))
    state ^= (state >> np.uint32(17))
    state ^= (state << np.uint32(5))
    return state


def stimulus(seed, antennas, count, mode, shift):
    """Samples of the given antennas, shape (len(antennas), count, 2)."""
    if mode == "dc":
        samples = np.empty((len(antennas), count, 2), dtype=np.int64)
        samples[..., 0] = 32767
        samples[..., 1] = -32768
        return samples
    if mode != "noise":
        raise ValueError("unknown mode %r" % mode)

    start = [(seed ^ (0x9E3779B9 * (a + 1))) % 2**32 for a in antennas]
    state = np.array([s if s else 1 for s in start], dtype=np.uint32)
    states = np.empty((len(antennas), count), dtype=np.uint32)
    for n in range(count):
        state = xorshift32(state)
        states[:, n] = state
    low = wrap(states.astype(np.int64) & 0xFFFF, 16)
    high = wrap(states.astype(np.int64) >> 16, 16)
    return complex_pair(low >> shift, high >> shift)


# Front end

def nco_mix(samples, freq):
    """Multiply sample n by exp(-j*phase), phase = n * freq modulo 2**32."""
    samples = np.asarray(samples, dtype=np.int64)
    n = np.arange(samples.shape[-2], dtype=np.int64)
    phase = (n * (freq % 2**32)) % 2**32
    index = phase >> 22
    quadrant = index >> 8
    step = index & 255
    direct = SINE[step]
    mirror = SINE[255 - step]
    sin = np.choose(quadrant, [direct, mirror, -direct, -mirror])
    cos = np.choose(quadrant, [mirror, -direct, -mirror, direct])
    x_i = samples[..., 0]
    x_q = samples[..., 1]
    y = complex_pair(rhe(x_i * cos + x_q * sin, 16),
                     rhe(x_q * cos - x_i * sin, 16))
    return check_width(y, MIXER_BITS, "mixer output")


def cic(y):
    """Fourth-order CIC with the integrators as the hardware pipelines them."""
    y = np.asarray(y, dtype=np.int64)
    mask = (1 << CIC_BITS) - 1

    # integrators, the later three one sample behind the one before
    stage = np.cumsum(y, axis=-2) & mask
    for _ in range(3):
        summed = np.cumsum(stage, axis=-2) & mask
        stage = np.zeros_like(summed)
        stage[..., 1:, :] = summed[..., :-1, :]

    # comb at every eighth sample
    comb = stage[..., 7::8, :]
    for _ in range(4):
        previous = np.zeros_like(comb)
        previous[..., 1:, :] = comb[..., :-1, :]
        comb = (comb - previous) & mask
    out = rhe(wrap(comb, CIC_BITS), 15)
    return check_width(out, SAMPLE_BITS, "CIC output")


def fir(x, taps):
    x = np.asarray(x, dtype=np.int64)
    count = x.shape[-2]
    flat = x.reshape(-1, count, 2)
    acc = np.empty_like(flat)
    for row in range(flat.shape[0]):
        for part in range(2):
            acc[row, :, part] = np.convolve(flat[row, :, part], taps)[:count]
    return acc.reshape(x.shape)


def halfband(x):
    """Halfband decimator, one output after each odd-numbered input."""
    acc = fir(x, HALFBAND)[..., 1::2, :]
    return check_width(rhe(acc, 17), SAMPLE_BITS, "halfband output")


def droop(x, rate):
    """Droop compensator of the given RATE, one output per input."""
    acc = fir(x, DROOP[rate])
    return check_width(rhe(acc, 17), SAMPLE_BITS, "droop output")


def filter_chain(y, rate, stages=None):
    """Halfbands and droop after the CIC; stages collects each output."""
    x = y
    for number in range(1, HALFBANDS_FOR_RATE[rate] + 1):
        x = halfband(x)
        if stages is not None:
            stages["hb%d" % number] = x
    x = droop(x, rate)
    if stages is not None:
        stages["droop"] = x
    return x


def capture(v, N, R, skip):
    """Combine R repetitions after skip samples; returns words and M0."""
    v = np.asarray(v, dtype=np.int64)
    if v.shape[-2] < skip + R * N:
        raise ValueError("%d samples, the capture needs %d"
                         % (v.shape[-2], skip + R * N))
    u = v[..., skip:skip + R * N, :]
    if R > 8:
        u = rhe(u, 1)
    shape = u.shape[:-2] + (R, N, 2)
    words = u.reshape(shape).sum(axis=-3)
    check_width(words, WORD_BITS, "captured word")
    largest = np.abs(words).max(axis=(-2, -1))
    return words, (int(largest) if largest.ndim == 0 else largest)


# Transform

def butterfly(radix, x):
    """x has the butterfly inputs on axis 1; returns outputs the same way."""
    i = x[..., 0]
    q = x[..., 1]
    if radix == 2:
        return np.stack([x[:, 0] + x[:, 1], x[:, 0] - x[:, 1]], axis=1)
    if radix == 4:
        y_i = [i[:, 0] + i[:, 1] + i[:, 2] + i[:, 3],
               i[:, 0] + q[:, 1] - i[:, 2] - q[:, 3],
               i[:, 0] - i[:, 1] + i[:, 2] - i[:, 3],
               i[:, 0] - q[:, 1] - i[:, 2] + q[:, 3]]
        y_q = [q[:, 0] + q[:, 1] + q[:, 2] + q[:, 3],
               q[:, 0] - i[:, 1] - q[:, 2] + i[:, 3],
               q[:, 0] - q[:, 1] + q[:, 2] - q[:, 3],
               q[:, 0] + i[:, 1] - q[:, 2] - i[:, 3]]
        return complex_pair(np.stack(y_i, axis=1), np.stack(y_q, axis=1))
    if radix == 3:
        s_i = i[:, 1] + i[:, 2]
        s_q = q[:, 1] + q[:, 2]
        d_i = i[:, 1] - i[:, 2]
        d_q = q[:, 1] - q[:, 2]
        base_i = 2**17 * i[:, 0] - 2**16 * s_i
        base_q = 2**17 * q[:, 0] - 2**16 * s_q
        y_i = [i[:, 0] + s_i, rhe(base_i + C3 * d_q, 17),
               rhe(base_i - C3 * d_q, 17)]
        y_q = [q[:, 0] + s_q, rhe(base_q - C3 * d_i, 17),
               rhe(base_q + C3 * d_i, 17)]
        return complex_pair(np.stack(y_i, axis=1), np.stack(y_q, axis=1))
    raise ValueError("radix %d" % radix)


def rotate(y, exponent, span):
    """Multiply by W(exponent, span); exponent 0 is an exact one."""
    t = exponent * (1536 // span)
    wr = WR[t]
    wi = WI[t]
    y_i = y[..., 0]
    y_q = y[..., 1]
    z = complex_pair(rhe(y_i * wr - y_q * wi, 17),
                     rhe(y_i * wi + y_q * wr, 17))
    return np.where((exponent == 0)[..., None], y, z)


def pass_shift(radix, bitlen):
    return max(0, bitlen + (2 if radix == 2 else 3) - 18)


def fft_bfp(words, N, bitlen0, halved, trace=None):
    """In-place mixed-radix DIF transform with block floating point.

    Returns the words in buffer order after the last pass and the block
    exponent. trace, if given, receives (radix, shift, largest written) for
    every pass.
    """
    data = np.array(words, dtype=np.int64).reshape(N, 2)
    check_width(data, WORD_BITS, "transform input")
    exponent = 1 if halved else 0
    bitlen = bitlen0
    span = N
    for radix in RADICES[N]:
        shift = pass_shift(radix, bitlen)
        exponent += shift
        stride = span // radix
        x = rhe(data, shift).reshape(N // span, radix, stride, 2)
        y = butterfly(radix, x)
        j = np.arange(stride, dtype=np.int64)
        k = np.arange(radix, dtype=np.int64)
        twiddle = (k[:, None] * j[None, :])[None, :, :]
        y = rotate(y, np.broadcast_to(twiddle, y.shape[:-1]), span)
        data = check_width(y.reshape(N, 2), WORD_BITS, "transform word")
        largest = int(np.abs(data).max())
        bitlen = bit_length(largest)
        if trace is not None:
            trace.append((radix, shift, largest))
        span = stride
    return data, min(exponent, EXPONENT_MAX)


def digit_reverse(f, N):
    """Buffer address of frequency f after the last pass."""
    f = np.asarray(f, dtype=np.int64)
    address = np.zeros_like(f)
    weight = N
    for radix in RADICES[N]:
        weight //= radix
        address += (f % radix) * weight
        f = f // radix
    return address


def select_bins(words, N):
    """Values of bins k = 0 to K-1 in order of k, K = 839 or 139."""
    count = BINS[N]
    k = np.arange(count, dtype=np.int64)
    f = (k - (count - 1) // 2) % N
    return np.asarray(words)[..., digit_reverse(f, N), :]


def output(values):
    """sat16(rhe(X, 2)); returns the output values and the count clamped."""
    scaled = rhe(values, 2)
    clamped = np.clip(scaled, -32768, 32767)
    return clamped, int(np.count_nonzero(clamped != scaled))


# Occasions

def case_by_name(name):
    for row in CASES:
        if row[0] == name:
            return dict(zip(CASE_FIELDS, row))
    raise KeyError("no case %r" % name)


def occasion_settings(case):
    rate = min(case["rate"], 2)
    N = 256 if case["short"] else 1536
    reps = case["reps"] or 1
    return rate, N, reps


def sample_count(case):
    rate, N, reps = occasion_settings(case)
    return (case["skip"] + reps * N) * DECIMATION[rate] + 1024


def run_antennas(case, antennas, stages=None):
    """One occasion of a case for the given antennas.

    Returns the block exponents (one per antenna), the output values (shape
    antennas, K, 2) and the number of saturated values. stages, if given,
    collects every intermediate result with the antenna on axis 0.
    """
    rate, N, reps = occasion_settings(case)
    samples = stimulus(case["seed"], antennas, sample_count(case),
                       case["mode"], case["shift"])
    mixed = nco_mix(samples, case["freq"])
    decimated = cic(mixed)
    v = filter_chain(decimated, rate, stages)
    words, m0 = capture(v, N, reps, case["skip"])

    exponents = []
    transformed = np.empty_like(words)
    for row in range(len(antennas)):
        transformed[row], exponent = fft_bfp(words[row], N,
                                             bit_length(m0[row]), reps > 8)
        exponents.append(exponent)
    bins = select_bins(transformed, N)
    values, saturated = output(bins)

    if stages is not None:
        stages.update(input=samples, mixer=mixed, cic=decimated,
                      capture=words, fft=transformed, bins=bins,
                      output=values, exponent=exponents)
    return exponents, values, saturated


def run_occasion(case):
    return run_antennas(case, list(range(8)))


def hex_lines(exponents, values):
    """Expected-output lines {E[3:0], I[15:0], Q[15:0]}, antenna by antenna."""
    lines = []
    for exponent, antenna_values in zip(exponents, values):
        for i, q in antenna_values:
            lines.append("%01x%04x%04x" % (exponent, i & 0xFFFF, q & 0xFFFF))
    return lines


# Stage dump

STAGE_BITS = {"input": 16, "mixer": MIXER_BITS, "cic": 16, "hb1": 16,
              "hb2": 16, "hb3": 16, "droop": 16, "capture": WORD_BITS,
              "fft": WORD_BITS, "bins": WORD_BITS, "output": 16}


def dump_lines(values, bits):
    digits = (bits + 3) // 4
    mask = (1 << bits) - 1
    return ["%0*x %0*x" % (digits, i & mask, digits, q & mask)
            for i, q in values]


def main():
    parser = argparse.ArgumentParser(
        description="Write one stage's output for one antenna of one case.")
    parser.add_argument("--case", required=True)
    parser.add_argument("--stage", required=True, choices=sorted(STAGE_BITS))
    parser.add_argument("--antenna", type=int, default=0)
    parser.add_argument("--out", default="-")
    args = parser.parse_args()

    case = case_by_name(args.case)
    stages = {}
    run_antennas(case, [args.antenna], stages)
    if args.stage not in stages:
        parser.error("case %s (RATE %d) has no stage %s"
                     % (args.case, case["rate"], args.stage))
    lines = dump_lines(stages[args.stage][0], STAGE_BITS[args.stage])
    text = "".join(line + "\n" for line in lines)
    if args.out == "-":
        sys.stdout.write(text)
    else:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
