# ==============================================================================
# test_fft.py
# Fixed-point FFT against a floating-point FFT
# ==============================================================================

import numpy as np
import pytest

from ashcroft_model import coeffs_data as coeffs
from ashcroft_model import fft

SCALE = 2.0 ** -(sum(coeffs.FFT_SHIFT) + coeffs.FFT_OUT_SHIFT)


def rounding_error(bins_i, bins_q, real, imag):
    reference = np.fft.fft(real + 1j * imag) * SCALE
    error = (bins_i + 1j * bins_q) - reference
    return float(np.sqrt(np.mean(np.abs(error) ** 2))), float(np.max(np.abs(error)))


@pytest.mark.parametrize("level", [300, 3000, 10000])
def test_fft_matches_float_within_rounding(level):
    rng = np.random.default_rng(level)
    real = rng.normal(0, level, 1024).round().astype(np.int64)
    imag = rng.normal(0, level, 1024).round().astype(np.int64)
    bins_i, bins_q, saturated = fft.fft1024(real, imag)
    rms, peak = rounding_error(bins_i, bins_q, real, imag)
    assert saturated == 0
    assert rms < 1.5 and peak < 8.0


def test_fft_check_sees_a_bad_twiddle(monkeypatch):
    table = fft.TW_SIN.copy()
    table[37] += 4000
    monkeypatch.setattr(fft, "TW_SIN", table)
    rng = np.random.default_rng(1)
    real = rng.normal(0, 3000, 1024).round().astype(np.int64)
    imag = rng.normal(0, 3000, 1024).round().astype(np.int64)
    bins_i, bins_q, _ = fft.fft1024(real, imag)
    rms, peak = rounding_error(bins_i, bins_q, real, imag)
    assert rms >= 1.5 or peak >= 8.0


def test_tone_lands_in_its_bin():
    n = np.arange(1024)
    for bin_index in (0, 1, 255, 511, 512, 1000):
        tone = 4000 * np.exp(2j * np.pi * bin_index * n / 1024)
        bins_i, bins_q, _ = fft.fft1024(np.round(tone.real).astype(np.int64), np.round(tone.imag).astype(np.int64))
        magnitude = np.abs(bins_i + 1j * bins_q)
        assert int(np.argmax(magnitude)) == bin_index


def test_saturation_sets_the_flag():
    real = np.full(1024, 131071, dtype=np.int64)
    _, _, saturated = fft.fft1024(real, np.zeros(1024, dtype=np.int64))
    assert saturated > 0


def test_digit_reversal_and_selection():
    assert fft.digitrev4(1) == 256 and fft.digitrev4(4) == 64 and fft.digitrev4(1023) == 1023
    bins = np.arange(1024)
    selected_i, _ = fft.select_bins(bins, bins, -3, 6)
    assert list(selected_i) == [1021, 1022, 1023, 0, 1, 2]


def scalar_fft(real, imag):
    """Contract procedure, one butterfly at a time on Python ints."""
    def rnd(value, shift):
        return value if shift == 0 else (value + (1 << (shift - 1))) >> shift

    def sat(value, width):
        return max(-(1 << (width - 1)), min((1 << (width - 1)) - 1, value))

    data = [(int(a), int(b)) for a, b in zip(real, imag)]
    for stage in range(5):
        length = 1024 >> (2 * stage)
        quarter = length // 4
        for base in range(0, 1024, length):
            for j in range(quarter):
                x = [data[base + j + r * quarter] for r in range(4)]
                t0 = (x[0][0] + x[2][0], x[0][1] + x[2][1])
                t1 = (x[0][0] - x[2][0], x[0][1] - x[2][1])
                t2 = (x[1][0] + x[3][0], x[1][1] + x[3][1])
                t3 = (x[1][0] - x[3][0], x[1][1] - x[3][1])
                jt3 = (-t3[1], t3[0])
                y = [(t0[0] + t2[0], t0[1] + t2[1]), (t1[0] - jt3[0], t1[1] - jt3[1]),
                     (t0[0] - t2[0], t0[1] - t2[1]), (t1[0] + jt3[0], t1[1] + jt3[1])]
                v = [(sat(rnd(a, coeffs.FFT_SHIFT[stage]), 18), sat(rnd(b, coeffs.FFT_SHIFT[stage]), 18))
                     for a, b in y]
                for r in range(4):
                    if stage < 4 and r > 0:
                        c, d = coeffs.TW_COS[r * j * 4 ** stage], coeffs.TW_SIN[r * j * 4 ** stage]
                        a, b = v[r]
                        v[r] = (sat(rnd(a * c - b * d, 17), 18), sat(rnd(a * d + b * c, 17), 18))
                    data[base + j + r * quarter] = v[r]
    bins = [data[fft.digitrev4(k)] for k in range(1024)]
    return ([sat(rnd(a, coeffs.FFT_OUT_SHIFT), 16) for a, _ in bins],
            [sat(rnd(b, coeffs.FFT_OUT_SHIFT), 16) for _, b in bins])


def test_vector_fft_equals_scalar_contract_procedure():
    rng = np.random.default_rng(7)
    real = rng.integers(-40000, 40000, 1024)
    imag = rng.integers(-40000, 40000, 1024)
    bins_i, bins_q, _ = fft.fft1024(real, imag)
    scalar_i, scalar_q = scalar_fft(real, imag)
    assert list(bins_i) == scalar_i and list(bins_q) == scalar_q
