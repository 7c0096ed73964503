# ==============================================================================
# test_expected.py
# Expected symbols from an ADC log with resets and slips
# ==============================================================================

import numpy as np
import pytest

from ashcroft_model import expected
from ashcroft_model.channelizer import channelize

CHANNEL = {"channel": 0, "m": 1080, "anchor": 1000, "prefix": 24, "rolloff": 8,
           "bin_start": -480, "bin_count": 960}
CASE = {"ofdma": [CHANNEL], "atdma": [{"channel": 2, "step": 83886080}]}


def write_log(path, pieces, rng):
    with open(path, "w") as handle:
        for number, (first, cycles) in enumerate(pieces):
            if number:
                handle.write("r\n")
            for cycle in range(cycles):
                samples = rng.integers(-2048, 2048, 2)
                handle.write("c %012x %03x %03x\n" % (first + 2 * cycle, samples[0] & 0xFFF,
                                                      samples[1] & 0xFFF))


def test_symbols_only_inside_one_segment(tmp_path):
    rng = np.random.default_rng(1)
    path = tmp_path / "adc_log.txt"
    # Symbol k spans labels 1000 + 1048 k .. + 1047; the reset falls inside symbol 2
    write_log(path, [(7000, 12000), (8 * 3400, 14000)], rng)
    result = expected.expected_ofdma(str(path), CASE)
    assert sorted(result) == [(0, 0), (0, 1), (0, 3), (0, 4)]
    header, bins = result[(0, 3)]
    assert bins.shape == (960, 2) and header["timestamp"] == (8 * (1000 + 3 * 1048) // 20)
    assert header["last_count"] == 8 * (1000 + 4 * 1048 - 1)
    assert np.min(bins) >= -32768 and np.max(bins) <= 32767


def test_slip_that_steps_over_a_start_drops_that_symbol():
    rng = np.random.default_rng(2)
    counts = np.arange(7000, 7000 + 2 * 22000)
    labels = channelize(counts, np.zeros(len(counts), dtype=np.int64), 1080)[0]
    assert list(np.diff(labels)) == [1] * (len(labels) - 1)
    # Jump of 8 right after the sample that completes symbol 0, so label 2048 never comes
    slip_at = 8 * (1000 + 1048) - 6 - 7000
    counts = np.concatenate([counts[:slip_at], counts[slip_at:] + 8])
    segment = expected.Segment(counts, rng.integers(-2048, 2048, len(counts)))
    produced = [descriptor["symbol"] for descriptor, _, _ in expected.ofdma_segment(segment, CHANNEL)]
    assert 0 in produced and 1 not in produced and 2 in produced
    header = [h for d, h, _ in expected.ofdma_segment(segment, CHANNEL) if d["symbol"] == 0][0]
    assert header["slip"] is False


def test_slip_before_the_first_start_drops_symbol_0():
    rng = np.random.default_rng(4)
    counts = np.arange(7000, 7000 + 2 * 12000)
    slip_at = 8 * 1000 - 6 - 7000
    counts = np.concatenate([counts[:slip_at], counts[slip_at:] + 8])
    segment = expected.Segment(counts, rng.integers(-2048, 2048, len(counts)))
    produced = [descriptor["symbol"] for descriptor, _, _ in expected.ofdma_segment(segment, CHANNEL)]
    assert produced[:1] == [1]


def test_unparsed_line_is_an_error(tmp_path):
    path = tmp_path / "adc_log.txt"
    path.write_text("c 000000001b58 001 7ff\nx 1\n")
    with pytest.raises(ValueError):
        expected.read_adc_log(str(path))


def test_atdma_ticks_follow_the_count(tmp_path):
    rng = np.random.default_rng(3)
    path = tmp_path / "adc_log.txt"
    write_log(path, [(20000, 400)], rng)
    result = expected.expected_atdma(str(path), CASE)
    ticks = sorted(tick for channel, tick in result)
    assert ticks == list(range(1000, 1040))
    assert all(-2048 <= value <= 2047 for pair in result.values() for value in pair)
