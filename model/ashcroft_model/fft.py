# ==============================================================================
# fft.py
# Fixed-point radix-4 1,024-point FFT and bin selection
# ==============================================================================

import numpy as np

from . import coeffs_data as coeffs
from .fixed import as_int, rnd, sat

TW_COS = np.array(coeffs.TW_COS, dtype=np.int64)
TW_SIN = np.array(coeffs.TW_SIN, dtype=np.int64)


def digitrev4(index):
    result = 0
    for _ in range(5):
        result = (result << 2) | (index & 3)
        index >>= 2
    return result


DIGITREV = np.array([digitrev4(k) for k in range(1024)], dtype=np.int64)


def cmul(a_i, a_q, c_i, c_q, flags=None):
    real = sat(rnd(a_i * c_i - a_q * c_q, 17), 18, flags)
    imag = sat(rnd(a_i * c_q + a_q * c_i, 17), 18, flags)
    return real, imag


def fft1024(real, imag, shifts=None, out_shift=None):
    """Bins X16[k] in natural order and the saturation count of the symbol."""
    shifts = coeffs.FFT_SHIFT if shifts is None else shifts
    out_shift = coeffs.FFT_OUT_SHIFT if out_shift is None else out_shift
    flags = []
    a_i = as_int(real).copy()
    a_q = as_int(imag).copy()
    for stage in range(5):
        length = 1024 >> (2 * stage)
        quarter = length // 4
        x_i = a_i.reshape(-1, 4, quarter)
        x_q = a_q.reshape(-1, 4, quarter)

        # Butterfly
        t0_i, t0_q = x_i[:, 0] + x_i[:, 2], x_q[:, 0] + x_q[:, 2]
        t1_i, t1_q = x_i[:, 0] - x_i[:, 2], x_q[:, 0] - x_q[:, 2]
        t2_i, t2_q = x_i[:, 1] + x_i[:, 3], x_q[:, 1] + x_q[:, 3]
        t3_i, t3_q = x_i[:, 1] - x_i[:, 3], x_q[:, 1] - x_q[:, 3]
        y_i = [t0_i + t2_i, t1_i + t3_q, t0_i - t2_i, t1_i - t3_q]
        y_q = [t0_q + t2_q, t1_q - t3_i, t0_q - t2_q, t1_q + t3_i]
        v_i = [sat(rnd(value, shifts[stage]), 18, flags) for value in y_i]
        v_q = [sat(rnd(value, shifts[stage]), 18, flags) for value in y_q]

        # Twiddles on legs 1 to 3, W(0) = 131071 included
        if stage < 4:
            j = np.arange(quarter)
            for r in range(1, 4):
                exponent = r * j * (4 ** stage)
                v_i[r], v_q[r] = cmul(v_i[r], v_q[r], TW_COS[exponent], TW_SIN[exponent], flags)

        a_i = np.stack(v_i, axis=1).reshape(-1)
        a_q = np.stack(v_q, axis=1).reshape(-1)

    bins_i = sat(rnd(a_i[DIGITREV], out_shift), 16, flags)
    bins_q = sat(rnd(a_q[DIGITREV], out_shift), 16, flags)
    return bins_i, bins_q, sum(flags)


def select_bins(bins_i, bins_q, bin_start, bin_count):
    """Bins of subcarriers bin_start .. bin_start + bin_count - 1, lowest first."""
    index = (np.arange(bin_count) + bin_start) % 1024
    return bins_i[index], bins_q[index]
