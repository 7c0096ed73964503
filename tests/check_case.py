#!/usr/bin/env python3
# ==============================================================================
# check_case.py
# Link decoder and model comparison for one case
# ==============================================================================

import argparse
import importlib
import json
import math
import os
import re
import sys
import traceback

import numpy as np

# ---- Link format -------------------------------------------------------------

WORD_PS = 1.0e6 / 120.0
SUPERFRAME_WORDS = 375
FRAME_WORDS = 75
FRAMES = 5
TICKS_PER_SUPERFRAME = 32
ATDMA_DELAY = 10
ATDMA_PAIRS = 16
ATDMA_FLIGHT_TICKS = 8
SYMBOL_BODY = 1024

TYPE_IDLE = 0
TYPE_HDR0 = 1
TYPE_HDR1 = 2
TYPE_ATDMA = 3
TYPE_SYM0 = 4
TYPE_SYM1 = 5
TYPE_DATA = 6
TYPE_LAST = 7

VARIANTS = {"A": (4, 4), "B": (2, 10), "A5": (4, 5)}

# ---- Limits ------------------------------------------------------------------

OFDMA_LATENCY_PS = 100.0e6
LATE_LIMIT = 7
FLAG_LATENCY_PS = 2.0e6
RESUME_LIMIT_PS = 1.0e9
FFT_BACKLOG_LIMIT = 4192
ADC_RATE = 204.8e6
ALIGN_LIMIT = 20
SYNC_SETTLE_PS = 10.0e6
SLIP_REPORT_PS = 5.0e6
SOFT_RESET_SLACK_PS = 0.1e6
SNAPSHOT_PS = 0.5e6
SOFT_RESET_REACH_PS = 2.0e6
SUPERFRAME_PS = 3.125e6
RESTART_REACH_PS = 10.0e6
SATURATION_REACH_PS = 3.0e6
TICK_PS = 1.0e12 / 10.24e6
ATDMA_DELAY_SEARCH = range(0, 17)
# Least time from a sample's store write to the read of its slot (specification, section 12.3)
ATDMA_READ_MARGIN_TICKS = 0.1
# Ticks between a short clock stop and the loss it causes, at most 0.87 us (specification, section 9.1)
LOSS_DETECT_TICKS = 9
SPI_SAMPLE_BITS = 16.5
# An enable reaches the framer within a few control cycles of the spi_cs_n
# rise, so a slot within this span of an enable change may follow either value
ENABLE_REACH_PS = (0.2e6, 1.0e6)
# ATDMA_MISSED: the control domain's copy lags the link counter by up to 1 us,
# and a slot is counted a few link cycles before its word reaches the pins
MISSED_COPY_LAG_PS = 1.0e6
MISSED_COUNT_LEAD_PS = 0.2e6
LINK_RESET_REACH_PS = 1.0e6
COUNTER_RANGE = 1 << 16
REG_ATDMA_MISSED = 0x00C


class CheckError(Exception):
    pass


# ---- Result book-keeping -----------------------------------------------------

class Report:
    def __init__(self):
        self.results = []

    def add(self, name, state, detail=""):
        self.results.append((name, state, detail))
        print(f"{state:8s} {name}" + (f": {detail}" if detail else ""))

    def passed(self, name, detail=""):
        self.add(name, "PASS", detail)

    def failed(self, name, detail=""):
        self.add(name, "FAIL", detail)

    def not_run(self, name, detail=""):
        self.add(name, "NOT RUN", detail)

    def info(self, name, detail):
        print(f"{'INFO':8s} {name}: {detail}")

    def check(self, name, ok, detail=""):
        if ok:
            self.passed(name, detail)
        else:
            self.failed(name, detail)
        return ok

    def count(self, state):
        return sum(1 for _, s, _ in self.results if s == state)


# ---- File readers ------------------------------------------------------------

def need_file(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    return path


def read_lines(path):
    with open(need_file(path)) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text and not text.startswith("#"):
                yield number, text


LINK_LINE = re.compile(r"^(\d+) ([0-7]) ([0-9a-f]{12})$")


def read_link_words(path):
    times, types, words = [], [], []
    for number, text in read_lines(path):
        match = LINK_LINE.match(text)
        if not match:
            raise CheckError(f"{os.path.basename(path)} line {number}: unparsed: {text!r}")
        times.append(int(match.group(1)))
        types.append(int(match.group(2)))
        words.append(int(match.group(3), 16))
    return times, types, words


# The sample count wraps modulo 5 * 2**34, where the 32-bit tick wraps too
COUNT_MODULUS = 5 << 34
ADC_LOG_LINE = re.compile(r"^c ([0-9a-f]{12}) ([0-9a-f]{3}) ([0-9a-f]{3})$")


class Segment(list):
    """Boundary samples (count, s0, s1) between resets and slips."""

    def __init__(self, slip_step):
        super().__init__()
        self.slip_step = slip_step


class SegmentList(list):
    beyond_range = 0


def read_adc_log(path):
    """Segments of contiguous samples, split at resets and at count slips.

    Counts are unwrapped: a wrap or a slip across it carries on past the
    range, so counts rise through every segment that a slip joins and the
    checks below compare them as plain numbers. Anything compared with the
    design's own counts, ticks or labels is taken modulo its range.
    """
    segments, resets, slips, jumps = SegmentList(), [], [], []
    current = None
    previous = None
    wraps = 0
    for number, text in read_lines(path):
        if text == "r":
            resets.append(current[-1][0] + 1 if current else None)
            current = None
            continue
        match = ADC_LOG_LINE.match(text)
        if not match:
            raise CheckError(f"adc_log.txt line {number}: unparsed: {text!r}")
        raw = int(match.group(1), 16)
        s0 = signed(int(match.group(2), 16), 12)
        s1 = signed(int(match.group(3), 16), 12)
        if raw % 2:
            raise CheckError(f"adc_log.txt line {number}: odd count {raw:x}")
        if raw >= COUNT_MODULUS:
            wraps += 1
        step = None if previous is None else (raw - previous) % COUNT_MODULUS
        count = raw
        if current is not None and step in (0, 2, 4):
            count = current[-1][0] + step
        if current is None or step != 2:
            if current is not None:
                (slips if step in (0, 4) else jumps).append((current[-1][0], step, number))
            current = Segment(step if current is not None and step in (0, 4) else None)
            segments.append(current)
        current.append((count, s0, s1))
        previous = raw
    segments.beyond_range = wraps
    return segments, resets, slips, jumps


def read_adc_drive(path):
    drive = []
    for number, text in read_lines(path):
        fields = text.split()
        try:
            if len(fields) != 3:
                raise ValueError
            drive.append((int(fields[0]), float(fields[1]), float(fields[2]) / 1000.0))
        except ValueError:
            raise CheckError(f"adc_drive.txt line {number}: unparsed: {text!r}")
    if not drive:
        raise CheckError("adc_drive.txt is empty")
    return drive


def read_status(path):
    status = {}
    for number, text in read_lines(path):
        fields = text.split()
        if len(fields) != 2:
            raise CheckError(f"status.txt line {number}: unparsed: {text!r}")
        try:
            status[fields[0]] = int(fields[1])
        except ValueError:
            raise CheckError(f"status.txt line {number}: unparsed: {text!r}")
    return status


def read_events(path):
    stops, syncs = [], []
    for number, text in read_lines(path):
        fields = text.split()
        try:
            if len(fields) == 3 and fields[1] == "adc_stop":
                stops.append((float(fields[0]) * 1000.0, float(fields[2]) * 1000.0))
            elif len(fields) == 2 and fields[1] == "sync_pulse":
                syncs.append(float(fields[0]) * 1000.0)
            elif len(fields) == 2 and fields[1] == "end":
                float(fields[0])
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"events.txt line {number}: unparsed: {text!r}")
    return sorted(stops), sorted(syncs)


def read_tb_cfg(path):
    config = {}
    for number, text in read_lines(path):
        fields = text.split()
        try:
            if len(fields) != 2:
                raise ValueError
            config[fields[0]] = float(fields[1])
        except ValueError:
            raise CheckError(f"tb.cfg line {number}: unparsed: {text!r}")
    for key in ("adc_ppm", "ref_ppm"):
        if key not in config:
            raise CheckError(f"tb.cfg has no {key}")
    return config


SPI_LOG_LINE = re.compile(r"^\d+\.\d+ [RW] [0-9a-f]{3,4} [0-9a-f]{8}$")


def read_spi_log(path):
    reads, writes = [], []
    for number, text in read_lines(path):
        if not SPI_LOG_LINE.match(text):
            raise CheckError(f"spi_log.txt line {number}: unparsed: {text!r}")
        t_us, kind, addr, data = text.split()
        (reads if kind == "R" else writes).append((float(t_us), int(addr, 16), int(data, 16)))
    return reads, writes


def read_adc_hex(path):
    values = []
    for number, text in read_lines(path):
        if not re.match(r"^[0-9a-fA-F]{1,3}$", text):
            raise CheckError(f"adc.hex line {number}: unparsed: {text!r}")
        values.append(signed(int(text, 16), 12))
    return np.array(values, dtype=np.int32)


def signed(value, width):
    return value - (1 << width) if value & (1 << (width - 1)) else value


# ---- CRC ---------------------------------------------------------------------

def _crc_table():
    table = []
    for byte in range(256):
        crc = byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else (crc << 1)
        table.append(crc & 0xFFFF)
    return table


CRC_TABLE = _crc_table()


def crc16_words(words):
    """CRC-16/CCITT-FALSE over 48-bit words, most significant bit first."""
    crc = 0xFFFF
    for word in words:
        for shift in range(40, -8, -8):
            crc = ((crc << 8) & 0xFFFF) ^ CRC_TABLE[((crc >> 8) ^ (word >> shift)) & 0xFF]
    return crc


# ---- ATDMA slot map ----------------------------------------------------------

def atdma_slot_map(num_atdma):
    """Word position in the superframe -> (pair, channel)."""
    slots = {}
    for pair in range(ATDMA_PAIRS):
        position = pair * SUPERFRAME_WORDS // ATDMA_PAIRS
        for channel in range(num_atdma):
            while position % FRAME_WORDS < 2 or position in slots:
                position += 1
            slots[position] = (pair, channel)
    return slots


# ---- Frame decoder -----------------------------------------------------------

