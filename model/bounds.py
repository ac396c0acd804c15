#!/usr/bin/env python3
"""Worst cases of the numeric bounds, the block exponent and the output."""

import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import prach_model as pm  # noqa: E402


def mixer_worst():
    """Largest mixer output over every phase and every corner input."""
    largest = 0
    for x_i in (-32768, 32767):
        for x_q in (-32768, 32767):
            samples = np.tile([x_i, x_q], (1024, 1))
            y = pm.nco_mix(samples, 1 << 22)
            largest = max(largest, int(np.abs(y).max()))
    return largest


def cic_worst(level, count=4096):
    """CIC output for a constant input, long enough for the integrators to
    wrap many times."""
    y = np.full((count, 2), level, dtype=np.int64)
    y[:, 1] = -level
    return int(np.abs(pm.cic(y)).max())


def l1_gain(taps):
    return int(np.abs(taps).sum())


def chain_bound(level, rate):
    """Largest output of the halfbands and droop by the triangle inequality,
    with each stage's rounding."""
    bound = level
    for _ in range(pm.HALFBANDS_FOR_RATE[rate]):
        bound = int(pm.rhe(bound * l1_gain(pm.HALFBAND), 17))
    return int(pm.rhe(bound * l1_gain(pm.DROOP[rate]), 17))


def chain_response(rate, count):
    """Float impulse responses of the chain from its input to output m."""
    x = np.eye(count)
    for _ in range(pm.HALFBANDS_FOR_RATE[rate]):
        full = np.array([np.convolve(row, pm.HALFBAND / 2**17)[:x.shape[1]]
                         for row in x])
        x = full[:, 1::2]
    return np.array([np.convolve(row, pm.DROOP[rate] / 2**17)[:x.shape[1]]
                     for row in x])


def chain_worst(level, rate):
    """Model output for the input whose signs match the chain's response."""
    decimation = 2 ** pm.HALFBANDS_FOR_RATE[rate]
    count = 64 * decimation
    response = chain_response(rate, count)
    target = response.shape[1] - 1
    signs = np.sign(response[:, target]).astype(np.int64)
    x = np.stack([level * signs, -level * signs], axis=-1)
    v = pm.filter_chain(x, rate)
    return int(np.abs(v).max()), float(np.abs(response[:, target]).sum())


def amplitude(taps, f):
    k = np.arange(len(taps))
    return np.abs((taps * np.exp(-2j * np.pi * np.outer(f, k))).sum(1))


def passband(rate):
    """Ripple up to 0.27 of the output rate of the CIC and droop filter, and
    of the whole chain with the halfbands."""
    decimation = pm.DECIMATION[rate]
    f = np.linspace(0, 0.27, 2701)
    flattened = ((8 * np.sinc(8 * f / decimation) / np.sinc(f / decimation))
                 ** 4 * amplitude(pm.DROOP[rate], f))
    whole = flattened.copy()
    for number in range(pm.HALFBANDS_FOR_RATE[rate]):
        whole *= amplitude(pm.HALFBAND, f * 2**number * 8 / decimation)
    ripple = []
    for response in (flattened, whole):
        gain_db = 20 * np.log10(response / response[0])
        ripple.append(float(gain_db.max() - gain_db.min()))
    return ripple


def halfband_response():
    f = np.linspace(0, 0.5, 200001)
    response = amplitude(pm.HALFBAND, f)
    gain_db = 20 * np.log10(np.maximum(response / response[0], 1e-12))
    passband_db = gain_db[f <= 0.137]
    return (float(passband_db.max() - passband_db.min()),
            float(-gain_db[f >= 0.363].max()))


# Transform

