# ==============================================================================
# test_check_capture.py
# Planted faults the capture checks must catch
# ==============================================================================

import copy
import importlib.util
import os
import sys

import numpy as np
import pytest

HERE = os.path.dirname(__file__)
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import ashcroft_model  # noqa: E402
from ashcroft_model.channelizer import GROUP_DELAY  # noqa: E402

spec = importlib.util.spec_from_file_location("check_case", os.path.join(ROOT, "tests", "check_case.py"))
check_case = importlib.util.module_from_spec(spec)
spec.loader.exec_module(check_case)

FIRST_COUNT = 100000
ADC_SAMPLES = 40000
M = 1000
PRE, POST, EARLIER = 20, 40, 50
MARGIN = 4


class TimeBase:
    """Pin time of a count on an exact 204.8 MHz grid from count 0."""

    def pin_time(self, count):
        return count * 1.0e12 / 204.8e6


class Args:
    pass


def write_adc_log(path):
    rng = np.random.default_rng(5)
    samples = rng.integers(-1500, 1500, ADC_SAMPLES)
    with open(path, "w") as handle:
        for index in range(0, ADC_SAMPLES, 2):
            handle.write("c %012x %03x %03x\n" % (FIRST_COUNT + index, samples[index] & 0xFFF,
                                                 samples[index + 1] & 0xFFF))


