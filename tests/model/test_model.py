#!/usr/bin/env python3
"""Self-checks of the reference model. Runs under pytest or on its own."""

import math
import os
import re
import subprocess
import sys
import tempfile
import traceback
from fractions import Fraction

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(
    os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import bounds  # noqa: E402
import gen_tables  # noqa: E402
import prach_model as pm  # noqa: E402


def rhe_exact(v, s):
    """Python rounds a Fraction half to even."""
    return round(Fraction(int(v), 2**s))


def complex_of(values):
    return values[..., 0] + 1j * values[..., 1]


# Arithmetic and tables

def test_rhe():
    rng = np.random.default_rng(11)
    values = np.concatenate([np.arange(-70, 71),
                             rng.integers(-2**40, 2**40, 2000)])
    for s in (0, 1, 2, 3, 15, 16, 17):
        got = pm.rhe(values, s)
        want = [rhe_exact(v, s) for v in values]
        assert list(got) == want, "rhe differs at shift %d" % s


def test_sine_table():
    table = gen_tables.sine_table()
    for k, value in enumerate(table):
        exact = 131071 * math.sin(2 * math.pi * (k + 0.5) / 1024)
        assert abs(value - exact) <= 0.5
        assert abs(abs(value - exact) - 0.5) > 1e-6, "near tie at %d" % k
        assert 0 < value < 131072


def test_twiddle_tables():
    for t in range(1536):
        angle = 2 * math.pi * t / 1536
        assert abs(pm.WR[t] - 2**17 * math.cos(angle)) <= 0.5
        assert abs(pm.WI[t] + 2**17 * math.sin(angle)) <= 0.5
    used = slice(0, 1152)
    assert pm.WR[0] == 2**17
    assert pm.WR[1:1152].max() < 2**17 and pm.WI[used].max() < 2**17
    assert pm.WR[used].min() >= -2**17 and pm.WI[used].min() >= -2**17

    # every used entry follows from the quarter-wave cosine
    quarter = gen_tables.twiddle_cos()[:385]
    for t in range(1152):
        if t <= 384:
            real, imag = quarter[t], -quarter[384 - t]
        elif t <= 768:
            real, imag = -quarter[768 - t], -quarter[t - 384]
        else:
            real, imag = -quarter[t - 768], quarter[1152 - t]
        assert (pm.WR[t], pm.WI[t]) == (real, imag), "twiddle %d" % t


def rom_entries(path):
    with open(os.path.join(ROOT, path)) as handle:
        text = handle.read()
    return {int(index): int(value) for index, value
            in re.findall(r"'d(\d+): value = \d+'d(\d+);", text)}


def test_rom_files():
    nco = rom_entries("rtl/nco_rom.v")
    assert nco == dict(enumerate(gen_tables.sine_table()))
    twiddle = rom_entries("rtl/twiddle_rom.v")
    assert twiddle == dict(enumerate(int(pm.rhe(v, 0)) for v in
                                     pm.WR[:385]))
    result = subprocess.run([sys.executable,
                             os.path.join(ROOT, "model", "gen_tables.py"),
                             "--check"], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr


# Stimulus

def test_stimulus():
    seed, count = 0x12345678, 300
    samples = pm.stimulus(seed, [0, 5], count, "noise", 2)
    for row, antenna in enumerate((0, 5)):
        state = (seed ^ (0x9E3779B9 * (antenna + 1))) % 2**32 or 1
        for n in range(count):
            state ^= (state << 13) & 0xFFFFFFFF
            state ^= state >> 17
            state ^= (state << 5) & 0xFFFFFFFF
            low = state & 0xFFFF
            high = state >> 16
            low -= (low & 0x8000) << 1
            high -= (high & 0x8000) << 1
            assert tuple(samples[row, n]) == (low >> 2, high >> 2)
    dc = pm.stimulus(7, [3], 10, "dc", 0)
    assert (dc[..., 0] == 32767).all() and (dc[..., 1] == -32768).all()


# Front end against plain references

def test_mixer():
    rng = np.random.default_rng(3)
    count = 3000
    freq = 0x0F3B645A
    x = rng.integers(-32768, 32768, (count, 2))
    y = pm.nco_mix(x, freq)
    table = gen_tables.sine_table()
    for n in range(0, count, 7):
        index = ((n * freq) % 2**32) >> 22
        angle = 2 * math.pi * (index + 0.5) / 1024
        step = index & 255
        sin = table[step] if (index >> 8) in (0, 2) else table[255 - step]
        cos = table[255 - step] if (index >> 8) in (0, 2) else table[step]
        sin *= 1 if math.sin(angle) > 0 else -1
        cos *= 1 if math.cos(angle) > 0 else -1
        x_i, x_q = int(x[n, 0]), int(x[n, 1])
        assert y[n, 0] == rhe_exact(x_i * cos + x_q * sin, 16)
        assert y[n, 1] == rhe_exact(x_q * cos - x_i * sin, 16)


def cic_reference(y):
    box = np.ones(8)
    response = np.convolve(np.convolve(box, box), np.convolve(box, box))
    response = np.concatenate([np.zeros(3), response])
    out = np.stack([np.convolve(y[:, part], response)[:len(y)]
                    for part in (0, 1)], axis=-1)
    return out[7::8] / 2**15


def test_cic():
    rng = np.random.default_rng(4)
    y = rng.integers(-92680, 92681, (4000, 2))
    assert np.abs(pm.cic(y) - cic_reference(y)).max() <= 0.5

    # thousands of integrator wraps must cancel in the comb
    y = np.tile([[92680, -92680]], (40000, 1))
    assert np.abs(pm.cic(y) - cic_reference(y)).max() <= 0.5


def test_filters():
    rng = np.random.default_rng(5)
    x = rng.integers(-11585, 11586, (3000, 2))
    for taps, got in ((pm.HALFBAND, pm.halfband(x)),
                      (pm.DROOP[0], pm.droop(x, 0)),
                      (pm.DROOP[1], pm.droop(x, 1)),
                      (pm.DROOP[2], pm.droop(x, 2))):
        full = np.stack([np.convolve(x[:, part], taps / 2**17)[:len(x)]
                         for part in (0, 1)], axis=-1)
        want = full[1::2] if len(taps) == len(pm.HALFBAND) else full
        assert got.shape == want.shape
        assert np.abs(got - want).max() <= 0.5


# Transform

def slow_transform(words, N, bitlen0):
    """Straight loops over the passes, one butterfly at a time."""
    data = [(int(i), int(q)) for i, q in words]
    radices = [3, 4, 4, 4, 4, 2] if N == 1536 else [4, 4, 4, 4]
    span = N
    bitlen = bitlen0
    total = 0
    c = 113512
    for radix in radices:
        shift = max(0, bitlen + (2 if radix == 2 else 3) - 18)
        total += shift
        stride = span // radix
        written = list(data)
        for base in range(0, N, span):
            for j in range(stride):
                x = [tuple(rhe_exact(v, shift)
                           for v in data[base + j + m * stride])
                     for m in range(radix)]
                if radix == 2:
                    y = [(x[0][0] + x[1][0], x[0][1] + x[1][1]),
                         (x[0][0] - x[1][0], x[0][1] - x[1][1])]
                elif radix == 4:
                    y = []
                    for k in range(4):
                        acc_i = acc_q = 0
                        for m in range(4):
                            # (-j)**(m*k) as a rotation by quarter turns
                            turn = (m * k) % 4
                            i, q = x[m]
                            acc_i += (i, q, -i, -q)[turn]
                            acc_q += (q, -i, -q, i)[turn]
                        y.append((acc_i, acc_q))
                else:
                    s_i = x[1][0] + x[2][0]
                    s_q = x[1][1] + x[2][1]
                    d_i = x[1][0] - x[2][0]
                    d_q = x[1][1] - x[2][1]
                    base_i = 2**17 * x[0][0] - 2**16 * s_i
                    base_q = 2**17 * x[0][1] - 2**16 * s_q
                    y = [(x[0][0] + s_i, x[0][1] + s_q),
                         (rhe_exact(base_i + c * d_q, 17),
                          rhe_exact(base_q - c * d_i, 17)),
                         (rhe_exact(base_i - c * d_q, 17),
                          rhe_exact(base_q + c * d_i, 17))]
                for k in range(radix):
                    e = j * k
                    if e:
                        t = e * 1536 // span
                        wr, wi = int(pm.WR[t]), int(pm.WI[t])
                        y_i, y_q = y[k]
                        y[k] = (rhe_exact(y_i * wr - y_q * wi, 17),
                                rhe_exact(y_i * wi + y_q * wr, 17))
                    written[base + j + k * stride] = y[k]
        data = written
        assert all(-2**18 <= v < 2**18 for pair in data for v in pair)
        bitlen = max(abs(v) for pair in data for v in pair).bit_length()
        span = stride
    return data, total


def test_transform_matches_loops():
    rng = np.random.default_rng(6)
    for N, level in ((256, 196800), (1536, 196800), (1536, 900)):
        words = rng.integers(-level, level + 1, (N, 2))
        bitlen = int(np.abs(words).max()).bit_length()
        data, exponent = pm.fft_bfp(words, N, bitlen, False)
        want, total = slow_transform(words, N, bitlen)
        assert exponent == total
        assert [tuple(pair) for pair in data.tolist()] == want


def error_bounds(trace, m0, N):
    """Largest and RMS error of X * 2**E against the exact DFT, summed over
    the roundings of every pass."""
    radices = [radix for radix, _, _ in trace]
    worst = 0.0
    variance = 0.0
    exponent = 0
    largest = m0
    for number, (radix, shift, written) in enumerate(trace):
        exponent += shift
        scale = 2.0**exponent
        remaining = math.prod(radices[number:])
        following = remaining // radix
        largest_input = largest / 2**shift + 1
        roundings = 2 if radix == 3 else 1
        coefficient = (math.sqrt(2) / 2 * 2**-17 * radix * math.sqrt(2)
                       * largest_input)
        if radix == 3:
            coefficient += 0.32 * 2**-17 * 2 * math.sqrt(2) * largest_input
        worst += scale * ((shift > 0) * remaining * math.sqrt(2) / 2
                          + following * (roundings * math.sqrt(2) / 2
                                         + coefficient))
        variance += scale**2 / 6 * ((shift > 0) * remaining
                                    + following * roundings)
        largest = written
    return worst, math.sqrt(variance)


def test_transform_against_numpy():
    rng = np.random.default_rng(7)
    for N in (256, 1536):
        for level in (100, 3000, 40000, 196800, 2**18 - 1):
            words = rng.integers(-level, level + 1, (N, 2))
            m0 = int(np.abs(words).max())
            trace = []
            data, exponent = pm.fft_bfp(words, N, m0.bit_length(), False,
                                        trace)
            exact = np.fft.fft(complex_of(words))
            order = pm.digit_reverse(np.arange(N), N)
            error = np.abs(complex_of(data[order]) * 2.0**exponent - exact)
            worst, rms = error_bounds(trace, m0, N)
            assert error.max() <= worst, (N, level, error.max(), worst)
            measured = math.sqrt(np.mean(error**2))
            assert measured <= 1.5 * rms, (N, level, measured, rms)


def test_digit_reverse_formula():
    f = np.arange(1536)
    d = [f % 3, f // 3 % 4, f // 12 % 4, f // 48 % 4, f // 192 % 4, f // 768]
    address = 512 * d[0] + 128 * d[1] + 32 * d[2] + 8 * d[3] + 2 * d[4] + d[5]
    assert (pm.digit_reverse(f, 1536) == address).all()
    f = np.arange(256)
    address = 64 * (f % 4) + 16 * (f // 4 % 4) + 4 * (f // 16 % 4) + f // 64
    assert (pm.digit_reverse(f, 256) == address).all()


def test_bin_selection():
    words = np.stack([np.arange(1536), np.zeros(1536, dtype=np.int64)], -1)
    values = pm.select_bins(words, 1536)
    assert len(values) == 839
    assert values[419, 0] == pm.digit_reverse(0, 1536)
    assert values[0, 0] == pm.digit_reverse(1536 - 419, 1536)
    assert values[838, 0] == pm.digit_reverse(419, 1536)


# Full-scale worst cases

def test_full_scale_overflows_nothing():
    assert bounds.mixer_worst() <= 92682
    assert bounds.cic_worst(92680) <= 11585
    for rate in (0, 1, 2):
        worst, _ = bounds.chain_worst(11585, rate)
        assert worst <= bounds.chain_bound(11585, rate) <= 24667

    # capture at the chain bound, plain and halved
    for reps in (8, 15):
        v = np.tile([[24600, -24600]], (reps * 1536 + 5, 1))
        words, m0 = pm.capture(v, 1536, reps, 5)
        assert m0 < 2**18

    # whole occasion at full-scale DC, fifteen halved repetitions
    case = dict(name="dc15", rate=0, short=0, reps=15, skip=0, freq=0,
                mode="dc", seed=1, shift=0)
    exponents, values, saturated = pm.run_antennas(case, [0])
    assert saturated == 0 and exponents[0] <= 15

    # transform of full-scale words, every word checked for 19 bits
    for N in (1536, 256):
        for _, words in bounds.candidates(N, 2**18 - 1,
                                          np.random.default_rng(8), 4, 8):
            words = np.asarray(words, dtype=np.int64)
            pm.fft_bfp(words, N, int(np.abs(words).max()).bit_length(), True)


def test_exponent_bound():
    for N, level, halved, found in ((1536, 2**18 - 1, False, 13),
                                    (1536, 196800, False, 12),
                                    (1536, 184500, True, 13),
                                    (256, 196800, False, 10)):
        bound = bounds.exponent_bound(N, level, halved)
        assert bound <= 15
        result = bounds.exponent_search(N, level, halved, random_count=2,
                                        tone_step=8)
        assert result["exponent"] <= bound, (N, level, result)
        assert result["exponent"] == found, (N, level, result)
        assert result["saturated"] == 0 and result["output"] <= 32767


def test_output_saturation():
    values = np.array([[2**17, -2**17], [262143, -262144], [3, 4], [-4, 12]])
    out, count = pm.output(values)
    assert out.tolist() == [[32767, -32768], [32767, -32768], [1, 1],
                            [-1, 3]]
    assert count == 3


# Generated files

def test_committed_case():
    case = pm.case_by_name("a1")
    exponents, values, _ = pm.run_occasion(case)
    with open(os.path.join(ROOT, "tests", "cases", "a1.hex")) as handle:
        lines = [line.strip() for line in handle
                 if not line.startswith("//")]
    assert lines == pm.hex_lines(exponents, values)


def test_stage_dump():
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "cic.txt")
        result = subprocess.run(
            [sys.executable, os.path.join(ROOT, "model", "prach_model.py"),
             "--case", "c0", "--stage", "cic", "--antenna", "2",
             "--out", path], capture_output=True, text=True)
        assert result.returncode == 0, result.stderr
        with open(path) as handle:
            lines = handle.read().split("\n")[:-1]
    stages = {}
    pm.run_antennas(pm.case_by_name("c0"), [2], stages)
    cic = stages["cic"][0]
    assert len(lines) == len(cic)
    for line, (i, q) in zip(lines[:50], cic[:50]):
        text_i, text_q = line.split()
        assert int(text_i, 16) == i & 0xFFFF and int(text_q, 16) == q & 0xFFFF


# Whole chain

def test_tone_lands_on_its_bin():
    freq = 0x02000000
    skip, reps = 40, 2
    n = np.arange((skip + reps * 256) * 32)

    # three bins above the NCO frequency, at 3.84 Msps
    angle = 2 * np.pi * (((n * freq) % 2**32) / 2**32 + 3 * n / (256 * 32))
    tone = np.stack([np.rint(20000 * np.cos(angle)),
                     np.rint(20000 * np.sin(angle))], -1).astype(np.int64)

    v = pm.filter_chain(pm.cic(pm.nco_mix(tone, freq)), 1)
    words, m0 = pm.capture(v, 256, reps, skip)
    data, exponent = pm.fft_bfp(words, 256, m0.bit_length(), False)
    values, saturated = pm.output(pm.select_bins(data, 256))
    power = (values.astype(float)**2).sum(-1)
    assert int(np.argmax(power)) == 69 + 3
    assert power[69 + 3] > 1000 * np.delete(power, 69 + 3).max()


def main():
    tests = [(name, item) for name, item in sorted(globals().items())
             if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("pass %s" % name)
        except Exception:
            failed += 1
            print("FAIL %s" % name)
            traceback.print_exc()
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
