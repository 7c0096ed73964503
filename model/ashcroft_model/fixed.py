# ==============================================================================
# fixed.py
# Integer rounding and saturation helpers
# ==============================================================================

import numpy as np


def as_int(values):
    array = np.asarray(values)
    if array.dtype != np.int64:
        array = array.astype(np.int64)
    return array


def check_range(values, bits=62):
    """Guard against int64 wrap: every intermediate must stay below 2**bits."""
    array = np.asarray(values)
    if array.size and int(np.max(np.abs(array))) >= (1 << bits):
        raise OverflowError("intermediate exceeds %d bits" % bits)
    return values


def rnd(values, shift):
    if shift == 0:
        return as_int(values)
    return (as_int(values) + (1 << (shift - 1))) >> shift


def sat(values, width, flags=None):
    """Clamp to width bits signed. A flags list collects the saturation count."""
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    values = as_int(values)
    clipped = np.clip(values, low, high)
    if flags is not None:
        flags.append(int(np.count_nonzero(clipped != values)))
    return clipped


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value