def build_capture(folder, refusals):
    """A run in which the unit did exactly what section 10.1 asks."""
    adc_log = str(folder / "adc_log.txt")
    write_adc_log(adc_log)
    case = {"ofdma": [{"channel": 1, "m": M}]}
    plan = {"kind": "ofdma", "channel": 1, "step": 8, "pre": PRE, "post": POST, "group_delay": GROUP_DELAY,
            "refusals": refusals, "abort": None}
    args = Args()
    args.adc_log = adc_log
    stream = check_case.capture_stream(ashcroft_model, adc_log, case, plan)
    counts = sorted(stream)

    # The first sample written is one produced just after the start took effect
    first = counts[len(counts) // 3]
    trigger = first + 8 * EARLIER
    plan["trigger_tick"] = -(-trigger // 20)
    trigger = min(c for c in counts if c >= 20 * plan["trigger_tick"])
    earlier = (trigger - first) // 8
    plan["start_effect_us"] = TimeBase().pin_time(first + GROUP_DELAY) / 1.0e6 - 0.1
    start, length = earlier - PRE, PRE + POST
    time = trigger - 8 * PRE

    reads = []

    def read(tag, address, value, **fields):
        reads.append((dict(fields, index=len(reads), tag=tag, address=address), value))

    read("ready", 0x305, 0x200)
    if refusals:
        read("running", 0x305, 0x201)
        for tag, address in (("running_trigger_address", 0x306), ("running_start_address", 0x307),
                             ("running_length", 0x308), ("running_time_lo", 0x309), ("running_time_hi", 0x30A)):
            read(tag, address, 0)
        read("readback_refused", 0x305, 0x301)
        read("readback_bit_after_refusal", 0x300, 0x0)
        read("readback_refusal_cleared", 0x305, 0x201)
        read("start_refused_running", 0x305, 0x281)
        read("start_refusal_cleared", 0x305, 0x201)
    read("done", 0x305, 0x206)
    read("trigger_address", 0x306, earlier)
    read("start_address", 0x307, start)
    read("length", 0x308, length)
    read("time_lo", 0x309, time & 0xFFFFFFFF)
    read("time_hi", 0x30A, time >> 32)
    read("overflows", 0x30D, 0)
    read("readback_on", 0x300, 0x4)
    if refusals:
        read("start_refused_readback", 0x305, 0x286)
        read("readback_bit_after_start_refusal", 0x300, 0x4)
        read("start_refusal_readback_cleared", 0x305, 0x206)
        read("start_address_again", 0x307, start)
        read("length_again", 0x308, length)
    for address in range(start - MARGIN, start + length + MARGIN):
        offset = address - start
        value = stream[time + 8 * offset] if 0 <= offset < length else 0x5A5A5A5A
        read("data", 0x30C, value, ring_address=address)
    plan["reads"] = [entry for entry, _ in reads]
    case["capture"] = plan
    spi_reads = [(1.0 * n, entry["address"], value) for n, (entry, value) in enumerate(reads)]
    return case, spi_reads, args


@pytest.fixture(scope="module")
def capture(tmp_path_factory):
    return build_capture(tmp_path_factory.mktemp("capture"), refusals=False)


@pytest.fixture(scope="module")
def refused(tmp_path_factory):
    """The same run with the refusals and the window reads while it runs."""
    return build_capture(tmp_path_factory.mktemp("refused"), refusals=True)


def judge(case, spi_reads, args):
    report = check_case.Report()
    check_case.check_capture(report, ashcroft_model, args, case, spi_reads, TimeBase(), {})
    return [name for name, state, _ in report.results if state == "FAIL"], report


def replace(spi_reads, case, tag, change, which=0):
    damaged = list(spi_reads)
    index = [entry["index"] for entry in case["capture"]["reads"] if entry["tag"] == tag][which]
    t_us, address, value = damaged[index]
    damaged[index] = (t_us, address, change(value))
    return damaged


def test_clean_capture_passes(capture):
    case, spi_reads, args = capture
    failed, report = judge(case, spi_reads, args)
    assert failed == []
    assert any("readback words" in name for name, _, _ in report.results)


def test_changed_word(capture):
    case, spi_reads, args = capture
    failed, _ = judge(case, replace(spi_reads, case, "data", lambda v: v ^ 0x100, MARGIN + 7), args)
    assert failed == ["capture of OFDMA channel 1: readback words"]


def test_words_swapped_by_half(capture):
    case, spi_reads, args = capture
    damaged = list(spi_reads)
    data = [entry["index"] for entry in case["capture"]["reads"] if entry["tag"] == "data"]
    for this, following in zip(data, data[1:]):
        damaged[this] = (spi_reads[this][0], spi_reads[this][1],
                         ((spi_reads[following][2] & 0xFFFF) << 16) | (spi_reads[this][2] >> 16))
    failed, _ = judge(case, damaged, args)
    assert failed == ["capture of OFDMA channel 1: readback words"]


def test_length_off_by_one(capture):
    case, spi_reads, args = capture
    failed, _ = judge(case, replace(spi_reads, case, "length", lambda v: v + 1), args)
    assert "capture of OFDMA channel 1: window registers" in failed


def test_trigger_one_sample_late(capture):
    case, spi_reads, args = capture
    failed, _ = judge(case, replace(spi_reads, case, "trigger_address", lambda v: v + 1), args)
    assert failed == ["capture of OFDMA channel 1: window registers"]


def test_first_sample_before_the_start(capture):
    case, spi_reads, args = capture
    late = copy.deepcopy(case)
    late["capture"]["start_effect_us"] += 1.0
    failed, _ = judge(late, spi_reads, args)
    assert failed == ["capture of OFDMA channel 1: first sample after the start"]


def test_not_completed(capture):
    case, spi_reads, args = capture
    failed, _ = judge(case, replace(spi_reads, case, "done", lambda v: v | 0x1), args)
    assert failed == ["capture of OFDMA channel 1: completed"]


def test_read_at_wrong_register(capture):
    case, spi_reads, args = capture
    damaged = list(spi_reads)
    damaged[3] = (damaged[3][0], 0x308, damaged[3][2])
    with pytest.raises(check_case.CheckError):
        judge(case, damaged, args)


# ---- Refusals and the window while the capture runs ----------------------------

RUNNING_WINDOW = "capture of OFDMA channel 1: window registers read 0 while the capture runs"


def test_clean_refusals_pass(refused):
    case, spi_reads, args = refused
    failed, report = judge(case, spi_reads, args)
    assert failed == []
    assert RUNNING_WINDOW in [name for name, _, _ in report.results]


def test_trigger_address_set_while_running(refused):
    case, spi_reads, args = refused
    failed, report = judge(case, replace(spi_reads, case, "running_trigger_address", lambda v: 0x7FFFFF), args)
    assert failed == [RUNNING_WINDOW]
    assert "CAPTURE_TRIGGER_ADDR 7fffff" in [detail for name, _, detail in report.results
                                              if name == RUNNING_WINDOW][0]


def test_length_kept_while_running(refused):
    case, spi_reads, args = refused
    failed, _ = judge(case, replace(spi_reads, case, "running_length", lambda v: POST), args)
    assert failed == [RUNNING_WINDOW]


def test_time_high_set_while_running(refused):
    case, spi_reads, args = refused
    failed, _ = judge(case, replace(spi_reads, case, "running_time_hi", lambda v: 0x1), args)
    assert failed == [RUNNING_WINDOW]


def test_window_reads_after_the_end(refused):
    case, spi_reads, args = refused
    ended = replace(spi_reads, case, "readback_refused", lambda v: v & ~0x1)
    failed, _ = judge(case, ended, args)
    assert RUNNING_WINDOW in failed


def test_window_read_missing(refused):
    case, spi_reads, args = refused
    short = copy.deepcopy(case)
    short["capture"]["reads"] = [entry for entry in short["capture"]["reads"] if entry["tag"] != "running_time_lo"]
    failed, report = judge(short, spi_reads, args)
    assert failed == [RUNNING_WINDOW]
    assert "CAPTURE_TIME_LO not read" in [detail for name, _, detail in report.results if name == RUNNING_WINDOW][0]
