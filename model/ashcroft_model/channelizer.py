# ==============================================================================
# channelizer.py
# OFDMA mixer and half-band decimators in stream semantics
# ==============================================================================

import numpy as np

from . import coeffs_data as coeffs
from .fixed import as_int, check_range, rnd, sat
from .nco import lookup, ofdma_phase

H1 = np.array(coeffs.H1_TAPS, dtype=np.int64)
H2 = np.array(coeffs.H2_TAPS, dtype=np.int64)
H3 = np.array(coeffs.H3_TAPS, dtype=np.int64)

# Centre of every tap set, in ADC samples from the newest input to the output
GROUP_DELAY = (len(H1) - 1) // 2 + 2 * ((len(H2) - 1) // 2) + 4 * ((len(H3) - 1) // 2)


def mix(samples, cos_value, sin_value, flags=None):
    samples = as_int(samples)
    mixed_i = sat(rnd(samples * cos_value, 11), 18, flags)
    mixed_q = sat(rnd(-samples * sin_value, 11), 18, flags)
    return mixed_i, mixed_q


def fir(values, taps):
    """y[p] = sum_i taps[i] * values[p - i] over the arrival order, zero state at p = 0."""
    if len(values) == 0:
        return np.zeros(0, dtype=np.int64)
    return check_range(np.convolve(as_int(values), taps)[:len(values)])


def decimate(labels, real, imag, taps, shift, factor, flags=None, width=18):
    """One decimating stage: an output for each input whose label is a multiple of factor.

    Returns (labels, real, imag, keep) where keep holds the input positions.
    """
    labels = as_int(labels)
    keep = np.flatnonzero(labels % factor == 0)
    out_i = sat(rnd(fir(real, taps)[keep], shift), width, flags)
    out_q = sat(rnd(fir(imag, taps)[keep], shift), width, flags)
    return labels[keep] // factor, out_i, out_q, keep


def channelize(counts, samples, m, flags=None, with_origin=False):
    """z stream of one OFDMA channel over one segment.

    counts and samples are per ADC sample in arrival order (one segment, no reset
    inside). Returns (q labels, z_i, z_q) as int64 arrays, plus with_origin the
    ADC arrival index at which each z sample is produced.
    """
    counts = as_int(counts)
    cos_value, sin_value = lookup(ofdma_phase(m, counts))
    mixed_i, mixed_q = mix(samples, cos_value, sin_value, flags)
    labels, real, imag, keep1 = decimate(counts, mixed_i, mixed_q, H1, coeffs.H1_SHIFT, 2, flags)
    labels, real, imag, keep2 = decimate(labels, real, imag, H2, coeffs.H2_SHIFT, 2, flags)
    labels, real, imag, keep3 = decimate(labels, real, imag, H3, coeffs.H3_SHIFT, 2, flags)
    if with_origin:
        return labels, real, imag, keep1[keep2[keep3]]
    return labels, real, imag
