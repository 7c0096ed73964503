# ==============================================================================
# siggen.py
# Multi-channel OFDMA and ATDMA test spectra at the ADC
# ==============================================================================
"""Floating-point signal generator, kept off the bit-exact path.

Time is counted in ADC samples of the reference timeline (204.8 MS/s). An
OFDMA transmitter is described by a dict with m (centre m x 25 kHz),
bin_start, bin_count, start (ADC sample of the prefix start of symbol 0),
prefixes (one per symbol), rolloff (transmit taper in 25.6 MS/s samples)
and power_db. Subcarrier phases of every symbol are referenced to its own
body start, and the carrier phase is continuous in absolute time.
"""

import math

import numpy as np

ADC_RATE = 204.8e6
OVERSAMPLE = 8
BODY_ADC = 1024 * OVERSAMPLE
QAM_ORDERS = {"qpsk": 4, "16qam": 16, "64qam": 64, "256qam": 256, "1024qam": 1024}


# ---- Constellations ----------------------------------------------------------

def qam_points(order, count, rng):
    side = int(round(np.sqrt(order)))
    levels = 2 * np.arange(side) - (side - 1)
    index = rng.integers(0, order, count)
    points = levels[index % side] + 1j * levels[index // side]
    return points / np.sqrt(2 * (order - 1) / 3)


# ---- OFDMA transmitter ------------------------------------------------------

def ofdma_symbol_starts(transmitter):
    starts = [int(transmitter["start"])]
    for prefix in transmitter["prefixes"][:-1]:
        starts.append(starts[-1] + OVERSAMPLE * (prefix + 1024))
    return starts


def ofdma_waveform(transmitter, first, length, rng, qam_order=1024):
    """Real unit-power-per-subcarrier waveform on samples first .. first+length-1.

    Returns (samples, symbols) where symbols[k] holds the complex points of
    subcarriers bin_start .. bin_start + bin_count - 1 of symbol k. The first
    "probes" symbols carry QPSK at the same mean power, for gain estimation.
    """
    output = np.zeros(length)
    m = int(transmitter["m"])
    bin_start = int(transmitter["bin_start"])
    bin_count = int(transmitter["bin_count"])
    rolloff = OVERSAMPLE * int(transmitter.get("rolloff", 0))
    subcarriers = np.arange(bin_start, bin_start + bin_count)
    symbols = []
    if rolloff:
        ramp = 0.5 * (1 - np.cos(np.pi * (np.arange(rolloff) + 0.5) / rolloff))
    probes = int(transmitter.get("probes", 0))
    for number, (start, prefix) in enumerate(zip(ofdma_symbol_starts(transmitter), transmitter["prefixes"])):
        points = qam_points(4 if number < probes else qam_order, bin_count, rng)
        symbols.append(points)
        body = start + OVERSAMPLE * prefix
        stop = body + BODY_ADC + rolloff
        if stop <= first or start >= first + length:
            continue
        spectrum = np.zeros(BODY_ADC, dtype=complex)
        spectrum[(m + subcarriers) % BODY_ADC] = points
        period = np.fft.ifft(spectrum) * BODY_ADC
        times = np.arange(start, stop)
        values = np.real(period[(times - body) % BODY_ADC])
        if rolloff:
            values[:rolloff] *= ramp
            values[-rolloff:] *= ramp[::-1]
        low = max(start, first)
        high = min(stop, first + length)
        output[low - first:high - first] += values[low - start:high - start]
    # Mean power of the real waveform with unit-power points
    output *= np.sqrt(2.0 / bin_count)
    return output, symbols


# ---- ATDMA transmitter ------------------------------------------------------

def rrc_impulse(rolloff, samples_per_symbol, span):
    time = np.arange(-span * samples_per_symbol, span * samples_per_symbol + 1) / samples_per_symbol
    response = np.zeros(len(time))
    for index, value in enumerate(time):
        if abs(value) < 1e-12:
            response[index] = 1 - rolloff + 4 * rolloff / np.pi
        elif abs(abs(value) - 1 / (4 * rolloff)) < 1e-9:
            response[index] = rolloff / np.sqrt(2) * ((1 + 2 / np.pi) * np.sin(np.pi / (4 * rolloff))
                                                      + (1 - 2 / np.pi) * np.cos(np.pi / (4 * rolloff)))
        else:
            response[index] = ((np.sin(np.pi * value * (1 - rolloff))
                                + 4 * rolloff * value * np.cos(np.pi * value * (1 + rolloff)))
                               / (np.pi * value * (1 - (4 * rolloff * value) ** 2)))
    return response / np.sqrt(np.sum(response ** 2))


def atdma_waveform(transmitter, first, length, rng):
    """Real waveform of bursts at 5.12 Msym/s, RRC 0.25, unit power while on air."""
    output = np.zeros(length, dtype=complex)
    per_symbol = 40
    pulse = rrc_impulse(0.25, per_symbol, 10) * np.sqrt(per_symbol)
    bursts = []
    for burst in transmitter["bursts"]:
        start, count = int(burst["start"]), int(burst["symbols"])
        order = QAM_ORDERS[burst.get("modulation", "64qam")]
        points = qam_points(order, count, rng)
        bursts.append(points)
        train = np.zeros(count * per_symbol, dtype=complex)
        train[::per_symbol] = points
        shaped = np.convolve(train, pulse)
        offset = start - (len(pulse) // 2)
        low = max(offset, first)
        high = min(offset + len(shaped), first + length)
        if high > low:
            output[low - first:high - first] += shaped[low - offset:high - offset]
    # Phase step * n mod 2**32 keeps the carrier exact on the receiver NCO grid
    step = np.uint64(int(transmitter["step"]) & 0xFFFFFFFF)
    times = np.arange(first, first + length).astype(np.uint64) & np.uint64(0xFFFFFFFF)
    phase = (times * step) & np.uint64(0xFFFFFFFF)
    carrier = np.exp(2j * np.pi * phase.astype(float) / 2.0 ** 32)
    return np.sqrt(2.0) * np.real(output * carrier), bursts


# ---- Clock drift ------------------------------------------------------------

def resample(signal, first, positions, taps=32):
    """Windowed-sinc interpolation of signal (samples first, first+1, ...) at positions."""
    positions = np.asarray(positions, dtype=float)
    base = np.floor(positions).astype(np.int64)
    fraction = positions - base
    offsets = np.arange(-taps + 1, taps + 1)
    window = np.kaiser(2 * taps, 9.0)
    output = np.zeros(len(positions))
    for tap, offset in enumerate(offsets):
        index = base + offset - first
        valid = (index >= 0) & (index < len(signal))
        weight = np.sinc(fraction - offset) * window[tap]
        output[valid] += weight[valid] * signal[index[valid]]
    return output


# ---- ADC ------------------------------------------------------------------------

def quantize(signal, backoff_db, reference_rms=None):
    """12-bit ADC: RMS set backoff_db below full-scale peak, rounded and clipped.

    Returns (codes, scale, clipped count).
    """
    rms = reference_rms if reference_rms is not None else np.sqrt(np.mean(signal ** 2))
    scale = 2048.0 * 10 ** (-backoff_db / 20) / rms
    codes = np.round(signal * scale)
    clipped = int(np.count_nonzero((codes > 2047) | (codes < -2048)))
    return np.clip(codes, -2048, 2047).astype(np.int64), scale, clipped


def spectrum(transmitters, first, length, rng, positions=None, qam_order=1024):
    """Sum of OFDMA and ATDMA transmitters, resampled at positions for clock drift."""
    margin = 0
    if positions is not None:
        reach = max(first - float(np.min(positions)), float(np.max(positions)) - (first + length), 0.0)
        margin = 64 + int(math.ceil(reach))
    total = np.zeros(length + 2 * margin)
    reference = {}
    for transmitter in transmitters:
        gain = 10 ** (transmitter.get("power_db", 0.0) / 20)
        if transmitter["kind"] == "ofdma":
            wave, points = ofdma_waveform(transmitter, first - margin, length + 2 * margin, rng, qam_order)
        else:
            wave, points = atdma_waveform(transmitter, first - margin, length + 2 * margin, rng)
        total += gain * wave
        reference[transmitter["name"]] = points
    if positions is not None:
        total = resample(total, first - margin, positions)
    else:
        total = total[margin:margin + length] if margin else total
    return total, reference
