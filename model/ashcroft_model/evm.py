# ==============================================================================
# evm.py
# OFDMA EVM measurement and term-by-term budget
# ==============================================================================
"""EVM of recovered OFDMA subcarriers, and the error budget split by source.

The bit-exact chain is compared with a floating-point copy of the same
arithmetic (same taps and scaling, no rounding or saturation). Each budget
term is the power of the difference between two runs that differ in one
source only, over the power of the transmitted points, after the same
per-subcarrier gain. Gains are estimated from the first symbols only, which
carry QPSK probes at the mean power of the 1024-QAM symbols that follow.
"""

import numpy as np

from . import coeffs_data as coeffs
from . import siggen
from .channelizer import GROUP_DELAY, H1, H2, H3
from .expected import Segment, ofdma_segment
from .fft import fft1024
from .symbols import BODY, TAPER, derotate, descriptors, receive_window

MIXER_SCALE = 131071 / 2048.0
NCO_SCALE = 131071.0
FFT_SCALE = 2.0 ** -(sum(coeffs.FFT_SHIFT) + coeffs.FFT_OUT_SHIFT)

# Upstream band used by the scenarios (5 to 100 MHz) and the neighbour's gap
BAND_BOTTOM = 200
BAND_TOP = 4000
GUARD_BINS = 544


# ---- Floating-point copy of the chain ------------------------------------------

def nco_float(m, counts, exact):
    phase = (np.asarray(counts, dtype=np.int64) * m) % 8192
    if exact:
        return np.exp(-2j * np.pi * phase / 8192.0)
    from .nco import lookup
    cos_value, sin_value = lookup(phase)
    return (cos_value - 1j * sin_value) / NCO_SCALE


def decimate_float(labels, values, taps, shift, factor):
    keep = np.flatnonzero(labels % factor == 0)
    filtered = np.convolve(values, taps / 2.0 ** shift)[:len(values)]
    return labels[keep] // factor, filtered[keep]


def channelize_float(counts, samples, m, exact_nco=True):
    counts = np.asarray(counts, dtype=np.int64)
    mixed = np.asarray(samples, dtype=float) * MIXER_SCALE * nco_float(m, counts, exact_nco)
    labels, values = decimate_float(counts, mixed, H1, coeffs.H1_SHIFT, 2)
    labels, values = decimate_float(labels, values, H2, coeffs.H2_SHIFT, 2)
    return decimate_float(labels, values, H3, coeffs.H3_SHIFT, 2)


def window_float(z, prefix, rolloff, start, m, exact_nco=True):
    body = z[prefix:prefix + BODY].copy()
    if rolloff:
        taper = TAPER[rolloff] / 131072.0
        head = BODY - rolloff
        body[head:] = body[head:] + taper * (z[prefix - rolloff:prefix] - body[head:])
    phase = (m * 8 * (start + prefix)) % 8192
    if exact_nco:
        rotation = np.exp(2j * np.pi * phase / 8192.0)
    else:
        from .nco import lookup_int
        cos_value, sin_value = lookup_int(phase)
        rotation = (cos_value + 1j * sin_value) / 131072.0
    return body * rotation


def symbols_float(labels, z, channel, count, exact_nco=True, fixed_fft=False):
    """Natural-order complex bins of the first count symbols, float chain."""
    result = []
    for descriptor in descriptors(channel, last_label=int(labels[-1]), limit=count):
        first = int(np.searchsorted(labels, descriptor["start"]))
        if first >= len(labels) or labels[first] != descriptor["start"]:
            continue
        span = z[first:first + descriptor["ncp"] + BODY]
        w = window_float(span, descriptor["ncp"], descriptor["nrp"], descriptor["start"],
                         channel["m"], exact_nco)
        if fixed_fft:
            bins_i, bins_q, _ = fft1024(np.round(w.real).astype(np.int64), np.round(w.imag).astype(np.int64))
            bins = bins_i + 1j * bins_q
        else:
            bins = np.fft.fft(w) * FFT_SCALE
        index = (np.arange(descriptor["bin_count"]) + descriptor["bin_start"]) % 1024
        result.append(bins[index])
    return np.array(result)


def symbols_fixed(counts, samples, channel, count):
    """Bit-exact bins of the first count symbols and the number that saturated."""
    segment = Segment(counts, samples)
    rows = []
    saturated = 0
    for descriptor, header, bins in ofdma_segment(segment, channel):
        if descriptor["symbol"] >= count:
            break
        rows.append(bins[:, 0] + 1j * bins[:, 1])
        saturated += int(header["overflow"] or header["window_saturations"] > 0)
    return np.array(rows), saturated