class Link:
    """Link words split into contiguous runs and aligned to superframes."""

    def __init__(self, times, types, words, num_atdma, report):
        self.times = times
        self.types = types
        self.words = words
        self.report = report
        self.slots = atdma_slot_map(num_atdma)
        self.errors = []
        self.frame_headers = []      # (time_ps of header 1, tick, header 1 word)
        self.atdma = {}              # (channel, tick) -> (i, q)
        self.atdma_time = {}         # (channel, tick) -> time_ps of its word
        self.atdma_sent = []         # (time_ps, word index, channel, tick, (i, q)) of every sample sent
        self.role = [None] * len(words)
        self.runs = self.split_runs()
        self.restart_times = [self.times[start] for start, _ in self.runs[1:]]
        self.frames_checked = 0
        self.crc_checked = 0
        self.crc_errors = []
        self.atdma_words = 0
        self.unaligned = 0
        self.run_starts = set()
        self.idle_slots = {}
        self.position_errors = {}
        for start, end in self.runs:
            self.decode_run(start, end)
            self.forgive_idle_tail(end)
        self.errors.extend(message for _, message in sorted({**self.position_errors, **self.idle_slots}.items()))

    def forgive_idle_tail(self, end):
        """Slots left idle while the link goes down ahead of a restart are not faults."""
        index = end - 1
        while index >= 0 and self.types[index] == TYPE_IDLE and self.words[index] == 0:
            self.idle_slots.pop(index, None)
            index -= 1

    def split_runs(self):
        runs = []
        start = 0
        for index in range(1, len(self.times) + 1):
            if index == len(self.times) or self.times[index] - self.times[index - 1] > 1.5 * WORD_PS:
                if index > start:
                    runs.append((start, index))
                start = index
        return runs

    def error(self, message):
        self.errors.append(message)

    def place(self, index, first, first_frame, first_tick):
        """Offset in the superframe and superframe tick of a word, from a header."""
        position = first_frame * FRAME_WORDS + index - first
        superframe, offset = divmod(position, SUPERFRAME_WORDS)
        return offset, (first_tick + TICKS_PER_SUPERFRAME * superframe) & 0xFFFFFFFF

    def fits(self, index, offset):
        """Role of a word under an alignment, or None if its type does not fit there."""
        kind = self.types[index]
        if kind == TYPE_IDLE and self.words[index] == 0:
            return "unaligned" if offset % FRAME_WORDS < 2 else ("atdma" if offset in self.slots else "stream")
        if offset % FRAME_WORDS < 2:
            return None
        if offset in self.slots:
            return "atdma" if kind == TYPE_ATDMA else None
        return "stream" if kind not in (TYPE_HDR0, TYPE_HDR1, TYPE_ATDMA) else None

    def decode_run(self, start, end, realign_from=None):
        types, words, times = self.types, self.words, self.times
        first = next((i for i in range(start, end) if types[i] == TYPE_HDR0), None)
        self.run_starts.add(start)
        if first is None:
            if end - start > 2 * FRAME_WORDS:
                self.error(f"run of {end - start} words at {times[start]} ps has no frame header")
            return
        first_frame = (words[first] >> 32) & 0x7
        first_tick = words[first] & 0xFFFFFFFF
        if first_frame >= FRAMES:
            self.error(f"word {first}: frame number {first_frame}")
            return

        # The framer may take up the new alignment inside the last frame of the
        # old one, so words there that broke the old alignment may fit the new
        if realign_from is not None:
            for index in range(realign_from, start):
                if index in self.position_errors or index in self.idle_slots:
                    role = self.fits(index, self.place(index, first, first_frame, first_tick)[0])
                    if role is not None:
                        self.position_errors.pop(index, None)
                        self.idle_slots.pop(index, None)
                        self.role[index] = role

        # Words ahead of the first header have no header yet, but must fit the alignment
        for index in range(start, first):
            offset, _ = self.place(index, first, first_frame, first_tick)
            role = self.fits(index, offset)
            self.role[index] = role or "unaligned"
            if role is None:
                self.position_errors[index] = (f"word {index} at {times[index]} ps: type {types[index]} "
                                               f"ahead of the first header at position {offset}")
            elif types[index] != TYPE_IDLE:
                self.unaligned += 1

        # Every later word's place follows from the first header of the run.
        # A timestamp sync restarts the framer and may send a tick again.
        run_ticks = set()
        last_header = first
        for index in range(first, end):
            offset, tick = self.place(index, first, first_frame, first_tick)
            kind, word = types[index], words[index]

            # An idle word in place of a header, or a header out of place, means
            # the framer restarted or took up a new alignment
            moved = (kind == TYPE_HDR0 and offset % FRAME_WORDS != 0 and index + 1 < end
                     and types[index + 1] == TYPE_HDR1)
            if moved or (offset % FRAME_WORDS == 0 and kind == TYPE_IDLE and word == 0):
                self.restart_times.append(times[index])
                self.forgive_idle_tail(index)
                self.decode_run(index, end, realign_from=last_header + 2)
                return

            # A header position holding another word may lie inside the last
            # frame before a realignment, which a later header reveals
            if offset % FRAME_WORDS == 0:
                self.role[index] = "header"
                if kind != TYPE_HDR0:
                    self.position_errors[index] = (f"word {index} at {times[index]} ps: frame header 0 expected, "
                                                   f"type {kind}")
                    continue
                last_header = index
                frame = (word >> 32) & 0x7
                if word >> 35 or frame != offset // FRAME_WORDS or (word & 0xFFFFFFFF) != tick:
                    self.error(f"word {index} at {times[index]} ps: frame {frame} tick {word & 0xFFFFFFFF}, "
                               f"expected frame {offset // FRAME_WORDS} tick {tick}")
                if offset == 0 and tick % TICKS_PER_SUPERFRAME:
                    self.error(f"word {index}: superframe tick {tick} not a multiple of 32")
                self.frames_checked += 1
                continue

            if offset % FRAME_WORDS == 1:
                self.role[index] = "header"
                if kind != TYPE_HDR1:
                    self.position_errors[index] = (f"word {index} at {times[index]} ps: frame header 1 expected, "
                                                   f"type {kind}")
                    continue
                self.frame_headers.append((times[index], tick, word))
                if index - 1 - FRAME_WORDS >= first:
                    crc = word >> 32
                    want = crc16_words(words[index - 1 - FRAME_WORDS:index - 1])
                    self.crc_checked += 1
                    if crc != want:
                        self.crc_errors.append(f"header at {times[index]} ps: CRC {crc:04x}, "
                                               f"computed {want:04x}")
                continue

            slot = self.slots.get(offset)
            if slot is None:
                self.role[index] = "stream"
                if kind in (TYPE_HDR0, TYPE_HDR1, TYPE_ATDMA):
                    self.position_errors[index] = (f"word {index} at {times[index]} ps: type {kind} "
                                                   f"at stream position {offset}")
                continue

            self.role[index] = "atdma"
            if kind == TYPE_IDLE and word == 0:
                self.idle_slots[index] = f"word {index} at {times[index]} ps: ATDMA slot {offset} left idle"
                continue
            if kind != TYPE_ATDMA:
                self.position_errors[index] = (f"word {index} at {times[index]} ps: ATDMA slot {offset} "
                                               f"holds type {kind}")
                continue
            self.atdma_words += 1
            pair, channel = slot
            base_tick = (tick + 2 * pair - ATDMA_DELAY) & 0xFFFFFFFF
            for half, sample in ((0, word >> 24), (1, word & 0xFFFFFF)):
                key = (channel, (base_tick + half) & 0xFFFFFFFF)
                if key in run_ticks:
                    self.error(f"ATDMA channel {channel} tick {key[1]} sent twice")
                run_ticks.add(key)
                self.atdma[key] = (signed(sample >> 12, 12), signed(sample & 0xFFF, 12))
                self.atdma_time[key] = times[index]
                self.atdma_sent.append((times[index], index, channel, key[1], self.atdma[key]))


# ---- OFDMA symbols -----------------------------------------------------------