def float_passes(N):
    """Float matrices from the input to the words after each pass."""
    data = np.eye(N, dtype=complex)
    span = N
    matrices = []
    for radix in pm.RADICES[N]:
        stride = span // radix
        x = data.reshape(N // span, radix, stride, N)
        m = np.arange(radix)
        dft = np.exp(-2j * np.pi * np.outer(m, m) / radix)
        y = np.einsum("km,bmjn->bkjn", dft, x)
        twiddle = np.exp(-2j * np.pi * np.outer(m, np.arange(stride)) / span)
        data = (y * twiddle[None, :, :, None]).reshape(N, N)
        matrices.append(data.copy())
        span = stride
    return matrices


def candidates(N, level, rng, random_count, tone_step=1):
    """Named inputs at the given full scale."""
    n = np.arange(N)
    a = level
    yield "dc (A, A)", np.tile([a, a], (N, 1))
    yield "dc (A, 0)", np.tile([a, 0], (N, 1))
    yield "dc (A, -A)", np.tile([a, -a], (N, 1))
    yield "dc (-A, -A)", np.tile([-a, -a], (N, 1))
    for period in (2, 3, 4, 6, 8):
        signs = np.where((n % period) < period // 2, 1, -1)
        yield ("alternating period %d" % period,
               np.stack([a * signs, a * signs], axis=-1))
    for f in range(0, N, tone_step):
        angle = 2 * np.pi * f * n / N
        for offset in (0.0, np.pi / 4):
            yield ("square tone f=%d phase %.2f" % (f, offset),
                   np.stack([a * np.where(np.cos(angle + offset) >= 0, 1, -1),
                             a * np.where(np.sin(angle + offset) >= 0, 1, -1)],
                            axis=-1))
        tone = np.stack([np.rint(a * np.cos(angle)),
                         np.rint(a * np.sin(angle))], axis=-1)
        yield "tone f=%d" % f, tone.astype(np.int64)
    for number, matrix in enumerate(float_passes(N)):
        for part, weights in (("I", matrix), ("Q", 1j * matrix)):
            norm = np.abs(weights.real).sum(1) + np.abs(weights.imag).sum(1)
            for row in np.argsort(norm)[-6:]:
                for sign in (1, -1):
                    w = np.stack([sign * a * np.where(weights[row].real >= 0,
                                                      1, -1),
                                  -sign * a * np.where(weights[row].imag >= 0,
                                                       1, -1)], axis=-1)
                    yield ("sign-matched to pass %d %s word %d%s"
                           % (number + 1, part, row, "" if sign > 0 else " -"),
                           w)
    for number in range(random_count):
        yield ("random signs %d" % number,
               a * rng.choice([-1, 1], size=(N, 2)))
        yield ("random uniform %d" % number,
               rng.integers(-a, a + 1, size=(N, 2)))


def exponent_search(N, level, halved, random_count, tone_step=1, seed=1):
    """Largest exponent, largest output and largest transform word found."""
    rng = np.random.default_rng(seed)
    best = (-1, "")
    largest_output = 0
    largest_word = 0
    saturated = 0
    runs = 0
    for name, words in candidates(N, level, rng, random_count, tone_step):
        words = np.asarray(words, dtype=np.int64)
        m0 = int(np.abs(words).max())
        trace = []
        data, exponent = pm.fft_bfp(words, N, m0.bit_length(), halved, trace)
        raw = sum(shift for _, shift, _ in trace) + (1 if halved else 0)
        values, count = pm.output(pm.select_bins(data, N))
        largest_output = max(largest_output, int(np.abs(values).max()))
        largest_word = max([largest_word] + [w for _, _, w in trace])
        saturated += count
        runs += 1
        if raw > best[0]:
            best = (raw, name)
    return dict(exponent=best[0], input=best[1], output=largest_output,
                word=largest_word, saturated=saturated, runs=runs)


def exponent_bound(N, level, halved):
    """Bound on the exponent for words up to level.

    If pass q is the last to shift, its input held a value of at least
    2**(14 + E) (2**(15 + E) before a radix-2 pass) at full scale, and the
    passes before it are partial transforms of count inputs, so no value
    exceeds count * level * sqrt(2). The margin against the rounding in the
    passes is checked by the search.
    """
    bound = 0
    count = 1
    for radix in pm.RADICES[N]:
        headroom = 15 if radix == 2 else 14
        largest = level if count == 1 else count * level * math.sqrt(2)
        bound = max(bound, math.floor(math.log2(largest)) - headroom)
        count *= radix
    return bound + (1 if halved else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--random", type=int, default=50,
                        help="random inputs of each kind per search")
    args = parser.parse_args()

    mixer = mixer_worst()
    print("mixer largest |y|: %d (stated 92682)" % mixer)
    cic_out = cic_worst(mixer)
    print("CIC largest output for constant %d: %d (stated 11585)"
          % (mixer, cic_out))
    for rate in (0, 1, 2):
        bound = chain_bound(11585, rate)
        worst, gain = chain_worst(11585, rate)
        print("RATE %d chain: bound %d, sign-matched input gives %d "
              "(cascade L1 %.4f)" % (rate, bound, worst, gain))
    worst_chain = chain_bound(11585, 0)
    print("buffer: 8 x %d = %d, 15 x rhe(%d, 1) = %d, limit %d"
          % (worst_chain, 8 * worst_chain, worst_chain,
             15 * int(pm.rhe(worst_chain, 1)), 2**18))
    ripple, stop = halfband_response()
    print("halfband: passband ripple %.4f dB to 0.137, rejection %.2f dB "
          "from 0.363" % (ripple, stop))
    for rate in (0, 1, 2):
        flattened, whole = passband(rate)
        print("RATE %d ripple to 0.27: CIC and droop %.5f dB, with the "
              "halfbands %.4f dB, droop DC gain %.4f"
              % (rate, flattened, whole, pm.DROOP[rate].sum() / 2**17))

    for N in (1536, 256):
        for level, halved, label in ((2**18 - 1, False, "any word"),
                                     (8 * worst_chain, False, "R <= 8"),
                                     (15 * int(pm.rhe(worst_chain, 1)), True,
                                      "R > 8")):
            found = exponent_search(N, level, halved, args.random)
            print("N %d, %s, |w| <= %d: exponent %d (bound %d) from %s; "
                  "largest word %d, largest output %d, saturated %d, runs %d"
                  % (N, label, level, found["exponent"],
                     exponent_bound(N, level, halved), found["input"],
                     found["word"], found["output"], found["saturated"],
                     found["runs"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
