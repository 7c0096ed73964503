# ==============================================================================
# test_filters.py
# Half-band and matched-filter masks, package against model data
# ==============================================================================

import os
import re

import numpy as np
import pytest

from ashcroft_model import coeffs_data as coeffs
from ashcroft_model import siggen
from ashcroft_model.atdma import CIC_TAPS

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

# Stage, taps, shift, rate (MHz), stopband start (MHz), minimum rejection (dB)
MASKS = [
    ("H1", "H1_TAPS", "H1_SHIFT", 204.8, 90.4, 78.0),
    ("H2", "H2_TAPS", "H2_SHIFT", 102.4, 39.2, 73.0),
    ("H3", "H3_TAPS", "H3_SHIFT", 51.2, 13.6, 62.5),
]
PASSBAND_MHZ = 12.0
RIPPLE_DB = 0.01


def response(taps, shift, frequency_mhz, rate_mhz):
    index = np.arange(len(taps))
    basis = np.exp(-2j * np.pi * np.outer(np.asarray(frequency_mhz) / rate_mhz, index))
    return np.abs(basis @ np.asarray(taps, dtype=float)) / 2.0 ** shift


def mask_failures(taps, shift, rate, stop, rejection):
    failures = []
    stopband = response(taps, shift, np.linspace(stop, rate / 2, 2000), rate)
    if -20 * np.log10(stopband.max()) < rejection:
        failures.append("stopband %.1f dB" % (-20 * np.log10(stopband.max())))
    passband = 20 * np.log10(response(taps, shift, np.linspace(0, PASSBAND_MHZ, 2000), rate))
    if np.max(np.abs(passband)) > RIPPLE_DB:
        failures.append("ripple %.4f dB" % np.max(np.abs(passband)))
    centre = len(taps) // 2
    if list(taps) != list(taps)[::-1] or taps[centre] != 1 << (shift - 1) or sum(taps) != 1 << shift:
        failures.append("not a unit-gain half-band")
    if any(taps[centre + offset] for offset in range(2, centre + 1, 2)):
        failures.append("even taps not zero")
    return failures


def csd_digits(value):
    value, digits = abs(int(value)), 0
    while value:
        if value & 1:
            digits += 1
            value = value - 1 if value & 3 == 1 else value + 1
        value >>= 1
    return digits


@pytest.mark.parametrize("name,taps,shift,rate,stop,rejection", MASKS)
def test_halfband_meets_mask(name, taps, shift, rate, stop, rejection):
    assert mask_failures(getattr(coeffs, taps), getattr(coeffs, shift), rate, stop, rejection) == []


