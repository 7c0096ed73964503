# ==============================================================================
# gen_case.py
# Testbench case files from a case definition
# ==============================================================================
"""python3 -m ashcroft_model.gen_case tests/cases/NAME.json --out DIR

Writes adc.hex, spi.txt, events.txt, tb.cfg and case.json into DIR. Times in
the case definition are in microseconds of simulation time. The sample count
of a time t is 20 * ts_sync_value + (t - sync) * 204.8 MHz, so symbol starts
given in time are turned into anchors on that timeline.

A case may hold one capture. Its register reads are written with mask 0 and
listed in case.json by their order among all reads, so the checker can judge
them from spi_log.txt.
"""

import argparse
import json
import math
import os
import sys

import numpy as np

from . import register_test, siggen
from .atdma import step_for_frequency
from .channelizer import GROUP_DELAY
from .symbols import BODY, LABEL_RANGE, PREFIX_MAX, PREFIX_MIN, ROLLOFF_VALUES, effective_rolloff

ADC_RATE = 204.8e6
SAMPLE_NS = 1e9 / ADC_RATE

# ---- Timeline defaults (us) ----------------------------------------------------

SPI_KHZ = 5000.0
SPI_FIRST_US = 12.0
SYNC_US = 40.0
ADC_START_US = 50.0
CONFIG_US = 55.0
SPI_SLOT_US = 11.0
STATUS_READ_US = 30.0
SYNC_VALUE = 0x100
SYNC_PERIOD_US = 25.0
SYNC_PERIOD_TICKS = 256
TICK_RANGE = 1 << 32
START_MARGIN_US = 100.0
ATDMA_SETTLE_US = 10.0
END_MARGIN_US = 160.0

# ---- Register map ----------------------------------------------------------------

REG_ID = 0x000
REG_TS_SYNC_VALUE = 0x004
REG_ATDMA_MISSED = 0x00C
ID_VALUE = 0x41534843
OFDMA_BASE = 0x100
ATDMA_BASE = 0x200
OFDMA_CONTROL, OFDMA_NCO, OFDMA_ANCHOR_LO, OFDMA_ANCHOR_HI = 0, 1, 2, 3
OFDMA_PREFIX, OFDMA_ROLLOFF, OFDMA_BINS = 4, 5, 6
OFDMA_CHANGE_SYMBOL, OFDMA_CHANGE_PREFIX, OFDMA_STATUS = 7, 8, 9
OFDMA_SATURATIONS = 0xC
ATDMA_CONTROL, ATDMA_NCO = 0, 1
REG_SOFT_RESET = 0x003
SOFT_RESET_MEMORY = 0x4
CAPTURE_CONTROL, CAPTURE_SELECT, CAPTURE_TRIGGER = 0x300, 0x301, 0x302
CAPTURE_PRE, CAPTURE_POST, CAPTURE_STATUS = 0x303, 0x304, 0x305
CAPTURE_TRIGGER_ADDR, CAPTURE_START_ADDR, CAPTURE_LENGTH = 0x306, 0x307, 0x308
CAPTURE_TIME_LO, CAPTURE_TIME_HI, CAPTURE_READ_ADDR = 0x309, 0x30A, 0x30B
CAPTURE_READ_DATA, CAPTURE_OVERFLOWS = 0x30C, 0x30D
CONTROL_START, CONTROL_STOP, CONTROL_READBACK = 0x1, 0x2, 0x4
RING = 1 << 23

# ---- Capture timeline (us) -------------------------------------------------------

# A frame is 48 bits plus half a bit on each side, and a write acts at CS_N rise
FRAME_US = 48.5 / (SPI_KHZ / 1000.0)
START_REACH_US = 0.3
POLL_US = 22.0
CAPTURE_SETTLE_US = 20.0
MEM_READY_US = 160.0

# ---- Configuration writes (us) ---------------------------------------------------

# An NCO or enable write reaches the sample domain within 1 us (interface,
# sections 5.3 and 5.4). A write held for the restart sequence starts after the
# sync pulse and rises within RISE_WAIT_US of its start, the testbench's limit.
NCO_REACH_US = 1.0
SYNC_PULSE_US = 0.2
RISE_WAIT_US = 20.0
MISSED_READ_LEAD_US = 20.0
MISSED_SETTLE_US = 40.0


class CaseError(Exception):
    pass


class Timeline:
    """Sample count of simulation time, on the master's timeline."""

    def __init__(self, sync_us, sync_value, ref_ppm):
        self.sync_us = sync_us
        self.origin = 20 * sync_value
        self.rate = ADC_RATE * (1 + ref_ppm * 1e-6) / 1e6

    def count(self, t_us):
        return self.origin + (t_us - self.sync_us) * self.rate

    def time(self, count):
        return self.sync_us + (count - self.origin) / self.rate


