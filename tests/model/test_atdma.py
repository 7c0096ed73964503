# ==============================================================================
# test_atdma.py
# ATDMA chain against integrator-comb and scalar forms
# ==============================================================================

import numpy as np

from ashcroft_model import atdma, channelizer, nco
from ashcroft_model import coeffs_data as coeffs


def wrap32(values):
    values = np.asarray(values, dtype=np.int64) & 0xFFFFFFFF
    return np.where(values >= 1 << 31, values - (1 << 32), values)


def cic_integrator_comb(mixed, counts, comb_offset=0):
    """Four 32-bit integrators at the input rate, four combs at the output rate."""
    state = np.asarray(mixed, dtype=np.int64)
    for _ in range(coeffs.ATDMA_CIC_ORDER):
        state = wrap32(np.cumsum(state))
    keep = np.flatnonzero(counts % coeffs.ATDMA_CIC_RATIO == 0)
    values = state[keep]
    for _ in range(coeffs.ATDMA_CIC_ORDER):
        previous = np.concatenate([[comb_offset], values[:-1]])
        values = wrap32(values - previous)
    return values


def test_cic_fir_form_equals_integrator_comb_with_32_bit_wrap():
    rng = np.random.default_rng(8)
    counts = np.arange(1000, 1000 + 20000, dtype=np.int64)
    samples = rng.integers(-2048, 2048, len(counts))
    cos_value, sin_value = nco.lookup(nco.atdma_phase(0x12345678, counts))
    mixed_i, _ = channelizer.mix(samples, cos_value, sin_value)
    fir_form = channelizer.fir(mixed_i, atdma.CIC_TAPS)[counts % 10 == 0]
    assert np.max(np.abs(fir_form)) < 1 << 31
    assert list(cic_integrator_comb(mixed_i, counts)) == list(fir_form)


def test_cic_check_sees_a_wrong_comb_state():
    rng = np.random.default_rng(8)
    counts = np.arange(1000, 1000 + 2000, dtype=np.int64)
    mixed = rng.integers(-131072, 131072, len(counts))
    fir_form = channelizer.fir(mixed, atdma.CIC_TAPS)[counts % 10 == 0]
    assert list(cic_integrator_comb(mixed, counts, comb_offset=1)) != list(fir_form)


def test_output_ticks_and_scalar_fir():
    rng = np.random.default_rng(9)
    counts = np.arange(40000, 40000 + 4000, dtype=np.int64)
    samples = rng.integers(-2048, 2048, len(counts))
    ticks, out_i, out_q = atdma.atdma_channelize(counts, samples, 0x0A3D70A4)
    assert list(ticks) == list(range(2000, 2200))

    cos_value, sin_value = nco.lookup(nco.atdma_phase(0x0A3D70A4, counts))
    mixed_i, _ = channelizer.mix(samples, cos_value, sin_value)
    cic = channelizer.fir(mixed_i, atdma.CIC_TAPS)[counts % 10 == 0]
    g = [max(-65536, min(65535, (int(v) + (1 << 13)) >> 14)) for v in cic]
    taps = coeffs.ATDMA_FIR_TAPS
    for k in (0, 57, 199):
        position = 2 * k
        acc = sum(taps[i] * g[position - i] for i in range(len(taps)) if position - i >= 0)
        assert out_i[k] == max(-2048, min(2047, (acc + (1 << 22)) >> 23))


def test_tone_gain_and_frequency():
    counts = np.arange(0, 60000, dtype=np.int64)
    step = atdma.step_for_frequency(12.3e6)
    phase = (counts * step) % (1 << 32)
    samples = np.round(1000 * np.cos(2 * np.pi * phase / 2.0 ** 32)).astype(np.int64)
    _, out_i, out_q = atdma.atdma_channelize(counts, samples, step)
    magnitude = np.abs(out_i[200:] + 1j * out_q[200:])
    assert abs(np.mean(magnitude) - 1000) < 25 and np.std(magnitude) < 5