@pytest.mark.parametrize("name,taps,shift,rate,stop,rejection", MASKS)
def test_mask_check_sees_a_perturbed_tap(name, taps, shift, rate, stop, rejection):
    bad = list(getattr(coeffs, taps))
    bad[len(bad) // 2 - 1] += 2
    bad[len(bad) // 2 + 1] += 2
    assert mask_failures(bad, getattr(coeffs, shift), rate, stop, rejection) != []


def test_sizes_and_multiplierless_stages():
    assert len(coeffs.H1_TAPS) <= 15 and len(coeffs.H2_TAPS) <= 23 and len(coeffs.H3_TAPS) == 111
    assert all(abs(tap) < 1 << 17 for tap in coeffs.H3_TAPS)
    assert sum(csd_digits(tap) for tap in coeffs.H1_TAPS[:len(coeffs.H1_TAPS) // 2]) <= 10
    assert sum(csd_digits(tap) for tap in coeffs.H2_TAPS[:len(coeffs.H2_TAPS) // 2]) <= 16


def atdma_figures(taps):
    frequency = np.linspace(0, 10.24, 4000)
    gain = response(taps, 0, frequency, 20.48)
    gain /= gain[0]
    adjacent = -20 * np.log10(gain[frequency >= 4.0].max())
    alias = -20 * np.log10(gain[frequency >= 7.04].max())

    # Ideal RRC transmitter through the CIC and the FIR, symbol-spaced
    rng = np.random.default_rng(3)
    points = siggen.qam_points(64, 600, rng)
    pulse = siggen.rrc_impulse(0.25, 40, 10) * np.sqrt(40)
    train = np.zeros(600 * 40, dtype=complex)
    train[::40] = points
    shaped = np.convolve(np.convolve(train, pulse), CIC_TAPS / 1e4)[8::10]
    output = np.convolve(shaped, np.asarray(taps, dtype=float) / np.sum(taps))[0::2]
    received = output[30::2][20:520]
    sent = points[20:520]
    scale = np.sum(received * np.conj(sent)) / np.sum(np.abs(sent) ** 2)
    mer = -10 * np.log10(np.mean(np.abs(received / scale - sent) ** 2))
    return adjacent, alias, mer


def test_atdma_matched_filter():
    taps = coeffs.ATDMA_FIR_TAPS
    assert len(taps) == 39 and list(taps) == list(taps)[::-1]
    assert all(abs(tap) < 1 << 17 for tap in taps)
    adjacent, alias, mer = atdma_figures(taps)
    assert adjacent >= 40.0 and alias >= 50.0 and mer >= 40.0


def test_atdma_check_sees_a_perturbed_tap():
    bad = list(coeffs.ATDMA_FIR_TAPS)
    bad[19] += 20000
    adjacent, alias, mer = atdma_figures(bad)
    assert adjacent < 40.0 or alias < 50.0 or mer < 40.0


def package_values(text):
    values = {}
    for match in re.finditer(r"localparam int (\w+)\s*=\s*(-?\d+);", text):
        values[match.group(1)] = int(match.group(2))
    for match in re.finditer(r"localparam logic signed \[(\d+):0\]\[31:0\] (\w+) = \{(.*?)\};", text, re.S):
        literals = re.findall(r"(-?)32'sd(\d+)", match.group(3))
        entries = [int(digits) * (-1 if sign else 1) for sign, digits in literals]
        assert len(entries) == int(match.group(1)) + 1
        values[match.group(2)] = entries[::-1]
    return values


def test_package_matches_model_data():
    with open(os.path.join(ROOT, "rtl", "generated", "ashcroft_coeffs_pkg.sv")) as handle:
        values = package_values(handle.read())
    for name in ("H1", "H2", "H3"):
        assert values[name + "_TAPS"] == list(getattr(coeffs, name + "_TAPS"))
        assert values[name + "_SHIFT"] == getattr(coeffs, name + "_SHIFT")
        assert values[name + "_LEN"] == len(getattr(coeffs, name + "_TAPS"))
    assert values["FFT_SHIFT"] == list(coeffs.FFT_SHIFT)
    assert values["FFT_OUT_SHIFT"] == coeffs.FFT_OUT_SHIFT
    assert values["ATDMA_FIR_TAPS"] == list(coeffs.ATDMA_FIR_TAPS)
    for name in ("ATDMA_CIC_ORDER", "ATDMA_CIC_RATIO", "ATDMA_CIC_SHIFT", "ATDMA_CIC_WIDTH",
                 "ATDMA_FIR_SHIFT", "ATDMA_OUT_WIDTH", "ATDMA_PHASE_SHIFT"):
        assert values[name] == getattr(coeffs, name)


def test_hex_tables_match_model_data():
    def read(name):
        with open(os.path.join(ROOT, "rtl", "generated", name)) as handle:
            return [line.strip() for line in handle]

    def signed(text, bits):
        value = int(text, 16)
        return value - (1 << bits) if value >> (bits - 1) else value

    cos_lines, sin_lines = read("nco_cos.hex"), read("nco_sin.hex")
    assert len(cos_lines) == 1024 and all(len(line) == 5 for line in cos_lines)
    assert [signed(line, 18) for line in cos_lines] == coeffs.COS_TAB
    assert [signed(line, 18) for line in sin_lines] == coeffs.SIN_TAB
    taper = read("window_taper.hex")
    assert len(taper) == 224
    for k, rolloff in enumerate(range(8, 57, 8), 1):
        first = 8 * k * (k - 1) // 2
        assert [int(line, 16) for line in taper[first:first + rolloff]] == coeffs.TAPER[rolloff]
    twiddle = read("fft_twiddle.hex")
    assert len(twiddle) == 1024 and all(len(line) == 9 for line in twiddle)
    assert [signed(line[:], 36) >> 18 for line in twiddle] == coeffs.TW_COS
    assert [signed(format(int(line, 16) & 0x3FFFF, "05x"), 18) for line in twiddle] == coeffs.TW_SIN


def test_generated_files_match_their_generator():
    import subprocess
    import sys
    generator = os.path.join(ROOT, "model", "gen_coeffs.py")
    result = subprocess.run([sys.executable, generator, "--check"], capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stdout + result.stderr