def data_words(bin_count):
    return -(-32 * bin_count // 48)


class Symbol:
    def __init__(self, hdr0, hdr1, first_time):
        self.channel = (hdr0 >> 44) & 0x3
        self.overflow = (hdr0 >> 43) & 1
        self.slip = (hdr0 >> 42) & 1
        self.bin_start = signed((hdr0 >> 32) & 0x3FF, 10)
        self.symbol = hdr0 & 0xFFFFFFFF
        self.bin_count = (hdr1 >> 37) & 0x7FF
        self.timestamp = hdr1 & 0xFFFFFFFF
        self.first_time = first_time
        self.last_time = None
        self.payload = []
        self.idle_inside = 0
        self.reserved = (hdr0 >> 46) | ((hdr1 >> 32) & 0x1F)

    @property
    def key(self):
        return (self.channel, self.symbol)

    def bins(self):
        bits = 0
        for word in self.payload:
            bits = (bits << 48) | word
        total = 48 * len(self.payload)
        result = []
        for k in range(self.bin_count):
            value = (bits >> (total - 32 * (k + 1))) & 0xFFFFFFFF
            result.append((signed(value >> 16, 16), signed(value & 0xFFFF, 16)))
        padding = bits & ((1 << (total - 32 * self.bin_count)) - 1)
        return result, padding


def decode_symbols(link):
    symbols, errors = [], []
    current = None
    expect = None
    for index, role in enumerate(link.role):
        if index in link.run_starts and current is not None:
            name = current.key if isinstance(current, Symbol) else "header"
            link.report.info("OFDMA", f"symbol {name} cut by a link restart at {link.times[index]} ps")
            current = None
        if role != "stream":
            continue
        kind, word, time = link.types[index], link.words[index], link.times[index]
        if kind == TYPE_IDLE:
            if word:
                errors.append(f"idle word {index} carries data {word:012x}")
            if current is not None:
                current.idle_inside += 1
            continue
        if kind == TYPE_SYM0:
            if current is not None:
                errors.append(f"symbol {current.key} cut short by a new header at word {index}")
            current = ("header", word, time)
            continue
        if isinstance(current, tuple):
            if kind != TYPE_SYM1:
                errors.append(f"word {index}: symbol header 1 expected, type {kind}")
                current = None
                continue
            current = Symbol(current[1], word, current[2])
            expect = data_words(current.bin_count)
            if current.reserved:
                errors.append(f"symbol {current.key}: reserved header bits set")
            if current.bin_count < 2 or current.bin_count > 960 or current.bin_count % 2:
                errors.append(f"symbol {current.key}: bin count {current.bin_count}")
                current = None
            continue
        if kind in (TYPE_DATA, TYPE_LAST):
            if current is None:
                errors.append(f"word {index}: OFDMA data outside a symbol")
                continue
            current.payload.append(word)
            last = len(current.payload) == expect
            if (kind == TYPE_LAST) != last:
                errors.append(f"symbol {current.key}: type {kind} on data word "
                              f"{len(current.payload)} of {expect}")
                current = None
                continue
            if last:
                current.last_time = time
                symbols.append(current)
                current = None
            continue
        errors.append(f"word {index}: type {kind} in the OFDMA stream")
    if current is not None and not isinstance(current, tuple):
        link.report.info("OFDMA", f"symbol {current.key} still leaving at the end of the run")
    return symbols, errors


# ---- Sample time base --------------------------------------------------------

class TimeBase:
    """Maps a boundary sample count to the time the sample was driven at the pins."""

    WINDOW = 32

    def __init__(self, segments, drive, adc):
        self.drive = drive
        self.adc = adc
        self.maps = []               # (first count, last count, stream offset)
        self.unmapped = 0
        self.quiet = 0
        previous = None
        for segment in segments:
            offset = self.locate(segment)

            # Across a slip the stream runs on, so the offset moves by the slip
            if offset is None and previous is not None and segment.slip_step is not None:
                offset = previous + segment.slip_step - 2
            previous = offset
            if offset is None:
                if any(s0 or s1 for _, s0, s1 in segment):
                    self.unmapped += 1
                else:
                    self.quiet += 1
                continue
            self.maps.append((segment[0][0], segment[-1][0] + 1, offset))

    def locate(self, segment):
        samples = np.array([s for _, s0, s1 in segment for s in (s0, s1)], dtype=np.int32)
        adc = self.adc
        for start in range(0, max(1, len(samples) - self.WINDOW), self.WINDOW):
            window = samples[start:start + self.WINDOW]
            if len(window) < self.WINDOW or len(set(window.tolist())) < 8:
                continue
            candidates = np.nonzero(adc[:len(adc) - self.WINDOW + 1] == window[0])[0]
            found = [c for c in candidates if np.array_equal(adc[c:c + self.WINDOW], window)]
            if len(found) == 1:
                index = int(found[0])
                count = segment[0][0] + start
                return count - index
        return None

    def index_of(self, count):
        """Stream index of a count, unwrapped or taken modulo the range."""
        for first, last, offset in self.maps:
            if first <= count <= last:
                return count - offset
        for first, last, offset in self.maps:
            lifted = first + (count - first) % COUNT_MODULUS
            if lifted <= last:
                return lifted - offset
        return None

    def pin_time(self, count):
        index = self.index_of(count)
        if index is None:
            return None
        base = None
        for entry in self.drive:
            if entry[0] <= index:
                base = entry
        if base is None:
            return None
        return base[1] + (index - base[0]) * base[2]

    def count_time(self, count):
        """Pin time of a count, nearest mapped segment, for coarse event ordering."""
        exact = self.pin_time(count)
        if exact is not None:
            return exact
        best = None
        for first, last, offset in self.maps:
            distance = min(abs(count - first), abs(count - last))
            if best is None or distance < best[0]:
                best = (distance, first if abs(count - first) < abs(count - last) else last)
        if best is None:
            return None
        anchor_time = self.pin_time(best[1])
        return anchor_time + (count - best[1]) * 1.0e12 / ADC_RATE


# ---- Model access ------------------------------------------------------------

def load_model(model_dir):
    sys.path.insert(0, os.path.abspath(model_dir))
    try:
        return importlib.import_module("ashcroft_model")
    except Exception as exc:
        raise CheckError(f"cannot import ashcroft_model from {model_dir}: {exc}")


def field(record, name, default=None):
    if isinstance(record, dict):
        return record.get(name, default)
    return getattr(record, name, default)


def normalise_bins(values):
    result = []
    for value in values:
        if isinstance(value, complex) or np.iscomplexobj(value):
            result.append((int(value.real), int(value.imag)))
        else:
            result.append((int(value[0]), int(value[1])))
    return result


def symbol_timing(model, case_json, wanted):
    """(channel, symbol) -> count of the last ADC sample, from the model's descriptors."""
    try:
        symbols = importlib.import_module(model.__name__ + ".symbols")
    except ImportError:
        return {}
    with open(case_json) as handle:
        case = json.load(handle)
    timing = {}
    for channel in case.get("ofdma", []):
        number = int(channel["channel"])
        limit = max([k for c, k in wanted if c == number], default=-1) + 1
        for descriptor in symbols.descriptors(channel, limit=limit):
            last_label = int(descriptor["start"]) + int(descriptor["ncp"]) + 1023
            timing[(number, int(descriptor["symbol"]))] = (8 * last_label) % symbols.COUNT_RANGE
    return timing


def expected_symbols(model, adc_log, case_json):
    function = getattr(model, "expected_ofdma", None)
    if function is None:
        raise CheckError("the model provides no expected_ofdma")
    result = function(adc_log, case_json)
    items = result.items() if isinstance(result, dict) else ((None, record) for record in result)

    records = {}
    for key, value in items:
        if isinstance(value, tuple) and len(value) == 2:
            header, bins = value
        else:
            header, bins = value, field(value, "bins")
        channel = int(field(header, "channel", key[0] if key else None))
        symbol = int(field(header, "symbol", key[1] if key else None)) & 0xFFFFFFFF
        if (channel, symbol) in records:
            raise CheckError(f"the model gives symbol {(channel, symbol)} twice")
        records[(channel, symbol)] = (header, bins)

    timing = symbol_timing(model, case_json, records)
    expected = {}
    for key, (header, bins) in records.items():
        last_count = field(header, "last_count")
        if last_count is None and field(header, "start") is not None:
            last_count = 8 * (int(field(header, "start")) + int(field(header, "ncp")) + 1023)
        if last_count is None:
            last_count = timing.get(key)
        expected[key] = {
            "timestamp": field(header, "timestamp"),
            "bin_start": field(header, "bin_start"),
            "bin_count": field(header, "bin_count"),
            "overflow": field(header, "overflow"),
            "slip": field(header, "slip"),
            "saturated": field(header, "saturated"),
            "bins": normalise_bins(bins),
            "last_count": None if last_count is None else int(last_count),
        }
    return expected


# ---- Channel enables ----------------------------------------------------------

class Enables:
    """Enable of every ATDMA channel at the framer, from the case's changes.

    A channel that the case never configures stays disabled. A time within
    ENABLE_REACH_PS of a change gives None, since either value may apply.
    """

    def __init__(self, case):
        self.history = {}
        self.known = "atdma" in case
        for channel in case.get("atdma", []):
            changes = channel.get("changes")
            if not changes:
                self.known = False
                continue
            self.history[int(channel["channel"])] = sorted((1.0e6 * float(change["at_us"]), bool(change["enabled"]))
                                                           for change in changes)

    def at(self, channel, time_ps):
        if not self.known:
            return None
        state = False
        for at_ps, enabled in self.history.get(channel, []):
            if time_ps >= at_ps + ENABLE_REACH_PS[1]:
                state = enabled
            elif time_ps > at_ps - ENABLE_REACH_PS[0] and enabled != state:
                return None
        return state

    def first_enable_ps(self):
        times = [at for history in self.history.values() for at, enabled in history if enabled]
        return min(times) if times else None


# ---- Checks ------------------------------------------------------------------

def check_frames(report, link):
    if link.unaligned:
        report.info("link", f"{link.unaligned} busy words ahead of the first frame header of a run")
    if link.restart_times:
        report.info("link", "framer restarts at " + ", ".join(f"{t / 1e6:.3f}" for t in link.restart_times[:8])
                    + " us" + (" and more" if len(link.restart_times) > 8 else ""))
    report.check("link words", len(link.words) > 0, f"{len(link.words)} words in {len(link.runs)} runs")
    report.check("frame structure", link.frames_checked > 0 and not link.errors,
                 f"{link.frames_checked} frames" + (f", first error: {link.errors[0]}" if link.errors else ""))
    report.check("frame CRC", link.crc_checked > 0 and not link.crc_errors,
                 f"{link.crc_checked} checked" + (f", {len(link.crc_errors)} bad, first: {link.crc_errors[0]}"
                                                 if link.crc_errors else ""))


def reset_spans(segments):
    """(first count, last count) of every run of samples between two resets."""
    spans = []
    for segment in segments:
        if segment.slip_step is None or not spans:
            spans.append([segment[0][0], segment[-1][0] + 1])
        else:
            spans[-1][1] = segment[-1][0] + 1
    return spans


def scheduled_symbols(channel, last_count):
    """(symbol, Q_k, Ncp) of a channel from its anchor and accepted prefix changes."""
    changes = {int(change["symbol"]): int(change["prefix"])
               for change in channel.get("prefix_changes", [])}
    prefix = int(channel["prefix"])
    start = int(channel["anchor"])
    symbol = 0
    while 8 * start <= last_count:
        prefix = changes.get(symbol, prefix)
        yield symbol, start, prefix
        start += prefix + SYMBOL_BODY
        symbol += 1


def check_schedule(report, case, spans, sent, timebase, events, sim_end_ps):
    """Every scheduled symbol inside a reset span must be sent, whatever the model expects.

    A slip of either sign loses no symbol under the descriptor rule, so only a
    reset, a link restart or the end of the run excuses one. Symbols within the
    lateness limit of a span's end are left out, because a skipped label can
    carry them past a reset.
    """
    if "ofdma" not in case:
        report.failed("OFDMA symbols against the schedule", "case.json has no ofdma list")
        return
    lines, missing = [], []
    for channel in case["ofdma"]:
        number = int(channel["channel"])
        first_symbol = int(channel.get("first_symbol", 0))
        due = excused = pending = edge = 0
        got = 0
        last_count = max((last for _, last in spans), default=0)
        for symbol, start, prefix in scheduled_symbols(channel, last_count):
            end = 8 * (start + prefix + SYMBOL_BODY - 1)
            span = next(((first, last) for first, last in spans if first <= 8 * start < last), None)
            if symbol < first_symbol or span is None:
                continue
            if end + 8 * LATE_LIMIT >= span[1]:
                edge += 1
                continue
            due += 1
            if (number, symbol & 0xFFFFFFFF) in sent:
                got += 1
                continue
            done = timebase.count_time(end)
            if done is None:
                missing.append((number, symbol))
            elif done + OFDMA_LATENCY_PS > sim_end_ps:
                pending += 1
            elif any(done - WORD_PS <= t <= done + OFDMA_LATENCY_PS for t in events):
                excused += 1
            else:
                missing.append((number, symbol))
        lines.append(f"channel {number}: {got} of {due} sent"
                     + (f", {excused} lost to a reset" if excused else "")
                     + (f", {pending} still due at the end" if pending else "")
                     + (f", {edge} at the end of a span" if edge else ""))
    report.check("OFDMA symbols against the schedule", not missing,
                 ("; ".join(lines) if lines else "no OFDMA channel")
                 + (f"; {len(missing)} missing {missing[:6]}" if missing else ""))


def check_atdma(report, model, args, link, resets):
    report.check("ATDMA slot positions", link.atdma_words > 0
                 and not any("ATDMA slot" in e or "type 3" in e for e in link.errors),
                 f"{link.atdma_words} slot words")
    function = getattr(model, "expected_atdma", None)
    if function is None:
        report.not_run("ATDMA sample values", "the model provides no expected_atdma")
        return
    # A tick that the matched filter cuts at a slip must be sent as missing, which is zero
    expected = {}
    for key, value in dict(function(args.adc_log, args.case_json)).items():
        expected[(int(key[0]), int(key[1]) & 0xFFFFFFFF)] = \
            None if value is None else (int(value[0]), int(value[1]))
    # Samples still in the channelizer when the sample domain resets are sent as zero
    lost_ticks = set()
    for count in resets:
        if count is not None:
            last_tick = (count - 1) // 20
            lost_ticks.update(t & 0xFFFFFFFF for t in range(last_tick - ATDMA_FLIGHT_TICKS, last_tick + 1))
    compared, wrong, lost, cut = 0, [], 0, 0
    for key, value in link.atdma.items():
        if key in expected:
            compared += 1
            want = (0, 0) if expected[key] is None else expected[key]
            if expected[key] is None and value == want:
                cut += 1
            elif value == (0, 0) and key[1] in lost_ticks:
                lost += 1
            elif value != want:
                wrong.append(f"channel {key[0]} tick {key[1]}: {value}, model "
                             + ("cut, sent as zero" if expected[key] is None else f"{want}"))
    report.check("ATDMA sample values", compared > 0 and not wrong,
                 f"{compared} samples compared" + (f", {lost} sent as zero at a reset" if lost else "")
                 + (f", {cut} cut at a slip and sent as zero" if cut else "")
                 + (f", {len(wrong)} wrong, first: {wrong[0]}" if wrong else ""))
    return expected


def tick_segment(segments, tick):
    """Index of the sample-domain segment whose counts hold the tick's last input."""
    count = 20 * tick
    for index, segment in enumerate(segments):
        if (count - segment[0][0]) % COUNT_MODULUS <= segment[-1][0] + 1 - segment[0][0]:
            return index
    return None


def check_atdma_delay(report, link, expected, segments, num_atdma):
    """The slot offset D of every channel in every segment, found from the samples
    themselves: the sample of tick T must match the model in the slot of T + D.

    A segment may hold only a few small samples at a burst edge, and those can
    equal the model's samples of neighbouring ticks, so that two delays fit them
    all. The zeros that the link sent in the same segment then decide between the
    tied delays, each zero counted only where the model gives a sample, not a cut,
    at every tied delay. A tie that the zeros leave is a failure."""
    groups, quiet = {}, {}
    for (channel, slot_tick), value in link.atdma.items():
        segment = tick_segment(segments, (slot_tick - ATDMA_DELAY) & 0xFFFFFFFF)
        target = quiet if value == (0, 0) else groups
        target.setdefault((channel, segment), []).append((slot_tick + ATDMA_DELAY, value))
    found, problems = {}, []
    for (channel, segment), samples in sorted(groups.items(), key=lambda item: (item[0][0], str(item[0][1]))):
        if segment is None:
            continue
        hits = {}
        for delay in ATDMA_DELAY_SEARCH:
            hits[delay] = sum(1 for slot, value in samples
                              if expected.get((channel, (slot - delay) & 0xFFFFFFFF)) == value)
        compared = sum(1 for slot, _ in samples
                       if (channel, (slot - ATDMA_DELAY) & 0xFFFFFFFF) in expected)
        best = max(hits, key=hits.get)
        if compared == 0:
            continue
        tied = [delay for delay in ATDMA_DELAY_SEARCH if hits[delay] == hits[best]]
        if hits[best] == compared and len(tied) > 1:
            zero_hits = dict.fromkeys(tied, 0)
            for slot, _ in quiet.get((channel, segment), []):
                wanted = [expected.get((channel, (slot - delay) & 0xFFFFFFFF)) for delay in tied]
                if any(value is None for value in wanted):
                    continue
                for delay, value in zip(tied, wanted):
                    zero_hits[delay] += value == (0, 0)
            most = max(zero_hits.values())
            if list(zero_hits.values()).count(most) == 1:
                best = max(zero_hits, key=zero_hits.get)
                tied = [best]
        if hits[best] != compared or len(tied) > 1:
            problems.append(f"channel {channel} segment {segment}: no single delay fits "
                            f"({hits[best]} of {compared} at {', '.join(map(str, tied))})")
            continue
        found[(channel, segment)] = best
    delays = sorted(set(found.values()))
    channels = sorted({channel for channel, _ in found})
    restarts = sorted({segment for _, segment in found})
    missing = [c for c in range(num_atdma) if c in {key[0] for key in groups} and c not in channels]
    report.check("ATDMA delay D", bool(found) and delays == [ATDMA_DELAY] and not problems and not missing,
                 f"D = {', '.join(map(str, delays)) or '-'} ticks on channels {channels} in "
                 f"{len(restarts)} segments" + (f"; {problems[0]}" if problems else "")
                 + (f"; channels {missing} not measured" if missing else ""))


def check_atdma_disabled(report, link, enables, num_atdma):
    """Every slot of a disabled channel below the variant's count carries zero
    (interface, section 6.3), whether the case never enabled it or disabled it."""
    if not enables.known:
        report.not_run("disabled ATDMA slots", "case.json has no enable history")
        return
    checked, wrong = 0, []
    for time, _, channel, tick, value in link.atdma_sent:
        if channel >= num_atdma or enables.at(channel, time) is not False:
            continue
        checked += 1
        if value != (0, 0):
            wrong.append(f"channel {channel} tick {tick} at {time / 1e6:.3f} us: {value}")
    if checked == 0:
        return
    report.check("disabled ATDMA slots carry zero", not wrong,
                 f"{checked} samples of disabled channels"
                 + (f", {len(wrong)} not zero, first: {wrong[0]}" if wrong else ""))


def missing_samples(link, states, enables, num_atdma, store_writes):
    """Samples of enabled channels that the link sent as missing, each as
    (time_ps, word index, certain), and the times of the zeros that the store
    record decided.

    A zero is missing where the model computed no output for the tick (a stop
    or a reset), the filter cut it, or the model's value is not zero. Where the
    model's value is zero, or the tick met a configuration change, the zero is
    judged by the store record instead: missing when no write of the tick's tag
    precedes the word within the store depth. A zero sent while the enable may
    be changing at the framer stays uncertain."""
    result, by_store = [], []
    for time, index, channel, tick, value in link.atdma_sent:
        if channel >= num_atdma or value != (0, 0):
            continue
        enabled = enables.at(channel, time)
        if enabled is False:
            continue
        state = states.get((channel, tick))
        if state is None or state[0] == "cut" or (state[0] == "value" and state[1] != (0, 0)):
            missing = True
        else:
            by_store.append(time)
            missing = not any(time - ATDMA_STORE_TICKS * TICK_PS <= written <= time
                              for written in store_writes.get(tick, []))
        if missing or enabled is None:
            result.append((time, index, enabled is True))
    return result, by_store


def check_atdma_missed(report, model, args, link, case, spi_reads, spi_writes, config, num_atdma):
    """ATDMA_MISSED read over SPI against the missing samples of enabled
    channels that the link sent (interface, section 6.3: one count a sample).

    Each read is judged from the last link reset before it, and every pair of
    reads by the samples sent between them, each within the bounds that the
    copy's lag and the uncertain zeros leave."""
    reads = [(t_us, data) for t_us, address, data in spi_reads if address == REG_ATDMA_MISSED]
    if not reads:
        if case.get("missed_reads"):
            report.failed("ATDMA_MISSED", "the case asks for ATDMA_MISSED reads and none was logged")
        return
    function = getattr(model, "atdma_states", None)
    enables = Enables(case)
    if function is None or not enables.known:
        report.failed("ATDMA_MISSED", "the model provides no atdma_states" if function is None
                      else "case.json has no enable history")
        return
    store_writes, _, _ = read_atdma_timing(os.path.join(args.run_dir, "atdma_timing.txt"))
    samples, by_store = missing_samples(link, function(args.adc_log, args.case_json), enables, num_atdma,
                                        store_writes)

    bit_ps = 1.0e9 / config.get("spi_khz", 5000.0)
    resets = [0.0] + [start_us * 1.0e6 + 48.5 * bit_ps for start_us, address, data in spi_writes
                      if address == 0x003 and data & 0x2]
    first_enable = enables.first_enable_ps()
    sampled = [(t_us * 1.0e6 + SPI_SAMPLE_BITS * bit_ps, data & 0xFFFF) for t_us, data in reads]

    def counted(time, read_ps, reset_ps):
        """(surely, possibly) counted by a read whose counter last restarted at reset_ps."""
        surely = reset_ps + LINK_RESET_REACH_PS < time <= read_ps - MISSED_COPY_LAG_PS
        possibly = reset_ps - LINK_RESET_REACH_PS < time <= read_ps + MISSED_COUNT_LEAD_PS
        return surely, possibly

    problems, lines = [], []
    previous = None
    for number, (read_ps, value) in enumerate(sampled):
        reset_ps = max(t for t in resets if t <= read_ps)
        restarts = [t for t in link.restart_times
                    if first_enable is not None and first_enable < t <= read_ps and t > reset_ps]
        if restarts:
            problems.append(f"read {number}: the framer restarted at {restarts[0] / 1e6:.3f} us, so the "
                            f"count is not derived")
            previous = None
            continue
        low = high = 0
        words = set()
        for time, index, certain in samples:
            surely, possibly = counted(time, read_ps, reset_ps)
            low += certain and surely
            high += possibly
            if possibly:
                words.add(index)
        bounds = [(low, high, value)]
        if previous is not None and previous[2] == reset_ps:
            before_ps, before_value = previous[0], previous[1]
            step_low = step_high = 0
            step_words = set()
            for time, index, certain in samples:
                now_surely, now_possibly = counted(time, read_ps, reset_ps)
                then_surely, then_possibly = counted(time, before_ps, reset_ps)
                step_low += certain and now_surely and not then_possibly
                step_high += now_possibly and not then_surely
                if now_possibly and not then_surely:
                    step_words.add(index)
            bounds.append((step_low, step_high, (value - before_value) % COUNTER_RANGE))
            lines.append(f"read {number} at {read_ps / 1e6:.1f} us: {value}, "
                         f"+{(value - before_value) % COUNTER_RANGE} since read {number - 1}, derived "
                         + (f"+{step_low}" if step_low == step_high else f"+{step_low} to +{step_high}")
                         + f" missing samples in {len(step_words)} slot words")
        else:
            lines.append(f"read {number} at {read_ps / 1e6:.1f} us: {value}, derived "
                         + (f"{low}" if low == high else f"{low} to {high}")
                         + f" missing samples in {len(words)} slot words")
        for lowest, highest, got in bounds:
            if highest >= COUNTER_RANGE:
                problems.append(f"read {number}: up to {highest} missing samples, past the 16-bit counter")
            elif not lowest <= got <= highest:
                problems.append(f"read {number}: {got}, derived {lowest} to {highest}")
        previous = (read_ps, value, reset_ps)
    judged = sum(1 for time in by_store if sampled[0][0] - MISSED_COPY_LAG_PS < time <= sampled[-1][0]
                 + MISSED_COUNT_LEAD_PS)
    report.check("ATDMA_MISSED counts each missing sample", not problems,
                 "; ".join(lines + problems)
                 + (f"; {judged} zeros from the first read to the last, where the model gives zero, judged "
                    f"by the store record" if judged else ""))


ATDMA_STORE_TICKS = 64
ATDMA_TIMING_LINE = re.compile(r"^(?:([wr]) (\d+) (\d+)(?: (\d+))?|e (\d+) (-?\d+))$")


def read_atdma_timing(path):
    """Store tag writes by tick, slot reads and snapshot errors of atdma_timing.txt."""
    writes, reads, errors = {}, [], []
    for number, text in read_lines(path):
        match = ATDMA_TIMING_LINE.match(text)
        if not match or (match.group(1) == "r") != (match.group(4) is not None):
            raise CheckError(f"atdma_timing.txt line {number}: unparsed: {text!r}")
        if match.group(5) is not None:
            errors.append((float(match.group(5)), int(match.group(6))))
        elif match.group(1) == "w":
            writes.setdefault(int(match.group(3)), []).append(float(match.group(2)))
        else:
            reads.append((float(match.group(2)), int(match.group(3)), int(match.group(4))))
    return writes, reads, errors


def check_atdma_margin(report, run_dir, segments, resets, timebase, stops):
    """Least time, in ticks, from a sample's write into the ATDMA store to the
    framer's read of its slot, over every slot of every enabled channel. Ticks
    that the reset rule of the sample check excuses are left out, and after a
    clock stop also the ticks computed before the loss was taken, because the
    count trails the master by the stop until then."""
    writes, reads, errors = read_atdma_timing(os.path.join(run_dir, "atdma_timing.txt"))
    lost_ticks = set()
    for count in resets:
        if count is not None:
            last_tick = (count - 1) // 20
            reach = ATDMA_FLIGHT_TICKS
            when = timebase.count_time(count)
            if when is not None and any(start <= when <= start + length + FLAG_LATENCY_PS
                                        for start, length in stops):
                reach += LOSS_DETECT_TICKS
            lost_ticks.update(t & 0xFFFFFFFF for t in range(last_tick - reach, last_tick + 1))
    least, per_segment, late, never, excused = None, {}, 0, 0, 0
    for time, tick, channel in reads:
        for sample_tick in (tick, (tick + 1) & 0xFFFFFFFF):
            # A tick value comes again after a sync or a wrap, so a read is
            # matched with the first write of its tick within the store depth
            written = next((t for t in writes.get(sample_tick, []) if abs(t - time) <= ATDMA_STORE_TICKS * TICK_PS),
                           None)
            if written is None:
                never += 1
                continue
            if sample_tick in lost_ticks:
                excused += 1
                continue
            distance = (time - written) / TICK_PS
            if distance < 0:
                late += 1
            segment = tick_segment(segments, sample_tick)
            if segment not in per_segment or distance < per_segment[segment][0]:
                per_segment[segment] = (distance, channel, sample_tick)
            if least is None or distance < least[0]:
                least = (distance, channel, sample_tick)
    if least is None:
        report.failed("ATDMA read margin", "no slot read of a written tick")
        return

    # Count error of each segment from the snapshots, for the worst case of section 12.3
    spans = []
    for index, segment in enumerate(segments):
        first, last = timebase.count_time(segment[0][0]), timebase.count_time(segment[-1][0])
        values = [value for time, value in errors
                  if first is not None and last is not None and first <= time <= last]
        spans.append((index, min(values) if values else None, max(values) if values else None))
    report.check("ATDMA read margin", least[0] >= ATDMA_READ_MARGIN_TICKS and not late,
                 f"least {least[0]:.3f} ticks from store write to slot read (channel {least[1]}, "
                 f"tick {least[2]}), limit {ATDMA_READ_MARGIN_TICKS} ticks, {len(reads)} reads"
                 + (f", {late} samples written after their read" if late else "")
                 + (f", {excused} at a reset left out" if excused else "")
                 + (f", {never} never written" if never else ""))
    for index, low, high in spans:
        if index in per_segment:
            report.info("ATDMA read margin", f"segment {index}: least {per_segment[index][0]:.3f} ticks, "
                        f"count error {low} to {high} samples")


def check_ofdma(report, link, expected, timebase, events, sim_end_ps):
    symbols, errors = decode_symbols(link)
    report.check("OFDMA symbol framing", not errors,
                 f"{len(symbols)} symbols" + (f", {len(errors)} errors, first: {errors[0]}" if errors else ""))
    idle = sum(s.idle_inside for s in symbols)
    if idle:
        report.info("OFDMA", f"{idle} idle words inside symbols")

    # Bit-exact comparison
    seen, wrong, unexpected, duplicated = {}, [], [], []
    for symbol in symbols:
        if symbol.key in seen:
            duplicated.append(symbol.key)
            continue
        seen[symbol.key] = symbol
        model = expected.get(symbol.key)
        if model is None:
            unexpected.append(symbol.key)
            continue
        bins, padding = symbol.bins()
        problems = []
        for name in ("timestamp", "bin_start", "bin_count", "overflow", "slip"):
            want = model[name]
            if want is not None and int(want) != getattr(symbol, name):
                problems.append(f"{name} {getattr(symbol, name)} model {int(want)}")
        if padding:
            problems.append("padding bits set")
        differing = [k for k, (got, want) in enumerate(zip(bins, model["bins"])) if got != want]
        if len(model["bins"]) != len(bins):
            problems.append(f"{len(bins)} bins, model {len(model['bins'])}")
        if differing:
            k = differing[0]
            problems.append(f"{len(differing)} bins differ, first bin {k}: {bins[k]} model {model['bins'][k]}")
        if problems:
            wrong.append(f"symbol {symbol.key}: " + "; ".join(problems))
    report.check("OFDMA bins bit-exact", len(seen) > 0 and not wrong,
                 f"{len(seen) - len(unexpected)} symbols compared"
                 + (f", {len(wrong)} wrong, first: {wrong[0]}" if wrong else ""))
    report.check("OFDMA unexpected symbols", not unexpected and not duplicated,
                 (f"unexpected {unexpected[:4]}" if unexpected else "") +
                 (f" repeated {duplicated[:4]}" if duplicated else ""))

    # Missing symbols, excused only by a reset between completion and deadline.
    # Symbols leave in completion order, so one that completed before a symbol
    # already seen is missing even when its deadline lies past the end.
    # Counts are ranked by the time of their sample, since the model's counts wrap
    def rank(model, channel):
        when = timebase.count_time(model["last_count"])
        return (model["last_count"] if when is None else when, channel)

    ranks = [rank(model, key[0]) for key, model in expected.items()
             if key in seen and model["last_count"] is not None]
    latest_seen = max(ranks) if ranks else None
    missing, excused, pending = [], [], []
    for key, model in sorted(expected.items(),
                             key=lambda item: (rank(item[1], item[0][0]) if item[1]["last_count"] is not None
                                               else (0, item[0][0]), item[0])):
        if key in seen:
            continue
        if model["last_count"] is None:
            missing.append(key)
            continue
        done = timebase.count_time(model["last_count"])
        if done is None:
            missing.append(key)
            continue
        deadline = done + OFDMA_LATENCY_PS
        overtaken = latest_seen is not None and rank(model, key[0]) < latest_seen
        if deadline > sim_end_ps and not overtaken:
            pending.append(key)
        elif any(done - WORD_PS <= t <= deadline for t in events):
            excused.append(key)
        else:
            missing.append(key)
    report.check("OFDMA missing symbols", not missing,
                 f"{len(missing)} missing {missing[:6]}, {len(excused)} lost to a reset, "
                 f"{len(pending)} still due at the end")

    # Completion order
    order_errors = []
    previous = None
    for symbol in symbols:
        model = expected.get(symbol.key)
        if model is None or model["last_count"] is None:
            continue
        order = rank(model, symbol.channel)
        if previous is not None and order < previous[0]:
            order_errors.append(f"{symbol.key} after {previous[1]}")
        previous = (order, symbol.key)
    report.check("OFDMA completion order", not order_errors,
                 order_errors[0] if order_errors else f"{len(symbols)} symbols in order")

    # Latency, last sample at the ADC pins to last word at the link pins
    worst, unmapped = None, []
    for symbol in symbols:
        model = expected.get(symbol.key)
        if model is None:
            continue
        start = timebase.pin_time(model["last_count"]) if model["last_count"] is not None else None
        if start is None:
            unmapped.append(symbol.key)
            continue
        latency = symbol.last_time - start
        if worst is None or latency > worst[0]:
            worst = (latency, symbol.key)
    if worst is None:
        report.failed("OFDMA latency", "no symbol could be timed")
    else:
        report.check("OFDMA latency", worst[0] <= OFDMA_LATENCY_PS and not unmapped,
                     f"worst {worst[0] / 1e6:.3f} us on symbol {worst[1]}, limit 100 us"
                     + (f", {len(unmapped)} symbols not timed" if unmapped else ""))
    return symbols


def check_saturation(report, model, args, timebase, spi_reads, config, expected, symbols):
    """Header saturation flags, and CHANNEL_STATUS[3] and SATURATIONS read over SPI,
    against the model in the segment that each read falls in."""
    with open(args.case_json) as handle:
        case = json.load(handle)
    wanted = [int(c) for c in case.get("expect_saturation", [])]
    flagged = {}
    for symbol in symbols:
        model_symbol = expected.get(symbol.key)
        if model_symbol is not None and model_symbol.get("saturated"):
            flagged[symbol.channel] = flagged.get(symbol.channel, 0) + 1
    if flagged or wanted:
        report.info("saturation", "symbols sent with a channel saturation: "
                    + ", ".join(f"channel {c}: {n}" for c, n in sorted(flagged.items())))
    if wanted:
        report.check("saturation reaches the symbol headers", all(flagged.get(c) for c in wanted),
                     f"channels {wanted} must carry flagged symbols, model and link agree on "
                     f"{sum(flagged.values())}")

    reads = [(t, address, data) for t, address, data in spi_reads
             if 0x100 <= address < 0x140 and address & 0xF in (0x9, 0xC)]
    if not reads:
        if wanted:
            report.failed("saturation registers", "the case reads no saturation register")
        return
    function = getattr(model, "expected_saturation", None)
    if function is None:
        report.failed("saturation registers", "the model provides no expected_saturation")
        return
    status = function(args.adc_log, args.case_json)
    frame_ps = 1.0e9 / config.get("spi_khz", 5000.0)
    problems, lines = [], []
    for t_us, address, data in reads:
        channel, offset = (address - 0x100) >> 4, address & 0xF
        if channel not in status:
            problems.append(f"read of {address:03x}: channel {channel} is not modelled")
            continue
        t_read = t_us * 1.0e6 + SPI_SAMPLE_BITS * frame_ps
        segments = [s for s in status[channel]
                    if (timebase.count_time(s["first"]) or math.inf) <= t_read]
        if not segments:
            problems.append(f"read of {address:03x} at {t_us:.3f} us: no segment before it")
            continue
        segment = segments[-1]
        times = segment["events"] if offset == 0x9 else segment["symbols"]
        times = [timebase.count_time(count) for count in times]
        if any(t is None or t_read - SATURATION_REACH_PS < t <= t_read for t in times):
            problems.append(f"read of {address:03x} at {t_us:.3f} us: a saturation lies within "
                            f"{SATURATION_REACH_PS / 1e6:.0f} us of it")
            continue
        before = sum(1 for t in times if t <= t_read)
        got = (data >> 3) & 1 if offset == 0x9 else data & 0xFFFF
        want = int(before > 0) if offset == 0x9 else min(before, 0xFFFF)
        name = "CHANNEL_STATUS[3]" if offset == 0x9 else "SATURATIONS"
        lines.append(f"channel {channel} {name} {got}")
        if got != want:
            problems.append(f"channel {channel} {name} read {got} at {t_us:.3f} us, model {want}")
    report.check("saturation registers", not problems,
                 ", ".join(lines) if not problems else "; ".join(problems[:3]))


def check_clock_loss(report, link, stops, drive, symbols, sim_end_ps, enables=None, moved_syncs=()):
    headers = link.frame_headers
    if not headers:
        report.failed("ADC clock loss flag", "no frame headers")
        return

    # Flag must come within 2 us of the last DCO edge
    excused = []
    for number, (t_stop, duration) in enumerate(stops):
        before = [entry for entry in drive if entry[1] < t_stop]
        if not before:
            report.failed(f"stop {number} flag", "no ADC drive before the stop")
            continue
        index, time, period = before[-1]
        samples = math.ceil((t_stop - time) / period)
        last_edge = time + (samples - 1) * period + period / 2.0
        restart = next((entry for entry in drive if entry[1] >= t_stop + duration - period), None)

        # Channels that delivered before the stop must be flagged as well
        ofdma_before = {s.channel for s in symbols if s.last_time < last_edge}
        atdma_before = {key[0] for key, value in link.atdma.items()
                        if value != (0, 0) and link.atdma_time[key] < last_edge}
        wanted = (1 << 11) | sum(1 << (28 + c) for c in ofdma_before) | sum(1 << (12 + c) for c in atdma_before)
        flagged = [t for t, _, hdr1 in headers if t >= last_edge and hdr1 & wanted == wanted]
        first_flag = flagged[0] if flagged else None
        report.check(f"stop {number} flag within 2 us",
                     first_flag is not None and first_flag - last_edge <= FLAG_LATENCY_PS,
                     (f"flag {((first_flag - last_edge) / 1e6):.3f} us after the last edge"
                      if first_flag is not None else "never flagged")
                     + f", OFDMA channels {sorted(ofdma_before)}, ATDMA channels {sorted(atdma_before)}")

        if restart is None:
            report.failed(f"stop {number} resume", "the clock never returned")
            continue
        return_time = restart[1]
        clear = [t for t, _, hdr1 in headers
                 if t > max(return_time, first_flag or 0.0) and not (hdr1 >> 11) & 1]
        resumed = {}
        for symbol in symbols:
            if symbol.last_time > return_time and ("ofdma", symbol.channel) not in resumed:
                resumed[("ofdma", symbol.channel)] = symbol.last_time
        for key, value in sorted(link.atdma.items(), key=lambda item: link.atdma_time[item[0]]):
            time = link.atdma_time[key]
            if value != (0, 0) and time > return_time and ("atdma", key[0]) not in resumed:
                resumed[("atdma", key[0])] = time
        # A channel disabled during the stop is not expected back
        channels_before = {("ofdma", c) for c in ofdma_before} | {("atdma", c) for c in atdma_before
                                                                  if enables is None
                                                                  or enables.at(c, return_time) is not False}
        late = [c for c in channels_before if c not in resumed or resumed[c] - return_time > RESUME_LIMIT_PS]
        ok = bool(clear) and clear[0] - return_time <= RESUME_LIMIT_PS and not late
        if not ok and return_time + RESUME_LIMIT_PS > sim_end_ps and (not clear or late):
            report.failed(f"stop {number} resume within 1 ms",
                          "the run ends before reception resumed")
        else:
            worst = max([resumed[c] - return_time for c in channels_before if c in resumed] or [0.0])
            report.check(f"stop {number} resume within 1 ms", ok,
                         (f"flag clear {(clear[0] - return_time) / 1e6:.1f} us, " if clear else "flag never clear, ")
                         + f"last channel back {worst / 1e6:.1f} us after the clock"
                         + (f", channels {sorted(late)} not back" if late else ""))
        excused.append((last_edge, (clear[0] if clear else sim_end_ps) + FLAG_LATENCY_PS))

    # A sync that moves the count takes the same loss and restart path
    for number, sync_ps in enumerate(moved_syncs):
        flagged = [t for t, _, hdr1 in headers if t >= sync_ps and (hdr1 >> 11) & 1]
        clear = [t for t, _, hdr1 in headers if flagged and t > flagged[0] and not (hdr1 >> 11) & 1]
        ok = bool(flagged) and flagged[0] - sync_ps <= FLAG_LATENCY_PS + SNAPSHOT_PS \
            and bool(clear) and clear[0] - sync_ps <= RESUME_LIMIT_PS
        report.check(f"moved sync {number} restart", ok,
                     (f"flag {(flagged[0] - sync_ps) / 1e6:.3f} us after the sync" if flagged else "never flagged")
                     + (f", clear {(clear[0] - sync_ps) / 1e6:.1f} us after it" if clear else ", never clear"))
        excused.append((sync_ps, (clear[0] if clear else sim_end_ps) + FLAG_LATENCY_PS))

    # No flag outside a stop, once the start-up loss has cleared
    first_clear = next((t for t, _, hdr1 in headers if not (hdr1 >> 11) & 1), None)
    spurious = [t for t, _, hdr1 in headers
                if first_clear is not None and t > first_clear and (hdr1 >> 11) & 1
                and not any(a <= t <= b for a, b in excused)]
    report.check("no spurious clock loss flag", first_clear is not None and not spurious,
                 "flag never clear" if first_clear is None else
                 (f"{len(spurious)} headers flagged, first at {spurious[0] / 1e6:.3f} us" if spurious else ""))


def check_time_base(report, timebase, segments, syncs, config):
    """Every restart must put the sample count on the master timestamp, so the
    count against the pin time may spread by at most one ATDMA output sample."""
    rate = ADC_RATE * (1.0 + config["ref_ppm"] * 1.0e-6) / 1.0e12
    settled = (syncs[-1] if syncs else 0.0) + SYNC_SETTLE_PS
    errors = []
    for segment in segments:
        points = []
        for count in (segment[0][0], segment[-1][0]):
            time = timebase.pin_time(count)
            if time is not None and time >= settled:
                points.append(count - rate * time)
        if not points and timebase.pin_time(segment[-1][0]) is not None \
                and timebase.pin_time(segment[-1][0]) >= settled:
            points.append(segment[-1][0] - rate * timebase.pin_time(segment[-1][0]))
        errors.extend(points)
    if not errors:
        report.failed("sample count alignment", "no sample after the last sync to compare")
        return
    spread = max(errors) - min(errors)
    report.check("sample count alignment", spread <= ALIGN_LIMIT,
                 f"count against pin time spreads {spread:.1f} samples over {len(errors)} points, "
                 f"limit {ALIGN_LIMIT}")


def check_slips(report, link, timebase, slips, jumps, config, sim_end_ps):
    report.check("sample count continuity", not jumps,
                 f"{len(slips)} slips" + (f", jump of {jumps[0][1] - 2} samples at log line {jumps[0][2]}"
                                          if jumps else ""))
    drift = config["adc_ppm"] - config["ref_ppm"]
    if drift == 0:
        report.check("no slip on locked clocks", not slips,
                     f"{len(slips)} slips, first at count {slips[0][0]:x}" if slips else "")
    else:
        # A fast ADC clock runs the count ahead, so it is held back (step 0), and a slow one skips
        backward = sum(1 for slip in slips if slip[1] == 0)
        forward = sum(1 for slip in slips if slip[1] == 4)
        wanted, other = (backward, forward) if drift > 0 else (forward, backward)
        report.check("slips of the drift's sign", wanted > 0 and other == 0,
                     f"ADC clock {drift:+.1f} ppm against the reference, {backward} backward "
                     f"(count held), {forward} forward (count skipped)")

    # Slips the headers report against slips seen at the boundary
    reported = 0
    previous = None
    for time, _, hdr1 in link.frame_headers:
        count = hdr1 & 0x3FF
        if previous is not None and (hdr1 >> 10) & 1:
            reported += (count - previous) % 1024
        previous = count
    settled = [s for s in slips
               if (timebase.count_time(s[0]) or 0.0) < sim_end_ps - SLIP_REPORT_PS]
    report.check("slips reported in frame headers", len(settled) <= reported <= len(slips),
                 f"{reported} in headers, {len(slips)} at the core boundary")


def check_through_wrap(report, case, segments, resets, link):
    """A case that runs through the count wrap must do so with no restart of
    the sample domain or the framer after the first sync, and with every
    count inside the range."""
    if not case.get("through_wrap"):
        return
    if not segments:
        report.failed("count wrap without a restart", "no sample logged")
        return
    first, last = segments[0][0][0], segments[-1][-1][0]
    # The log opens with the reset that precedes the first sample
    restarts = [count for count in resets if count is not None]
    report.check("count wrap without a restart", len(segments) == 1 and not restarts,
                 f"{len(segments)} segments, {len(restarts)} sample resets after the first sample")
    report.check("count wrap at 5 x 2**34", first < COUNT_MODULUS <= last and not segments.beyond_range,
                 f"counts {first:x} to {last:x} unwrapped, {segments.beyond_range} logged past the range")
    syncs = case.get("syncs", [])
    late = [t for t in link.restart_times if t > 1.0e6 * syncs[0]["us"] + RESTART_REACH_PS] if syncs else []
    report.check("framer runs through the later syncs", len(syncs) > 1 and not late,
                 f"{len(syncs)} syncs, values {', '.join('%08x' % sync['value'] for sync in syncs)}"
                 + (f", framer restarts at {', '.join(f'{t / 1e6:.3f}' for t in late[:4])} us" if late else ""))


def check_soft_resets(report, spi_writes, config, reset_times, link, symbols, stops):
    """A soft reset must reach its own domain and no other (SOFT_RESET at 0x003)."""
    frame_ps = 1.0e9 / config.get("spi_khz", 5000.0) * 48.5
    domains = ("sample", "link", "memory", "control")
    for start_us, address, data in spi_writes:
        if address != 0x003 or not data & 0xF:
            continue
        rise = start_us * 1.0e6 + frame_ps
        window = (rise - SOFT_RESET_SLACK_PS, rise + SOFT_RESET_REACH_PS)
        written = [name for bit, name in enumerate(domains) if data >> bit & 1]
        label = f"soft reset of {'+'.join(written)} at {start_us:.1f} us"
        stopped = any(window[0] <= t <= window[1] + duration for t, duration in stops)

        sample_resets = [t for t in reset_times if t is not None and window[0] <= t <= window[1]]
        restarts = [t for t in link.restart_times if window[0] <= t <= window[1] + SUPERFRAME_PS]
        problems = []
        if "sample" in written and not sample_resets:
            problems.append("no sample-domain reset at the core boundary")
        if "sample" not in written and sample_resets and not stopped:
            problems.append("the sample domain was reset as well")
        if "link" in written and not restarts:
            problems.append("the link did not restart")
        if "link" not in written and restarts:
            problems.append("the link restarted as well")

        # A sample reset marks every delivering channel in the next headers
        if "sample" in written:
            delivering = {s.channel for s in symbols if s.last_time < rise}
            wanted = sum(1 << (28 + c) for c in delivering)
            marked = [t for t, _, hdr1 in link.frame_headers
                      if rise <= t <= rise + SOFT_RESET_REACH_PS + SUPERFRAME_PS and hdr1 & wanted == wanted]
            if not marked:
                problems.append(f"OFDMA channels {sorted(delivering)} never marked as not delivering")
        report.check(label, not problems, "; ".join(problems))


def check_restarts(report, link, syncs, spi_writes, config):
    """The framer may only restart after a timestamp sync or a link reset."""
    frame_ps = 1.0e9 / config.get("spi_khz", 5000.0) * 48.5
    causes = [t for t in syncs]
    causes += [start_us * 1.0e6 + frame_ps for start_us, address, data in spi_writes
               if address == 0x003 and data & 0x2]
    unexplained = [t for t in link.restart_times
                   if not any(cause <= t <= cause + RESTART_REACH_PS for cause in causes)]
    report.check("framer restarts explained", not unexplained,
                 f"{len(link.restart_times)} restarts" +
                 (f", unexplained at {', '.join(f'{t / 1e6:.3f}' for t in unexplained[:4])} us" if unexplained else ""))


def check_reset_copies(report, status, released=True):
    """The testbench compares every sample reset copy with rst_sample at each
    clk_sample edge and when rst_sample rises. A case whose ADC clock runs must
    have seen a release; one whose clock stays off must have seen none."""
    keys = ("reset_copies_checked", "reset_copy_checks", "reset_copy_releases", "reset_copy_failures")
    missing = [key for key in keys if key not in status]
    if missing:
        raise CheckError(f"status.txt has no {', '.join(missing)}")
    releases = status["reset_copy_releases"]
    report.check("sample reset copies", status["reset_copies_checked"] > 0 and status["reset_copy_checks"] > 0
                 and (releases > 0 if released else releases == 0) and status["reset_copy_failures"] == 0,
                 f"{status['reset_copies_checked']} copies, {releases} releases"
                 + ("" if released else " (ADC clock off, none expected)")
                 + f", {status['reset_copy_failures']} failures")


def check_status(report, status, spi_reads):
    if status.get("probes") != 1:
        raise CheckError("status.txt comes from a run without probes, so only a smoke check can run")
    for key in ("assert_failures", "fft_bank_conflicts", "fft_cycles_last", "fft_backlog_max", "sim_end_ps"):
        if key not in status:
            raise CheckError(f"status.txt has no {key}")
    report.check("testbench assertions", status["assert_failures"] == 0, f"{status['assert_failures']} failures")
    check_reset_copies(report, status)
    report.check("FFT bank conflicts", status["fft_bank_conflicts"] == 0, f"{status['fft_bank_conflicts']}")
    backlog = status["fft_backlog_max"]
    for _, address, data in spi_reads:
        if address == 0x008:
            backlog = max(backlog, data >> 16)
    report.check("FFT backlog", backlog <= FFT_BACKLOG_LIMIT,
                 f"fft_cycles_last {status['fft_cycles_last']}, worst {status.get('fft_cycles_worst', '-')}, "
                 f"fft_backlog_max {backlog}, limit {FFT_BACKLOG_LIMIT}")



# ---- Capture -----------------------------------------------------------------

RING = 1 << 23

# Latency limits
START_REACH_PS = 0.5e6
STOP_REACH_PS = 0.3e6
WRITE_LAG_PS = 1.0e6

# The checker places a sample at its ADC time plus the model's group delay and
# a write at the rise of spi_cs_n, neither of which is the cycle the limits
# count from, so each limit is widened by this much
PLACEMENT_PS = 0.5e6

STATUS_RUNNING, STATUS_TRIGGERED, STATUS_COMPLETED, STATUS_ABORTED = 0x1, 0x2, 0x4, 0x8
STATUS_START_REFUSED, STATUS_READBACK_REFUSED, STATUS_READY, STATUS_NOT_FETCHED = 0x80, 0x100, 0x200, 0x400


def abort_cause(status):
    return (status >> 4) & 0x7


def capture_stream(model, adc_log, case, plan):
    """Capture words of the selected channel by sample count, from the model's channel output."""
    segments = model.read_adc_log(adc_log)
    words = {}
    if plan["kind"] == "ofdma":
        channelizer = importlib.import_module(model.__name__ + ".channelizer")
        setting = next((c for c in case.get("ofdma", []) if int(c["channel"]) == plan["channel"]), None)
        if setting is None:
            raise CheckError(f"capture: OFDMA channel {plan['channel']} has no setting in case.json")
        for segment in segments:
            labels, z_i, z_q = channelizer.channelize(segment.counts, segment.samples, int(setting["m"]))
            for label, value_i, value_q in zip(labels.tolist(), (z_i >> 2).tolist(), (z_q >> 2).tolist()):
                words[8 * label] = ((value_i & 0xFFFF) << 16) | (value_q & 0xFFFF)
    else:
        atdma = importlib.import_module(model.__name__ + ".atdma")
        setting = next((c for c in case.get("atdma", []) if int(c["channel"]) == plan["channel"]), None)
        if setting is None:
            raise CheckError(f"capture: ATDMA channel {plan['channel']} has no setting in case.json")
        for segment in segments:
            ticks, out_i, out_q = atdma.atdma_channelize(segment.counts, segment.samples, int(setting["step"]))
            for tick, value_i, value_q in zip(ticks.tolist(), out_i.tolist(), out_q.tolist()):
                words[20 * tick] = ((value_i & 0xFFFF) << 16) | (value_q & 0xFFFF)
    return words


def check_capture(report, model, args, case, spi_reads, timebase, status):
    """Capture window, readback words and refusals."""
    plan = case["capture"]
    step = plan["step"]
    label = f"capture of {plan['kind'].upper()} channel {plan['channel']}"
    reads = {}
    data = []
    for entry in plan["reads"]:
        index = entry["index"]
        if index >= len(spi_reads):
            raise CheckError(f"capture: read {index} ({entry['tag']}) missing from spi_log.txt")
        t_us, address, value = spi_reads[index]
        if address != entry["address"]:
            raise CheckError(f"capture: read {index} is at {address:03x}, the plan has {entry['address']:03x}")
        if entry["tag"] == "data":
            data.append((entry["ring_address"], value, t_us))
        elif entry["tag"] == "poll":
            reads.setdefault("poll", []).append(value)
        else:
            reads[entry["tag"]] = value

    report.check(f"{label}: SDRAM ready before the start", bool(reads["ready"] & STATUS_READY),
                 f"CAPTURE_STATUS {reads['ready']:08x}")

    # End state
    done = reads["done"]
    abort = plan.get("abort")
    if abort is None:
        want = STATUS_TRIGGERED | STATUS_COMPLETED | STATUS_READY
        ok = (done & 0x27F) == want
        report.check(f"{label}: completed", ok, f"CAPTURE_STATUS {done:08x}, bits 9 and 6:0 should read {want:03x}")
    else:
        ok = (done & (STATUS_RUNNING | STATUS_COMPLETED | STATUS_ABORTED | STATUS_READY)) == \
            STATUS_ABORTED | STATUS_READY and abort_cause(done) == abort["cause"]
        report.check(f"{label}: aborted with cause {abort['cause']}", ok,
                     f"CAPTURE_STATUS {done:08x}, cause {abort_cause(done)}")
    report.check(f"{label}: no write buffer overflow", reads["overflows"] == 0,
                 f"CAPTURE_OVERFLOWS {reads['overflows']}")

    # Window registers against the model's stream
    stream = capture_stream(model, args.adc_log, case, plan)
    start, length = reads["start_address"] & (RING - 1), reads["length"] & 0xFFFFFF
    trigger_address = reads["trigger_address"] & (RING - 1)
    first_time = reads["time_lo"] | ((reads["time_hi"] & 0xFFFF) << 32)
    report.info("capture", f"start address {start}, length {length}, trigger address {trigger_address}, "
                           f"time {first_time} (tick {first_time // 20}), trigger tick {plan['trigger_tick']}")
    window_ok = length > 0 and first_time in stream
    problems = []
    if not window_ok:
        problems.append(f"length {length}, or time {first_time} is no sample count of the channel")
    first_count = None
    if window_ok and (abort is None or done & STATUS_TRIGGERED):
        trigger_count = first_time + step * ((trigger_address - start) % RING)
        wanted = min((c for c in stream if c >= 20 * plan["trigger_tick"] and c >= first_time - step * start),
                     default=None)
        if trigger_count != wanted:
            problems.append(f"trigger sample has count {trigger_count} (tick {trigger_count // 20}), "
                            f"the first count at or past tick {plan['trigger_tick']} is {wanted}")
        before = trigger_address
        kept = min(plan["pre"], RING - max(plan["post"], 1), before)
        first_count = trigger_count - step * before
        expect = {"start address": (trigger_address - kept) % RING, "time": trigger_count - step * kept}
        if abort is None:
            expect["length"] = kept + max(plan["post"], 1)
        for name, value in (("start address", start), ("time", first_time), ("length", length)):
            if name in expect and value != expect[name]:
                problems.append(f"{name} {value}, expected {expect[name]} (specification, section 10.1)")
    elif window_ok:
        first_count = first_time - step * start
        if start != max(0, start + length - plan["pre"]):
            problems.append(f"start address {start} with length {length} keeps more or fewer than "
                            f"the last {plan['pre']} samples")
    report.check(f"{label}: window registers", not problems, "; ".join(problems))

    # The first sample is the first the channel produced after the start reached the sample domain
    if first_count is not None:
        produced = timebase.pin_time(first_count + plan["group_delay"])
        effect = plan["start_effect_us"] * 1.0e6
        if produced is None:
            report.failed(f"{label}: first sample after the start", f"count {first_count} not mapped to a time")
        else:
            lag = produced - effect
            report.check(f"{label}: first sample after the start",
                         -PLACEMENT_PS <= lag <= START_REACH_PS + PLACEMENT_PS,
                         f"first sample (count {first_count}) produced {lag / 1e6:.3f} us after the start "
                         f"took effect, limits -{PLACEMENT_PS / 1e6:.1f} and "
                         f"{(START_REACH_PS + PLACEMENT_PS) / 1e6:.1f} us (specification, section 10.6)")

    # An aborted window holds only samples produced before the abort
    if abort is not None and window_ok:
        last_count = first_time + step * (length - 1)
        produced = timebase.pin_time(last_count + plan["group_delay"])
        effect = abort["effect_us"] * 1.0e6
        ok = produced is not None and produced <= effect + STOP_REACH_PS + PLACEMENT_PS
        late = produced is not None and produced < effect - WRITE_LAG_PS - PLACEMENT_PS
        report.check(f"{label}: last valid sample before the abort", ok and not late,
                     "last valid sample not mapped to a time" if produced is None else
                     f"last valid sample (count {last_count}) produced {(produced - effect) / 1e6:+.3f} us "
                     f"from the abort taking effect, limits -{(WRITE_LAG_PS + PLACEMENT_PS) / 1e6:.1f} and "
                     f"+{(STOP_REACH_PS + PLACEMENT_PS) / 1e6:.1f} us (specification, section 10.6)")

    # Every word read inside the window against the model
    compared, wrong, outside, covered = 0, [], 0, set()
    for ring_address, value, t_us in data:
        offset = (ring_address - start) % RING
        if not window_ok or offset >= length:
            outside += 1
            continue
        count = first_time + step * offset
        covered.add(offset)
        want = stream.get(count)
        compared += 1
        if want is None or value != want:
            wrong.append(f"address {ring_address} (count {count}, tick {count // 20}) read {value:08x}, "
                         f"model {'none' if want is None else f'{want:08x}'}")
    missing = length - len(covered) if window_ok else 0
    report.check(f"{label}: readback words", compared > 0 and not wrong and (missing == 0 or plan.get("partial")),
                 f"{compared} words compared, {outside} outside the window"
                 + (f", {missing} window words not read" if missing else "")
                 + (f", {len(wrong)} wrong, first: {wrong[0]}" if wrong else ""))

    report.check(f"{label}: readback mode set", bool(reads["readback_on"] & CONTROL_READBACK_BIT),
                 f"CAPTURE_CONTROL {reads['readback_on']:08x}")

    # Refusals
    if plan.get("refusals"):
        check_running_window(report, label, reads)
        rules = [
            ("capture running before the refusals", "running", STATUS_RUNNING, STATUS_RUNNING),
            ("readback refused during the capture", "readback_refused",
             STATUS_RUNNING | STATUS_READBACK_REFUSED, STATUS_RUNNING | STATUS_READBACK_REFUSED),
            ("readback bit stays clear after its refusal", "readback_bit_after_refusal", CONTROL_READBACK_BIT, 0),
            ("readback refusal cleared by the read", "readback_refusal_cleared", STATUS_READBACK_REFUSED, 0),
            ("start refused while a capture runs", "start_refused_running",
             STATUS_RUNNING | STATUS_START_REFUSED, STATUS_RUNNING | STATUS_START_REFUSED),
            ("start refusal cleared by the read", "start_refusal_cleared", STATUS_START_REFUSED, 0),
            ("start refused during readback", "start_refused_readback",
             STATUS_RUNNING | STATUS_START_REFUSED | STATUS_COMPLETED | STATUS_ABORTED,
             STATUS_START_REFUSED | (done & (STATUS_COMPLETED | STATUS_ABORTED))),
            ("readback bit kept through the refused start", "readback_bit_after_start_refusal",
             CONTROL_READBACK_BIT, CONTROL_READBACK_BIT),
            ("start refusal during readback cleared by the read", "start_refusal_readback_cleared",
             STATUS_START_REFUSED, 0),
        ]
        for name, tag, mask, want in rules:
            report.check(f"{label}: {name}", reads[tag] & mask == want,
                         f"read {reads[tag]:08x}, bits {mask:03x} should read {want:03x}")
        report.check(f"{label}: window kept through the refused start",
                     (reads["start_address_again"], reads["length_again"]) == (reads["start_address"], reads["length"]),
                     f"start address {reads['start_address_again']}, length {reads['length_again']}")

    # A memory reset alone: the first access after it, and a new initialization
    if abort is not None and abort["cause"] == 2:
        first = reads["first_cycle_after_reset"]
        report.check(f"{label}: status read in the first control cycle after the memory reset",
                     first & (STATUS_RUNNING | STATUS_ABORTED) == STATUS_ABORTED and abort_cause(first) == 2,
                     f"CAPTURE_STATUS {first:08x}")
        report.check(f"{label}: SDRAM mode register loaded again after the memory reset",
                     status.get("sdram_mode_loads", 0) >= 2,
                     f"{status.get('sdram_mode_loads', 0)} LOAD MODE REGISTER commands seen by the SDRAM model")


CONTROL_READBACK_BIT = 0x4

RUNNING_WINDOW_TAGS = (("running_trigger_address", "CAPTURE_TRIGGER_ADDR"),
                       ("running_start_address", "CAPTURE_START_ADDR"), ("running_length", "CAPTURE_LENGTH"),
                       ("running_time_lo", "CAPTURE_TIME_LO"), ("running_time_hi", "CAPTURE_TIME_HI"))


def check_running_window(report, label, reads):
    """Window registers read between two status reads that both show the capture running."""
    name = f"{label}: window registers read 0 while the capture runs"
    problems = [f"{register} not read" for tag, register in RUNNING_WINDOW_TAGS if tag not in reads]
    for tag in ("running", "readback_refused"):
        if tag not in reads:
            problems.append(f"status read {tag} missing")
        elif not reads[tag] & STATUS_RUNNING:
            problems.append(f"status read {tag} {reads[tag]:08x} shows no capture running")
    values = ", ".join(f"{register} {reads[tag]:x}" for tag, register in RUNNING_WINDOW_TAGS if tag in reads)
    wrong = [register for tag, register in RUNNING_WINDOW_TAGS if reads.get(tag, 0) != 0]
    report.check(name, not problems and not wrong,
                 "; ".join(problems + [values + (f", {len(wrong)} not 0" if wrong else "")
                                       + " (interface, section 5.5)"]))


# ---- Main --------------------------------------------------------------------

def run_smoke(args, report):
    """Pin-level checks only, for a netlist that has no hierarchy to log."""
    num_ofdma, num_atdma = VARIANTS[args.variant]
    status = read_status(os.path.join(args.run_dir, "status.txt"))
    read_spi_log(os.path.join(args.run_dir, "spi_log.txt"))
    if "assert_failures" not in status:
        raise CheckError("status.txt has no assert_failures")
    report.check("testbench assertions", status["assert_failures"] == 0, f"{status['assert_failures']} failures")
    times, types, words = read_link_words(os.path.join(args.run_dir, "link_words.txt"))
    link = Link(times, types, words, num_atdma, report)
    check_frames(report, link)
    report.check("ATDMA slot positions", link.atdma_words > 0
                 and not any("ATDMA slot" in e or "type 3" in e for e in link.errors),
                 f"{link.atdma_words} slot words")
    symbols, errors = decode_symbols(link)
    report.check("OFDMA symbol framing", symbols and not errors,
                 f"{len(symbols)} symbols" + (f", first error: {errors[0]}" if errors else ""))
    report.not_run("model comparison", "smoke run")


def run_registers(args, report, case):
    """Register test: every read of spi_log.txt against the register map, in order."""
    num_ofdma, num_atdma = VARIANTS[args.variant]
    status = read_status(os.path.join(args.run_dir, "status.txt"))
    if "assert_failures" not in status:
        raise CheckError("status.txt has no assert_failures")
    report.check("testbench assertions", status["assert_failures"] == 0, f"{status['assert_failures']} failures")
    check_reset_copies(report, status, released=False)
    reads, _ = read_spi_log(os.path.join(args.run_dir, "spi_log.txt"))
    wanted = case["register_reads"]
    report.check("register reads complete", len(reads) == len(wanted),
                 f"{len(reads)} reads logged, {len(wanted)} in the script")
    groups = {}
    for (t_us, address, data), entry in zip(reads, wanted):
        label = entry["label"]
        expect, mask = entry["expect"], entry["mask"]
        if label == "variant":
            expect, mask = (num_atdma << 8) | num_ofdma, 0xFFFFFFFF
        if address != entry["address"]:
            raise CheckError(f"read at {t_us:.3f} us of {address:03x}, the script has {entry['address']:03x}")
        if address >= 0x300 and address < 0x320:
            group = "capture registers"
        elif label.startswith("unlisted"):
            group = "unlisted addresses"
        elif label.startswith(("reset", "final", "variant")):
            group = "reset values"
        elif label.startswith("RO"):
            group = "read-only registers ignore writes"
        else:
            group = "written registers read back"
        result = groups.setdefault(group, [0, []])
        result[0] += 1
        if data & mask != expect & mask:
            result[1].append(f"{address:03x} {label}: read {data:08x}, expected {expect:08x} mask {mask:08x}")
    for group in ("reset values", "written registers read back", "read-only registers ignore writes",
                  "unlisted addresses", "capture registers"):
        count, wrong = groups.get(group, [0, []])
        report.check(group, count > 0 and not wrong,
                     f"{count} reads" + (f", {len(wrong)} wrong, first: {'; '.join(wrong[:3])}" if wrong else ""))


def run(args, report):
    if args.smoke:
        run_smoke(args, report)
        return
    case_json = need_file(os.path.join(args.case_dir, "case.json"))
    with open(case_json) as handle:
        case = json.load(handle)
    if case.get("register_test"):
        run_registers(args, report, case)
        return
    args.case_json = case_json
    args.adc_log = need_file(os.path.join(args.run_dir, "adc_log.txt"))
    num_ofdma, num_atdma = VARIANTS[args.variant]

    status = read_status(os.path.join(args.run_dir, "status.txt"))
    spi_reads, spi_writes = read_spi_log(os.path.join(args.run_dir, "spi_log.txt"))
    times, types, words = read_link_words(os.path.join(args.run_dir, "link_words.txt"))
    segments, resets, slips, jumps = read_adc_log(args.adc_log)
    drive = read_adc_drive(os.path.join(args.run_dir, "adc_drive.txt"))
    stops, syncs = read_events(os.path.join(args.case_dir, "events.txt"))
    config = read_tb_cfg(os.path.join(args.case_dir, "tb.cfg"))
    adc = read_adc_hex(os.path.join(args.case_dir, "adc.hex"))
    with open(case_json) as handle:
        case = json.load(handle)
    sim_end_ps = status["sim_end_ps"]

    check_status(report, status, spi_reads)

    link = Link(times, types, words, num_atdma, report)
    check_frames(report, link)

    timebase = TimeBase(segments, drive, adc)
    report.check("sample time base", timebase.maps and not timebase.unmapped,
                 f"{len(timebase.maps)} segments mapped to the ADC stream, {timebase.unmapped} not"
                 + (f", {timebase.quiet} silent" if timebase.quiet else ""))

    check_time_base(report, timebase, segments, syncs, config)
    check_slips(report, link, timebase, slips, jumps, config, sim_end_ps)
    check_through_wrap(report, case, segments, resets, link)

    model = load_model(args.model)
    atdma_expected = check_atdma(report, model, args, link, resets)
    if atdma_expected is not None:
        check_atdma_delay(report, link, atdma_expected, segments, num_atdma)
    check_atdma_margin(report, args.run_dir, segments, resets, timebase, stops)

    # Reset instants at the pins, and link restarts, excuse symbols in flight
    events = []
    for count in resets:
        if count is not None:
            t = timebase.count_time(count)
            if t is not None:
                events.append(t)
    events.extend(link.restart_times)

    try:
        expected = expected_symbols(model, args.adc_log, case_json)
    except CheckError:
        raise
    except Exception as exc:
        raise CheckError(f"expected_ofdma failed: {exc!r}")
    channels = {key[0] for key in expected}
    if any(c >= num_ofdma for c in channels):
        report.failed("OFDMA channels", f"model channels {sorted(channels)} exceed variant {args.variant}")
    symbols = check_ofdma(report, link, expected, timebase, events, sim_end_ps)
    check_saturation(report, model, args, timebase, spi_reads, config, expected, symbols)

    enables = Enables(case)
    moved_syncs = [1.0e6 * float(sync["us"]) for sync in case.get("syncs", []) if sync.get("moved")]
    check_clock_loss(report, link, stops, drive, symbols, sim_end_ps, enables if enables.known else None,
                     moved_syncs)
    check_atdma_disabled(report, link, enables, num_atdma)
    check_atdma_missed(report, model, args, link, case, spi_reads, spi_writes, config, num_atdma)
    with open(case_json) as handle:
        schedule_case = json.load(handle)
    check_schedule(report, schedule_case, reset_spans(segments), {symbol.key for symbol in symbols},
                   timebase, events, sim_end_ps)

    reset_times = [timebase.count_time(count) for count in resets if count is not None]
    check_soft_resets(report, spi_writes, config, reset_times, link, symbols, stops)
    check_restarts(report, link, syncs, spi_writes, config)

    if "capture" in case:
        check_capture(report, model, args, case, spi_reads, timebase, status)


def main():
    parser = argparse.ArgumentParser(description="Check one simulated case against the model")
    parser.add_argument("--case-dir", required=True)
    parser.add_argument("--run-dir", required=True)
    parser.add_argument("--variant", default="A", choices=sorted(VARIANTS))
    parser.add_argument("--model", default=os.path.join(os.path.dirname(__file__), "..", "model"))
    parser.add_argument("--smoke", action="store_true", help="pin-level checks only, for a netlist run")
    args = parser.parse_args()

    report = Report()
    try:
        run(args, report)
    except CheckError as exc:
        report.failed("case", str(exc))
    except Exception:
        traceback.print_exc()
        report.failed("case", "checker crashed")

    passed, failed, skipped = report.count("PASS"), report.count("FAIL"), report.count("NOT RUN")
    print(f"{passed} passed, {failed} failed" + (f", {skipped} not run" if skipped else ""))
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
