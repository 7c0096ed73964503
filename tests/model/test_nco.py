# ==============================================================================
# test_nco.py
# NCO octant lookup against the direct formula
# ==============================================================================

import math

import numpy as np

from ashcroft_model import nco


def direct(phase):
    angle = 2 * math.pi * phase / 8192
    return (int(math.floor(131071 * math.cos(angle) + 0.5)),
            int(math.floor(131071 * math.sin(angle) + 0.5)))


def mismatches(lookup):
    phases = np.arange(8192)
    cos_value, sin_value = lookup(phases)
    wanted = np.array([direct(phase) for phase in range(8192)])
    return np.flatnonzero((cos_value != wanted[:, 0]) | (sin_value != wanted[:, 1]))


def test_octant_equals_direct_formula():
    assert len(mismatches(nco.lookup)) == 0


def test_octant_check_sees_a_bad_table(monkeypatch):
    table = nco._SIN.copy()
    table[300] += 1
    monkeypatch.setattr(nco, "_SIN", table)
    assert len(mismatches(nco.lookup)) > 0


def test_d45_on_odd_octant_boundaries():
    for phase in (1024, 3072, 5120, 7168):
        cos_value, sin_value = nco.lookup_int(phase)
        assert abs(cos_value) == 92681 and abs(sin_value) == 92681


def test_ofdma_phase_is_count_times_m():
    counts = np.array([0, 1, 8191, 8192, (1 << 48) - 1], dtype=np.int64)
    assert list(nco.ofdma_phase(4095, counts)) == [(4095 * int(c)) % 8192 for c in counts]


def test_atdma_phase_is_top_bits_of_step_times_count():
    step = 0x9E3779B9
    counts = np.array([0, 1, 12345678901, (1 << 48) - 2], dtype=np.int64)
    wanted = [((step * int(c)) % (1 << 32)) >> 19 for c in counts]
    assert list(nco.atdma_phase(step, counts)) == wanted