def fixed_window_bins(counts, samples, channel, count):
    """Bit-exact chain up to the window, then X18 bins without the output rounding."""
    from .channelizer import channelize
    labels, z_i, z_q = channelize(counts, samples, channel["m"])
    rows_w = []
    for descriptor in descriptors(channel, last_label=int(labels[-1]), limit=count):
        first = int(np.searchsorted(labels, descriptor["start"]))
        if first >= len(labels) or labels[first] != descriptor["start"]:
            continue
        length = descriptor["ncp"] + BODY
        t_i, t_q = receive_window(z_i[first:first + length], z_q[first:first + length],
                                  descriptor["ncp"], descriptor["nrp"])
        w_i, w_q = derotate(t_i, t_q, descriptor["rot_cos"], descriptor["rot_sin"])
        rows_w.append((w_i, w_q, descriptor))
    return rows_w


# ---- Measurement ---------------------------------------------------------------

def gains(received, sent, training):
    return (np.sum(received[:training] * np.conj(sent[:training]), axis=0)
            / np.sum(np.abs(sent[:training]) ** 2, axis=0))


def evm_db(error, sent):
    return 10 * np.log10(np.sum(np.abs(error) ** 2) / np.sum(np.abs(sent) ** 2))


def per_subcarrier_db(error, sent):
    return 10 * np.log10(np.mean(np.abs(error) ** 2, axis=0) / np.mean(np.abs(sent) ** 2))