class MasterCount:
    """Master count of simulation time across every sync, moved ones included."""

    def __init__(self, syncs, ref_ppm):
        self.syncs = sorted(syncs, key=lambda sync: sync["us"])
        self.ref_ppm = ref_ppm

    def count(self, t_us):
        sync = [item for item in self.syncs if item["us"] <= t_us][-1]
        return Timeline(sync["us"], sync["value"], self.ref_ppm).count(t_us)


class SpiScript:
    def __init__(self, first_us):
        self.lines = []
        self.next_us = first_us
        self.last_us = first_us
        self.reads = 0
        self.tagged = []

    def write(self, address, data, at_us=None, after=None, rise_ns=None):
        start = self.next_us if at_us is None else max(at_us, self.next_us)
        self.lines.append("%.3f W %03x %08x" % (start, address, data & 0xFFFFFFFF)
                          + (" after=%s" % after if after else "")
                          + (" rise=restart+%.1f" % rise_ns if rise_ns is not None else ""))
        self.last_us = start
        self.next_us = start + SPI_SLOT_US
        return self.next_us

    def read(self, address, expect, mask, at_us=None, tag=None, after=None, **fields):
        start = self.next_us if at_us is None else max(at_us, self.next_us)

        # A read tied to a reset watches from its time, which may be the write that
        # causes the reset, and starts when the reset ends
        if after:
            start = at_us
        self.lines.append("%.3f R %03x %08x %08x" % (start, address, expect, mask)
                          + (" after=%s" % after if after else ""))
        if tag:
            self.tagged.append(dict(fields, index=self.reads, tag=tag, address=address))
        self.reads += 1
        self.last_us = start
        self.next_us = max(start, self.next_us) + SPI_SLOT_US
        return self.next_us


# ---- OFDMA channels ----------------------------------------------------------

def check_channel(channel):
    name = "OFDMA channel %d" % channel["channel"]
    if not 0 <= channel["channel"] <= 3:
        raise CaseError(name + ": channel number outside 0..3")
    if not 0 <= channel["m"] <= 4095:
        raise CaseError(name + ": m outside 0..4095")
    prefixes = [channel["prefix"]] + [change["prefix"] for change in channel.get("prefix_changes", [])]
    if any(not PREFIX_MIN <= prefix <= PREFIX_MAX for prefix in prefixes):
        raise CaseError(name + ": prefix outside 24..160")
    if channel.get("rolloff", 0) not in ROLLOFF_VALUES:
        raise CaseError(name + ": roll-off not a multiple of 8 in 0..56")
    count = channel["bin_count"]
    if count % 2 or not 2 <= count <= 960 or not -512 <= channel["bin_start"] <= 511:
        raise CaseError(name + ": bin_start or bin_count outside the register ranges")


def prefix_list(channel, symbols):
    changes = {change["symbol"]: change["prefix"] for change in channel.get("accepted", [])}
    prefix = channel["prefix"]
    result = []
    for symbol in range(symbols):
        prefix = changes.get(symbol, prefix)
        result.append(prefix)
    return result


def symbol_starts(anchor, prefixes):
    starts = [anchor]
    for prefix in prefixes:
        starts.append(starts[-1] + prefix + BODY)
    return starts


def master_symbol(starts, label):
    """Index of the symbol that the master is in at z label, -1 before symbol 0."""
    index = -1
    for number, start in enumerate(starts):
        if start <= label:
            index = number
    return index


# ---- Capture -------------------------------------------------------------------

def capture_samples(kind, timeline, first_us, last_us):
    """Counts of the capture channel's samples whose ADC sample lies in a time span."""
    step = 8 if kind == "ofdma" else 20
    first = int(math.ceil(timeline.count(first_us) / step))
    last = int(math.floor(timeline.count(last_us) / step))
    return step, first * step, max(0, last - first + 1)


