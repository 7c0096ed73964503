# ==============================================================================
# test_symbols.py
# Symbol timing, receive window, derotation and buffer mapping
# ==============================================================================

import math

import numpy as np

from ashcroft_model import nco, symbols


def channel(**extra):
    base = {"channel": 1, "m": 1200, "anchor": 100000, "prefix": 24, "rolloff": 56,
            "bin_start": -480, "bin_count": 960}
    base.update(extra)
    return base


def test_symbol_starts_follow_prefix_changes():
    result = symbols.descriptors(channel(prefix_changes=[{"symbol": 2, "prefix": 160}]), limit=5)
    starts = [item["start"] for item in result]
    assert starts == [100000, 101048, 102096, 103280, 104464]
    assert [item["ncp"] for item in result] == [24, 24, 160, 160, 160]
    assert [item["nrp"] for item in result] == [24, 24, 56, 56, 56]


def test_descriptor_fields():
    item = symbols.descriptors(channel(), limit=2)[1]
    assert item["timestamp"] == (8 * item["start"] // 20) % (1 << 32)
    phase = (1200 * 8 * (item["start"] + 24)) % 8192
    assert (item["rot_cos"], item["rot_sin"]) == nco.lookup_int(phase)


def scalar_window(z_i, z_q, prefix, rolloff):
    taper = [int(math.floor(131072 * 0.5 * (1 - math.cos(math.pi * (j + 0.5) / rolloff)) + 0.5))
             for j in range(rolloff)]
    out_i, out_q = [], []
    for i in range(1024):
        b = (int(z_i[prefix + i]), int(z_q[prefix + i]))
        if i >= 1024 - rolloff:
            j = i - (1024 - rolloff)
            p = (int(z_i[prefix - rolloff + j]), int(z_q[prefix - rolloff + j]))
            b = tuple(max(-131072, min(131071, b[k] + ((taper[j] * (p[k] - b[k]) + (1 << 16)) >> 17)))
                      for k in range(2))
        out_i.append(b[0])
        out_q.append(b[1])
    return out_i, out_q


def test_window_equals_scalar_formula():
    rng = np.random.default_rng(5)
    for prefix, rolloff in ((24, 24), (160, 56), (97, 8)):
        z_i = rng.integers(-131072, 131072, prefix + 1024)
        z_q = rng.integers(-131072, 131072, prefix + 1024)
        t_i, t_q = symbols.receive_window(z_i, z_q, prefix, rolloff)
        wanted_i, wanted_q = scalar_window(z_i, z_q, prefix, rolloff)
        assert list(t_i) == wanted_i and list(t_q) == wanted_q


def test_derotation_undoes_the_body_phase():
    rng = np.random.default_rng(6)
    t_i = rng.integers(-50000, 50000, 1024)
    t_q = rng.integers(-50000, 50000, 1024)
    cos_value, sin_value = nco.lookup_int(1234)
    w_i, w_q = symbols.derotate(t_i, t_q, cos_value, sin_value)
    exact = (t_i + 1j * t_q) * np.exp(2j * np.pi * 1234 / 8192)
    assert np.max(np.abs((w_i + 1j * w_q) - exact)) < 1.5


def test_rolloff_clamp():
    assert symbols.effective_rolloff(56, 24) == 24
    assert symbols.effective_rolloff(56, 30) == 24
    assert symbols.effective_rolloff(16, 30) == 16


def test_buffer_mapping_serves_a_first_pass_read_in_one_cycle():
    # Butterflies n and n + 1 read n + r * 256 and n + 1 + r * 256, r = 0..3
    for n in range(0, 256, 2):
        points = [n + r * 256 for r in range(4)] + [n + 1 + r * 256 for r in range(4)]
        banks = {symbols.symbol_buffer_location(point, 0)[0] for point in points}
        assert len(banks) == 8