class Scenario:
    """Wanted OFDMA channel, a neighbour 10 dB stronger and other channels."""

    def __init__(self, name, m, prefix, rolloff, side, symbols=36, training=4, backoff_db=15.0,
                 neighbour_db=10.0, seed=1, bin_count=960, neighbour_m=None):
        self.name = name
        self.m = m
        self.prefix = prefix
        self.rolloff = rolloff
        self.side = side
        self.symbols = symbols
        self.training = training
        self.backoff_db = backoff_db
        self.neighbour_db = neighbour_db
        self.seed = seed
        self.bin_count = bin_count
        self.neighbour_m = neighbour_m

    def channel(self):
        return {"channel": 0, "m": self.m, "anchor": 2000, "prefix": self.prefix, "rolloff": self.rolloff,
                "bin_start": -self.bin_count // 2, "bin_count": self.bin_count}

    def transmitters(self):
        channel = self.channel()
        advance = max(0, (self.prefix - 2 * self.rolloff) // 2)
        start = 8 * (channel["anchor"] + advance) - GROUP_DELAY
        wanted = {"kind": "ofdma", "name": "wanted", "m": self.m, "bin_start": channel["bin_start"],
                  "bin_count": self.bin_count, "start": start, "prefixes": [self.prefix] * (self.symbols + 2),
                  "rolloff": self.rolloff, "power_db": 0.0, "probes": self.training}
        half = self.bin_count // 2
        occupied = [(self.m - half, self.m + half)]
        others = []
        if self.neighbour_m is not None:
            # Stronger channel placed on an alias band of HB1 or HB2
            others.append({"kind": "ofdma", "name": "neighbour", "m": self.neighbour_m, "bin_start": -480,
                           "bin_count": 960, "start": start - 3001, "prefixes": [96] * (self.symbols + 3),
                           "rolloff": 56, "power_db": self.neighbour_db})
            occupied.append((self.neighbour_m - 480, self.neighbour_m + 480))
        elif self.side:
            # Neighbour from the start of the final stopband (13.6 MHz, 544 bins) outward,
            # as wide as the band allows, 10 dB above the wanted per subcarrier
            if self.side > 0:
                low, high = self.m + GUARD_BINS, min(self.m + GUARD_BINS + 960, BAND_TOP)
            else:
                low, high = max(self.m - GUARD_BINS - 960, BAND_BOTTOM), self.m - GUARD_BINS
            width = ((high - low) // 2) * 2
            low = high - width if self.side < 0 else low
            others.append({"kind": "ofdma", "name": "neighbour", "m": low + width // 2,
                           "bin_start": -width // 2, "bin_count": width, "start": start - 3001,
                           "prefixes": [96] * (self.symbols + 3), "rolloff": 56,
                           "power_db": self.neighbour_db + 10 * np.log10(width / self.bin_count)})
            occupied.append((low, low + width))
        # A further channel at the wanted level where the band is free
        for centre in (600, 3300, 2000, 1300, 2700):
            span = (centre - 480 - 64, centre + 480 + 64)
            if all(span[1] <= low or span[0] >= high for low, high in occupied):
                others.append({"kind": "ofdma", "name": "far", "m": centre, "bin_start": -480,
                               "bin_count": 960, "start": start + 777, "prefixes": [40] * (self.symbols + 3),
                               "rolloff": 24, "power_db": 0.0})
                break
        return wanted, others

    def length(self):
        return 8 * (self.channel()["anchor"] + (self.prefix + BODY) * (self.symbols + 1))


def run_scenario(scenario, budget=False):
    rng = np.random.default_rng(scenario.seed)
    wanted, others = scenario.transmitters()
    length = scenario.length()
    counts = np.arange(length, dtype=np.int64)
    channel = scenario.channel()
    count = scenario.symbols

    wave_wanted, points = siggen.ofdma_waveform(wanted, 0, length, rng)
    wave_others = np.zeros(length)
    for transmitter in others:
        wave, _ = siggen.ofdma_waveform(transmitter, 0, length, rng)
        wave_others += 10 ** (transmitter["power_db"] / 20) * wave
    composite = wave_wanted + wave_others
    codes, scale, clipped = siggen.quantize(composite, scenario.backoff_db)
    sent = np.array(points[:count])

    received, saturated = symbols_fixed(counts, codes, channel, count)
    count = min(len(received), len(sent))
    received, sent = received[:count], sent[:count]
    gain = gains(received, sent, scenario.training)
    measured = slice(scenario.training, count)
    error = received[measured] / gain - sent[measured]
    result = {
        "name": scenario.name, "m": scenario.m, "prefix": scenario.prefix, "rolloff": scenario.rolloff,
        "side": scenario.side, "symbols": count - scenario.training, "clipped": clipped,
        "saturated": saturated,
        "evm_db": evm_db(error, sent[measured]),
        "worst_db": float(np.max(per_subcarrier_db(error, sent[measured]))),
        "peak_bin": float(np.max(np.abs(np.concatenate([received.real, received.imag])))),
    }
    if not budget:
        return result

    def term(first, second):
        difference = (first[measured] - second[measured]) / gain
        return evm_db(difference, sent[measured])

    scaled_wanted = wave_wanted * scale
    scaled_total = composite * scale
    labels, z_float_q = channelize_float(counts, codes.astype(float), scenario.m)
    _, z_float_total = channelize_float(counts, scaled_total, scenario.m)
    _, z_float_wanted = channelize_float(counts, scaled_wanted, scenario.m)
    _, z_float_table = channelize_float(counts, scaled_wanted, scenario.m, exact_nco=False)

    float_q = symbols_float(labels, z_float_q, channel, count)
    float_total = symbols_float(labels, z_float_total, channel, count)
    float_wanted = symbols_float(labels, z_float_wanted, channel, count)
    float_table = symbols_float(labels, z_float_table, channel, count, exact_nco=False)

    ideal_error = float_wanted[measured] / gain - sent[measured]
    windowed = fixed_window_bins(counts, codes, channel, count)
    float_from_fixed = np.array([np.fft.fft(w_i + 1j * w_q) * FFT_SCALE for w_i, w_q, _ in windowed])
    x18 = []
    for w_i, w_q, _ in windowed:
        bins_i, bins_q, _ = fft1024(w_i, w_q, out_shift=0)
        x18.append((bins_i + 1j * bins_q) / 2.0 ** coeffs.FFT_OUT_SHIFT)
    x18 = np.array(x18)
    index = (np.arange(channel["bin_count"]) + channel["bin_start"]) % 1024

    result["budget"] = [
        ("ADC quantization", term(float_q, float_total)),
        ("Neighbour and other channels", term(float_total, float_wanted)),
        ("Filter ripple and ISI", evm_db(ideal_error, sent[measured])),
        ("NCO tables", term(float_table, float_wanted)),
        ("Channelizer and window rounding", term(float_from_fixed[:, index][:count], float_q)),
        ("FFT rounding", term(x18[:, index][:count], float_from_fixed[:, index][:count])),
        ("16-bit output", term(received, x18[:, index][:count])),
    ]
    return result


def default_scenarios(symbols=36):
    cases = [
        ("m1200_p24_above", 1200, 24, 8, +1),
        ("m1200_p24_below", 1200, 24, 8, -1),
        ("m1200_p160_above", 1200, 160, 56, +1),
        ("m1200_p160_below", 1200, 160, 56, -1),
        ("m600_p61_above", 600, 61, 24, +1),
        ("m2400_p97_below", 2400, 97, 32, -1),
        ("m2400_p40_above", 2400, 40, 16, +1),
        ("m3400_p128_below", 3400, 128, 48, -1),
    ]
    scenarios = [Scenario(name, m, prefix, rolloff, side, symbols=symbols, seed=number + 1)
                 for number, (name, m, prefix, rolloff, side) in enumerate(cases)]

    # 51.2 MHz above the wanted lies on the HB2 alias band; at 72.4 MHz the
    # channel's negative-frequency image lands on the HB1 alias band.
    scenarios.append(Scenario("m1200_hb2_alias", 1200, 24, 8, 0, symbols=symbols, seed=20, neighbour_m=3248))
    scenarios.append(Scenario("m1200_hb1_image", 1200, 24, 8, 0, symbols=symbols, seed=21, neighbour_m=2896))
    return scenarios