def plan_capture(capture, spi, timeline, channels, atdma):
    """SPI sequence of one capture and its readback, and what the checker needs."""
    kind = capture.get("kind", "ofdma")
    number = int(capture["channel"])
    if kind == "ofdma":
        if number not in [channel["channel"] for channel in channels]:
            raise CaseError("capture: OFDMA channel %d is not configured in the case" % number)
        select = number
        delay = GROUP_DELAY
    elif kind == "atdma":
        if number not in [entry["channel"] for entry in atdma]:
            raise CaseError("capture: ATDMA channel %d is not enabled in the case" % number)
        select = 0x10 | number
        delay = 208
    else:
        raise CaseError("capture: kind must be ofdma or atdma")
    pre = int(capture.get("pre", 0))
    post = int(capture.get("post", 1))
    margin = int(capture.get("read_margin", 32))
    start_us = float(capture["start_us"])
    trigger_tick = int(math.floor(timeline.count(float(capture["trigger_us"])) / 20))
    if start_us < spi.next_us + 5 * SPI_SLOT_US:
        raise CaseError("capture: start_us %.1f leaves no room after the configuration, which ends at "
                        "%.1f us" % (start_us, spi.next_us))

    # Ready check and registers ahead of the start
    spi.next_us = start_us - 5 * SPI_SLOT_US
    spi.read(CAPTURE_STATUS, 0, 0, tag="ready")
    spi.write(CAPTURE_SELECT, select)
    spi.write(CAPTURE_TRIGGER, trigger_tick)
    spi.write(CAPTURE_PRE, pre)
    spi.write(CAPTURE_POST, post)
    spi.write(CAPTURE_CONTROL, CONTROL_START, at_us=start_us)
    start_write_us = spi.last_us
    start_effect_us = start_write_us + FRAME_US

    # Samples reach the unit one group delay after their ADC sample
    group_us = delay / (timeline.rate)
    step, first_count, _ = capture_samples(kind, timeline, start_effect_us + START_REACH_US - group_us,
                                           start_effect_us + START_REACH_US - group_us)
    trigger_count = max(first_count, -(-20 * trigger_tick // step) * step)
    before = (trigger_count - first_count) // step
    kept = min(pre, RING - post, before)
    start_address = before - kept
    end_us = timeline.time(trigger_count + step * post) + group_us + CAPTURE_SETTLE_US

    plan = {
        "kind": kind, "channel": number, "select": select, "step": step,
        "trigger_tick": trigger_tick, "pre": pre, "post": post,
        "start_write_us": round(start_write_us, 3), "start_effect_us": round(start_effect_us, 3),
        "group_delay": delay, "predicted_start_address": start_address,
        "predicted_length": kept + post, "refusals": bool(capture.get("refusals", False)),
        "abort": None,
    }

    # Window reads and refusals while the capture runs
    if plan["refusals"]:
        spi.read(CAPTURE_STATUS, 0, 0, tag="running")
        for address, tag in ((CAPTURE_TRIGGER_ADDR, "running_trigger_address"),
                             (CAPTURE_START_ADDR, "running_start_address"), (CAPTURE_LENGTH, "running_length"),
                             (CAPTURE_TIME_LO, "running_time_lo"), (CAPTURE_TIME_HI, "running_time_hi")):
            spi.read(address, 0, 0, tag=tag)
        spi.write(CAPTURE_CONTROL, CONTROL_READBACK)
        spi.read(CAPTURE_STATUS, 0, 0, tag="readback_refused")
        spi.read(CAPTURE_CONTROL, 0, 0, tag="readback_bit_after_refusal")
        spi.read(CAPTURE_STATUS, 0, 0, tag="readback_refusal_cleared")
        spi.write(CAPTURE_CONTROL, CONTROL_START)
        spi.read(CAPTURE_STATUS, 0, 0, tag="start_refused_running")
        spi.read(CAPTURE_STATUS, 0, 0, tag="start_refusal_cleared")

    # Abort by a memory reset alone, or by the stop bit
    if "mem_reset_us" in capture or "stop_us" in capture:
        at_us = float(capture.get("mem_reset_us", capture.get("stop_us")))
        if at_us < spi.next_us:
            raise CaseError("capture: abort at %.1f us overlaps the SPI traffic before it, which ends at "
                            "%.1f us" % (at_us, spi.next_us))
        if "mem_reset_us" in capture:
            spi.write(REG_SOFT_RESET, SOFT_RESET_MEMORY, at_us=at_us)
            plan["abort"] = {"cause": 2, "write_us": round(spi.last_us, 3),
                             "effect_us": round(spi.last_us + FRAME_US, 3)}

            # The first frame after the reset starts in its first control cycle
            spi.read(CAPTURE_STATUS, 0, 0, at_us=spi.last_us, tag="first_cycle_after_reset",
                     after="mem")
            end_us = spi.last_us + FRAME_US + MEM_READY_US
        else:
            spi.write(CAPTURE_CONTROL, CONTROL_STOP, at_us=at_us)
            plan["abort"] = {"cause": 1, "write_us": round(spi.last_us, 3),
                             "effect_us": round(spi.last_us + FRAME_US, 3)}
            end_us = spi.last_us + FRAME_US + CAPTURE_SETTLE_US
        _, _, arrived = capture_samples(kind, timeline, start_effect_us - group_us,
                                        plan["abort"]["effect_us"] - group_us)
        plan["predicted_start_address"] = max(0, arrived - pre)
        plan["predicted_length"] = min(arrived, pre)

    # Polls until the capture has ended
    while spi.next_us + POLL_US < end_us:
        spi.read(CAPTURE_STATUS, 0, 0, at_us=spi.next_us + POLL_US - SPI_SLOT_US, tag="poll")
    spi.read(CAPTURE_STATUS, 0, 0, at_us=end_us, tag="done")
    for address, tag in ((CAPTURE_TRIGGER_ADDR, "trigger_address"), (CAPTURE_START_ADDR, "start_address"),
                         (CAPTURE_LENGTH, "length"), (CAPTURE_TIME_LO, "time_lo"),
                         (CAPTURE_TIME_HI, "time_hi"), (CAPTURE_OVERFLOWS, "overflows")):
        spi.read(address, 0, 0, tag=tag)

    # Readback mode, and a start refused while it is set
    spi.write(CAPTURE_CONTROL, CONTROL_READBACK)
    spi.read(CAPTURE_CONTROL, 0, 0, tag="readback_on")
    if plan["refusals"]:
        spi.write(CAPTURE_CONTROL, CONTROL_READBACK | CONTROL_START)
        spi.read(CAPTURE_STATUS, 0, 0, tag="start_refused_readback")
        spi.read(CAPTURE_CONTROL, 0, 0, tag="readback_bit_after_start_refusal")
        spi.read(CAPTURE_STATUS, 0, 0, tag="start_refusal_readback_cleared")
        for address, tag in ((CAPTURE_START_ADDR, "start_address_again"), (CAPTURE_LENGTH, "length_again")):
            spi.read(address, 0, 0, tag=tag)

    # Window read from a little ahead of its predicted start to a little past its end
    first_address = max(0, plan["predicted_start_address"] - margin)
    words = int(capture.get("read_words", plan["predicted_length"] + 2 * margin))
    spi.write(CAPTURE_READ_ADDR, first_address)
    for offset in range(words):
        spi.read(CAPTURE_READ_DATA, 0, 0, tag="data", ring_address=(first_address + offset) % RING)
    spi.write(CAPTURE_CONTROL, 0)
    plan["read_address"] = first_address
    plan["read_words"] = words
    plan["reads"] = spi.tagged
    return plan


# ---- Generation ----------------------------------------------------------------

def build_register_test(definition):
    """Register test: no channel, no ADC clock, every register over SPI."""
    spi = SpiScript(SPI_FIRST_US)
    expect = register_test.build_script(spi)
    end_us = float(definition.get("sim_end_us", math.ceil(spi.next_us + END_MARGIN_US)))
    events = ["%.1f sync_pulse" % (SYNC_US * 1000.0), "%.1f end" % (end_us * 1000.0)]
    resolved = {"name": definition.get("name", ""), "register_test": True, "sim_end_us": end_us,
                "register_reads": expect, "ofdma": [], "atdma": []}
    # The ADC clock starts after the end, so the sample domain stays in reset
    config = {"adc_ppm": 0.0, "ref_ppm": 0.0, "adc_start_ns": (end_us + 1.0) * 1000.0,
              "spi_khz": SPI_KHZ, "sim_end_us": end_us}
    return np.zeros(1, dtype=np.int64), spi.lines, events, config, resolved


def build(definition):
    if definition.get("register_test"):
        return build_register_test(definition)
    seed = int(definition.get("seed", 1))
    rng = np.random.default_rng(seed)
    adc = definition.get("adc", {})
    adc_ppm = float(adc.get("ppm", 0.0))
    ref_ppm = float(adc.get("ref_ppm", 0.0))
    backoff = float(adc.get("backoff_db", 15.0))
    sync_value = int(definition.get("sync_value", SYNC_VALUE)) % TICK_RANGE
    timeline = Timeline(SYNC_US, sync_value, ref_ppm)

    # Register programming
    spi = SpiScript(SPI_FIRST_US)
    spi.read(REG_ID, ID_VALUE, 0xFFFFFFFF)
    spi.write(REG_TS_SYNC_VALUE, sync_value)
    spi.next_us = max(spi.next_us, CONFIG_US)

    channels = [dict(channel) for channel in definition.get("ofdma", [])]
    for channel in channels:
        check_channel(channel)
    enable_end = {}
    for channel in channels:
        base = OFDMA_BASE + 16 * channel["channel"]
        spi.write(base + OFDMA_NCO, channel["m"])

        # Anchor words are filled in once every enable time is known
        channel["_anchor_at"] = len(spi.lines)
        spi.write(base + OFDMA_ANCHOR_LO, 0)
        spi.write(base + OFDMA_ANCHOR_HI, 0)
        spi.write(base + OFDMA_PREFIX, channel["prefix"])
        spi.write(base + OFDMA_ROLLOFF, channel.get("rolloff", 0))
        spi.write(base + OFDMA_BINS, (channel["bin_start"] & 0x3FF) | (channel["bin_count"] << 16))
        enable_end[channel["channel"]] = spi.write(base + OFDMA_CONTROL, 1)

    atdma = []
    for entry in definition.get("atdma", []):
        step = atdma_step(entry)
        base = ATDMA_BASE + 16 * entry["channel"]
        spi.write(base + ATDMA_NCO, step)
        if entry.get("enabled", True):
            enabled = spi.write(base + ATDMA_CONTROL, 1)
            change = {"at_us": spi.last_us + FRAME_US, "until_us": enabled + ATDMA_SETTLE_US,
                      "step": step, "enabled": True}
        else:
            enabled = None
            change = {"at_us": spi.last_us + FRAME_US, "until_us": spi.last_us + FRAME_US + NCO_REACH_US,
                      "step": step, "enabled": False}
        atdma.append(dict(entry, step=step, enable_us=enabled, changes=[change]))
    config_end = spi.next_us

    # Anchors, at least START_MARGIN_US after the channel's enable
    default_start = max(enable_end.values(), default=config_end) + START_MARGIN_US
    for channel in channels:
        start_us = float(channel.get("start_us", default_start))
        if start_us < enable_end[channel["channel"]] + START_MARGIN_US:
            raise CaseError("OFDMA channel %d: start_us %.1f is too close to its enable at %.1f us"
                            % (channel["channel"], start_us, enable_end[channel["channel"]]))
        channel["anchor"] = int(math.floor(timeline.count(start_us) / 8))
    if definition.get("coincident"):
        common = max(channel["anchor"] for channel in channels)
        for channel in channels:
            channel["anchor"] = common
    for channel in channels:
        base = OFDMA_BASE + 16 * channel["channel"]
        line = channel["_anchor_at"]
        anchor = channel["anchor"] % LABEL_RANGE
        for offset, value in ((0, anchor & 0xFFFFFFFF), (1, anchor >> 32)):
            fields = spi.lines[line + offset].split()
            fields[3] = "%08x" % value
            spi.lines[line + offset] = " ".join(fields)

    # ATDMA_MISSED once every channel has settled and the OFDMA signal, which
    # every ATDMA channel of such a case lies in, has begun
    if definition.get("missed_reads"):
        settled = max([entry["enable_us"] for entry in atdma if entry["enable_us"] is not None],
                      default=config_end) + ATDMA_SETTLE_US
        signal_us = min([timeline.time(8 * channel["anchor"]) for channel in channels], default=settled)
        spi.read(REG_ATDMA_MISSED, 0, 0, at_us=max(settled, signal_us + MISSED_READ_LEAD_US))
        missed_baseline_us = spi.last_us

    # Prefix changes, late ones refused
    requests = []
    for channel in channels:
        channel["accepted"] = []
        channel["refused"] = []
        for change in channel.get("prefix_changes", []):
            requests.append((channel, dict(change, late=False)))
        for change in channel.get("refused_changes", []):
            requests.append((channel, dict(change, late=True)))

    def wanted_time(request):
        channel, change = request
        starts = symbol_starts(channel["anchor"], prefix_list(channel, int(change["symbol"]) + 1))
        target = int(change["symbol"])
        label = starts[target] + 200 if change["late"] else starts[max(target - int(change.get("lead", 4)), 0)]
        return timeline.time(8 * label)

    for channel, change in sorted(requests, key=wanted_time):
        base = OFDMA_BASE + 16 * channel["channel"]
        target = int(change["symbol"])
        write_us = max(wanted_time((channel, change)), enable_end[channel["channel"]])
        spi.write(base + OFDMA_CHANGE_SYMBOL, target, write_us)
        done = spi.write(base + OFDMA_CHANGE_PREFIX, int(change["prefix"]))
        starts = symbol_starts(channel["anchor"], prefix_list(channel, target + 4))
        current = master_symbol(starts, timeline.count(done) / 8)
        if target >= current + 3 and not change["late"]:
            channel["accepted"].append({"symbol": target, "prefix": int(change["prefix"])})
        elif target <= current + 1 and change["late"]:
            channel["refused"].append({"symbol": target, "prefix": int(change["prefix"])})
            spi.read(base + OFDMA_STATUS, 0x2, 0x2)
        else:
            raise CaseError("OFDMA channel %d: change for symbol %d lands too close to the "
                            "tracker's limit (master at symbol %d)" % (channel["channel"], target, current))

    stops = []
    for stop in definition.get("adc_stops", []):
        if "at_us" in stop:
            at_us = float(stop["at_us"])
        else:
            where = stop["at_symbol"]
            channel = next(item for item in channels if item["channel"] == where["channel"])
            prefixes = prefix_list(channel, int(where["symbol"]) + 1)
            starts = symbol_starts(channel["anchor"], prefixes)
            label = starts[where["symbol"]] + float(where.get("fraction", 0.5)) * (prefixes[-1] + BODY)
            at_us = round(timeline.time(8 * label), 3)
        stops.append({"at_us": at_us, "duration_us": float(stop["duration_us"])})
    if definition.get("missed_reads") and any(stop["at_us"] < missed_baseline_us + FRAME_US for stop in stops):
        raise CaseError("missed_reads: a clock stop comes before the first ATDMA_MISSED read at %.1f us"
                        % missed_baseline_us)

    capture = None
    if "capture" in definition:
        capture = plan_capture(definition["capture"], spi, timeline, channels, atdma)

    # Later syncs agree with the master: each comes a whole number of 25 us
    # periods after the first, and its value is written just ahead of it
    syncs = [{"us": SYNC_US, "value": sync_value}]
    for at_us in definition.get("resync_us", []):
        periods = (float(at_us) - SYNC_US) / SYNC_PERIOD_US
        if periods < 1 or abs(periods - round(periods)) > 1e-9:
            raise CaseError("resync_us: a later sync at %.3f us is not a whole number of 25 us periods "
                            "after the first" % float(at_us))
        value = (sync_value + SYNC_PERIOD_TICKS * int(round(periods))) % TICK_RANGE
        spi.write(REG_TS_SYNC_VALUE, value, at_us=float(at_us) - 2 * SPI_SLOT_US)
        if spi.next_us > float(at_us):
            raise CaseError("resync_us: the value of the sync at %.3f us cannot be written before it"
                            % float(at_us))
        syncs.append({"us": float(at_us), "value": value})

    # A moved sync loads a tick ahead of the master, so the sample domain takes
    # the loss and restart path. Its value is written just ahead of it.
    writes = []
    for moved in definition.get("moved_syncs", []):
        at_us = float(moved["at_us"])
        ticks = int(moved["move_ticks"])
        if ticks < 1 or at_us <= syncs[-1]["us"]:
            raise CaseError("moved_syncs: each moves the count forward by at least one tick and follows "
                            "every other sync")
        value = (int(MasterCount(syncs, ref_ppm).count(at_us)) // 20 + ticks) % TICK_RANGE
        writes.append({"address": REG_TS_SYNC_VALUE, "data": value, "start_us": at_us - 2 * SPI_SLOT_US,
                       "rise_ns": None, "kind": "sync"})
        syncs.append({"us": at_us, "value": value, "moved": True})
    master = MasterCount(syncs, ref_ppm)

    # Configuration written while the sample clock is stopped
    writes += [plan_write(write, stops, syncs) for write in definition.get("config_writes", [])]
    for write in sorted(writes, key=lambda item: item["start_us"]):
        spi.write(write["address"], write["data"], at_us=write["start_us"], rise_ns=write["rise_ns"])
        if spi.last_us != write["start_us"]:
            raise CaseError("config_writes: the write at %.3f us overlaps the SPI traffic before it"
                            % write["start_us"])

        # A held frame keeps the bus until its latest rise
        if write["rise_ns"] is not None:
            spi.next_us = write["latest_us"] + SPI_SLOT_US - FRAME_US
        if write["kind"] != "sync":
            record_change(write, channels, atdma)

    # ADC stream and run length
    transmitters = []
    last_label = 0
    for channel in channels:
        symbols = int(channel["symbols"])
        prefixes = prefix_list(channel, symbols)
        starts = symbol_starts(channel["anchor"], prefixes)
        last_label = max(last_label, starts[symbols])
        tx_rolloff = int(channel.get("tx_rolloff", channel.get("rolloff", 0)))
        rx_rolloff = max(effective_rolloff(channel.get("rolloff", 0), prefix) for prefix in prefixes)
        advance = max(0, (min(prefixes) - tx_rolloff - rx_rolloff) // 2)
        transmitters.append({
            "kind": "ofdma", "name": "ofdma%d" % channel["channel"], "m": channel["m"],
            "bin_start": channel["bin_start"], "bin_count": channel["bin_count"],
            "start": 8 * (channel["anchor"] + advance) - GROUP_DELAY,
            "prefixes": prefixes, "rolloff": min(tx_rolloff, min(prefixes)),
            "power_db": float(channel.get("power_db", 0.0)),
        })
    for entry in atdma:
        bursts = []
        for burst in entry.get("bursts", []):
            first = int(round(timeline.count(float(burst["start_us"]))))
            first += (-(first + 208)) % 20
            bursts.append({"start": first, "symbols": int(burst["symbols"]),
                           "modulation": burst.get("modulation", "64qam")})
            last_label = max(last_label, (first + 40 * int(burst["symbols"])) // 8)
        transmitters.append({"kind": "atdma", "name": "atdma%d" % entry["channel"], "step": entry["step"],
                             "bursts": bursts, "power_db": float(entry.get("power_db", 0.0))})

    # Saturation status of every channel once its last symbol is through the window
    if definition.get("saturation_reads"):
        read_us = timeline.time(8 * last_label) + STATUS_READ_US
        for channel in channels:
            base = OFDMA_BASE + 16 * channel["channel"]
            spi.read(base + OFDMA_STATUS, 0, 0, read_us)
            spi.read(base + OFDMA_SATURATIONS, 0, 0)

    end_us = max(timeline.time(8 * last_label), spi.next_us) + END_MARGIN_US
    end_us = float(definition.get("sim_end_us", math.ceil(end_us)))

    # Final ATDMA_MISSED read, once every outage of the case has passed and
    # before the OFDMA signal ends
    if definition.get("missed_reads"):
        ofdma_end_us = max([timeline.time(8 * symbol_starts(channel["anchor"], prefix_list(
            channel, int(channel["symbols"])))[-1]) for channel in channels], default=end_us)
        read_us = min(end_us, ofdma_end_us) - MISSED_READ_LEAD_US
        if any(stop["at_us"] + stop["duration_us"] + MISSED_SETTLE_US > read_us for stop in stops):
            raise CaseError("missed_reads: the final read at %.1f us comes too soon after a clock stop" % read_us)
        spi.read(REG_ATDMA_MISSED, 0, 0, at_us=read_us)
        if spi.next_us > end_us:
            raise CaseError("missed_reads: the final read does not fit before the end of the run")
    adc_start_ns = float(definition.get("adc_start_us", ADC_START_US)) * 1000.0
    samples = int((end_us * 1000.0 - adc_start_ns) / SAMPLE_NS) + 1
    adc_period_ns = SAMPLE_NS / (1 + adc_ppm * 1e-6)
    positions = timeline.count((adc_start_ns + np.arange(samples) * adc_period_ns) / 1000.0)
    first = int(math.floor(positions[0]))
    exact = np.allclose(positions - first, np.arange(samples), atol=1e-6)
    signal, _ = siggen.spectrum(transmitters, first, samples, rng,
                                None if exact else positions)
    active = signal[np.abs(signal) > 0]
    reference = float(np.sqrt(np.mean(active ** 2))) if len(active) else 1.0
    codes, _, clipped = siggen.quantize(signal, backoff, reference)

    # Impulse noise bursts, clipped by the ADC
    impulses = []
    for burst in definition.get("impulses", []):
        if "at_us" in burst:
            at_us = float(burst["at_us"])
        else:
            where = burst["at_symbol"]
            channel = next(item for item in channels if item["channel"] == where["channel"])
            prefixes = prefix_list(channel, int(where["symbol"]) + 1)
            starts = symbol_starts(channel["anchor"], prefixes)
            label = starts[where["symbol"]] + float(where.get("fraction", 0.5)) * (prefixes[-1] + BODY)
            at_us = timeline.time(8 * label)
        first_index = int(np.searchsorted(positions, timeline.count(at_us)))
        length = int(round(float(burst["duration_us"]) * ADC_RATE / 1e6))
        level = 2048.0 * 10 ** (float(burst.get("rms_dbfs", 12.0)) / 20)
        noise = np.round(rng.normal(0.0, level, length)).astype(np.int64)
        span = codes[first_index:first_index + length]
        codes[first_index:first_index + length] = np.clip(span + noise[:len(span)], -2048, 2047)
        impulses.append({"at_us": round(at_us, 3), "duration_us": float(burst["duration_us"]),
                         "first_count": int(first + first_index), "samples": len(span)})

    events = ["%.1f sync_pulse" % (sync["us"] * 1000.0) for sync in syncs]
    for stop in stops:
        events.append("%.1f adc_stop %.1f" % (stop["at_us"] * 1000.0, stop["duration_us"] * 1000.0))
    events.append("%.1f end" % (end_us * 1000.0))

    resolved = {
        "name": definition.get("name", ""),
        "ts_sync_value": sync_value,
        "sync_us": SYNC_US,
        "syncs": syncs,
        "through_wrap": bool(definition.get("through_wrap", False)),
        "adc_start_ns": adc_start_ns,
        "adc_ppm": adc_ppm,
        "ref_ppm": ref_ppm,
        "backoff_db": backoff,
        "adc_clipped": clipped,
        "sim_end_us": end_us,
        "first_count": first,
        "ofdma": [{
            "channel": channel["channel"], "m": channel["m"], "anchor": channel["anchor"] % LABEL_RANGE,
            "prefix": channel["prefix"], "rolloff": channel.get("rolloff", 0),
            "bin_start": channel["bin_start"], "bin_count": channel["bin_count"],
            "prefix_changes": channel["accepted"], "refused_changes": channel["refused"],
            "first_symbol": 0, "symbols": int(channel["symbols"]),
            "enable_us": round(enable_end[channel["channel"]], 3),
            "changes": [resolve_change(change, master) for change in channel.get("changes", [])],
        } for channel in channels],
        "atdma": [{"channel": entry["channel"], "step": entry["step"],
                   "enable_us": None if entry["enable_us"] is None else round(entry["enable_us"], 3),
                   "first_count": None if entry["enable_us"] is None
                   else int(timeline.count(entry["enable_us"] + ATDMA_SETTLE_US)),
                   "changes": [resolve_change(change, master) for change in entry["changes"]]}
                  for entry in atdma],
        "missed_reads": bool(definition.get("missed_reads", False)),
        "adc_stops": stops,
        "impulses": impulses,
        "expect_saturation": [int(c) for c in definition.get("expect_saturation", [])],
    }
    if capture is not None:
        resolved["capture"] = capture
    config = {"adc_ppm": adc_ppm, "ref_ppm": ref_ppm, "adc_start_ns": adc_start_ns,
              "spi_khz": SPI_KHZ, "sim_end_us": end_us}
    return codes, spi.lines, events, config, resolved


# ---- Configuration changes -------------------------------------------------------

def atdma_step(entry):
    if "step" in entry:
        return int(entry["step"]) & 0xFFFFFFFF
    return step_for_frequency(float(entry["frequency_mhz"]) * 1e6)


def plan_write(write, stops, syncs):
    """Register, value and timing of one configuration write.

    A write tied to a clock stop has its spi_cs_n rise after_us into the stop,
    at least 1 us before the clock returns. A write tied to a later sync starts
    as the sync pulse ends and holds spi_cs_n until the restart sequence that
    the sync causes has stopped the edge clock for rise_ns.
    """
    plan = {"rise_ns": None}
    if "atdma" in write:
        channel = int(write["atdma"])
        base = ATDMA_BASE + 16 * channel
        if "enable" in write:
            plan.update(kind="atdma", channel=channel, address=base + ATDMA_CONTROL,
                        data=int(bool(write["enable"])), field="enabled", value=bool(write["enable"]))
        else:
            step = atdma_step(write)
            plan.update(kind="atdma", channel=channel, address=base + ATDMA_NCO, data=step,
                        field="step", value=step)
    elif "ofdma" in write:
        channel = int(write["ofdma"])
        if not 0 <= int(write["m"]) <= 4095:
            raise CaseError("config_writes: m outside 0..4095")
        plan.update(kind="ofdma", channel=channel, address=OFDMA_BASE + 16 * channel + OFDMA_NCO,
                    data=int(write["m"]), field="m", value=int(write["m"]))
    else:
        raise CaseError("config_writes: each write names an atdma or an ofdma channel")

    if "stop" in write:
        stop = stops[int(write["stop"])]
        after = float(write["after_us"])
        if not 1.0 <= after <= stop["duration_us"] - 1.0:
            raise CaseError("config_writes: the write must land 1 us or more inside the stop at %.3f us"
                            % stop["at_us"])
        rise_us = stop["at_us"] + after
        plan.update(start_us=round(rise_us - FRAME_US, 3), at_us=rise_us, latest_us=rise_us)
    elif "sync" in write:
        sync = syncs[int(write["sync"])]
        if not sync.get("moved"):
            raise CaseError("config_writes: a write tied to a sync needs a moved sync")
        start = round(sync["us"] + SYNC_PULSE_US, 3)
        plan.update(start_us=start, at_us=start + FRAME_US, latest_us=start + RISE_WAIT_US,
                    rise_ns=float(write.get("rise_ns", 0.0)))
    else:
        raise CaseError("config_writes: each write names a stop or a sync")
    return plan


def record_change(write, channels, atdma):
    """Append the channel's setting after the write to its list of changes."""
    if write["kind"] == "ofdma":
        channel = next((item for item in channels if item["channel"] == write["channel"]), None)
        if channel is None:
            raise CaseError("config_writes: OFDMA channel %d is not configured" % write["channel"])
        channel.setdefault("changes", []).append({"at_us": write["at_us"],
                                                  "until_us": write["latest_us"] + NCO_REACH_US,
                                                  "m": write["value"]})
        return
    entry = next((item for item in atdma if item["channel"] == write["channel"]), None)
    if entry is None:
        raise CaseError("config_writes: ATDMA channel %d is not configured" % write["channel"])
    change = dict(entry["changes"][-1], at_us=write["at_us"])
    change[write["field"]] = write["value"]
    reach = ATDMA_SETTLE_US if write["field"] == "enabled" and write["value"] else NCO_REACH_US
    change["until_us"] = write["latest_us"] + reach
    entry["changes"].append(change)


def resolve_change(change, master):
    """A change with its times rounded and the master counts that bound it."""
    resolved = dict(change, at_us=round(change["at_us"], 3), until_us=round(change["until_us"], 3))
    resolved["from_count"] = int(math.floor(master.count(change["at_us"])))
    resolved["until_count"] = int(math.ceil(master.count(change["until_us"])))
    return resolved


def write_case(out_dir, codes, spi_lines, events, config, resolved):
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "adc.hex"), "w") as handle:
        handle.write("".join("%03x\n" % (int(code) & 0xFFF) for code in codes))
    with open(os.path.join(out_dir, "spi.txt"), "w") as handle:
        handle.write("".join(line + "\n" for line in spi_lines))
    with open(os.path.join(out_dir, "events.txt"), "w") as handle:
        handle.write("".join(line + "\n" for line in events))
    with open(os.path.join(out_dir, "tb.cfg"), "w") as handle:
        for key, value in config.items():
            handle.write("%s %s\n" % (key, repr(float(value))))
    with open(os.path.join(out_dir, "case.json"), "w") as handle:
        json.dump(resolved, handle, indent=2)
        handle.write("\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench files of a case")
    parser.add_argument("case", help="case definition (JSON)")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args(argv)
    with open(args.case) as handle:
        definition = json.load(handle)
    definition.setdefault("name", os.path.splitext(os.path.basename(args.case))[0])
    try:
        result = build(definition)
    except (CaseError, KeyError, ValueError) as error:
        print("gen_case: %s: %s" % (args.case, error), file=sys.stderr)
        return 1
    write_case(args.out, *result)
    codes = result[0]
    print("gen_case: %s: %d ADC samples, %d SPI commands, sim end %.1f us"
          % (definition["name"], len(codes), len(result[1]), result[3]["sim_end_us"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
