# ==============================================================================
# nco.py
# Octant NCO lookup for OFDMA and ATDMA channels
# ==============================================================================

import numpy as np

from . import coeffs_data as coeffs

D45 = 92681

# Index 1024 is only read for odd octants with r = 0, where both reads are D45
_COS = np.array(coeffs.COS_TAB + [D45], dtype=np.int64)
_SIN = np.array(coeffs.SIN_TAB + [D45], dtype=np.int64)


def lookup(phase):
    """Cosine and sine (18-bit, scale 131071) of a 13-bit phase, by octant."""
    phase = np.asarray(phase, dtype=np.int64) & 8191
    octant = phase >> 10
    low = phase & 1023
    mirror = 1024 - low
    c_low, s_low = _COS[low], _SIN[low]
    c_mirror, s_mirror = _COS[mirror], _SIN[mirror]

    cos_out = np.select(
        [octant == 0, octant == 1, octant == 2, octant == 3,
         octant == 4, octant == 5, octant == 6, octant == 7],
        [c_low, s_mirror, -s_low, -c_mirror, -c_low, -s_mirror, s_low, c_mirror])
    sin_out = np.select(
        [octant == 0, octant == 1, octant == 2, octant == 3,
         octant == 4, octant == 5, octant == 6, octant == 7],
        [s_low, c_mirror, c_low, s_mirror, -s_low, -c_mirror, -c_low, -s_mirror])
    return cos_out.astype(np.int64), sin_out.astype(np.int64)


def lookup_int(phase):
    cos_out, sin_out = lookup(np.array([phase]))
    return int(cos_out[0]), int(sin_out[0])


def ofdma_phase(m, count):
    """phi(n) = m * n mod 8192 for the 48-bit ADC sample count."""
    count = np.asarray(count, dtype=np.int64)
    return ((count & 8191) * int(m)) & 8191


def atdma_phase(step, count):
    """Top 13 bits of step * n mod 2**32."""
    low = np.asarray(count, dtype=np.int64).astype(np.uint64) & np.uint64(0xFFFFFFFF)
    product = (low * np.uint64(int(step) & 0xFFFFFFFF)) & np.uint64(0xFFFFFFFF)
    return (product >> np.uint64(coeffs.ATDMA_PHASE_SHIFT)).astype(np.int64)
