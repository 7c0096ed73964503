#==============================================================================
# fft_golden.py
# Bit-exact reference of the FFT arithmetic
#==============================================================================

import pathlib
import re

import numpy as np

REPO = pathlib.Path(__file__).resolve().parents[3]
TWIDDLE_FILE = REPO / "rtl" / "generated" / "fft_twiddle.hex"
COEFFS_FILE = REPO / "rtl" / "generated" / "ashcroft_coeffs_pkg.sv"

N = 1024


# ---- Tables ------------------------------------------------------------------

def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def load_twiddles(path=TWIDDLE_FILE):
    lines = [line.strip() for line in pathlib.Path(path).read_text().splitlines() if line.strip()]
    if len(lines) != N:
        raise ValueError(f"{path}: {len(lines)} lines, expected {N}")
    words = [int(line, 16) for line in lines]
    cos = np.array([signed(word >> 18, 18) for word in words], dtype=np.int64)
    sin = np.array([signed(word, 18) for word in words], dtype=np.int64)
    return cos, sin


def load_shifts(path=COEFFS_FILE):
    text = pathlib.Path(path).read_text()
    block = re.search(r"FFT_SHIFT\s*=\s*\{(.*?)\};", text, re.S)
    out = re.search(r"FFT_OUT_SHIFT\s*=\s*(\d+)\s*;", text)
    if not block or not out:
        raise ValueError(f"{path}: FFT_SHIFT or FFT_OUT_SHIFT not found")
    # Packed array literal, element [4] first.
    values = [int(v) for v in re.findall(r"32'sd(\d+)", block.group(1))]
    if len(values) != 5:
        raise ValueError(f"{path}: FFT_SHIFT has {len(values)} entries")
    return values[::-1], int(out.group(1))


# ---- Arithmetic --------------------------------------------------------------

def rnd(x, shift):
    if shift == 0:
        return x
    return (x + (1 << (shift - 1))) >> shift


def sat(x, width):
    top = (1 << (width - 1)) - 1
    bottom = -(1 << (width - 1))
    clipped = np.clip(x, bottom, top)
    return clipped, bool(np.any(clipped != x))


def digit_reverse(index):
    result = 0
    for _ in range(5):
        result = (result << 2) | (index & 3)
        index >>= 2
    return result


DIGIT_REVERSE = np.array([digit_reverse(k) for k in range(N)])


def fft(x_i, x_q, shifts, out_shift, tw_cos, tw_sin):
    """Return (X16 I, X16 Q, overflow) with X indexed by bin."""
    a_i = np.array(x_i, dtype=np.int64)
    a_q = np.array(x_q, dtype=np.int64)
    overflow = False
    for stage in range(5):
        length = N >> (2 * stage)
        quarter = length // 4
        v_i = a_i.reshape(-1, 4, quarter)
        v_q = a_q.reshape(-1, 4, quarter)
        x0i, x1i, x2i, x3i = (v_i[:, r, :] for r in range(4))
        x0q, x1q, x2q, x3q = (v_q[:, r, :] for r in range(4))
        t0i, t0q = x0i + x2i, x0q + x2q
        t1i, t1q = x0i - x2i, x0q - x2q
        t2i, t2q = x1i + x3i, x1q + x3q
        t3i, t3q = x1i - x3i, x1q - x3q
        y = [
            (t0i + t2i, t0q + t2q),
            (t1i + t3q, t1q - t3i),
            (t0i - t2i, t0q - t2q),
            (t1i - t3q, t1q + t3i),
        ]
        out_i = np.empty_like(v_i)
        out_q = np.empty_like(v_q)
        j = np.arange(quarter)
        for r in range(4):
            vi, flag_i = sat(rnd(y[r][0], shifts[stage]), 18)
            vq, flag_q = sat(rnd(y[r][1], shifts[stage]), 18)
            overflow |= flag_i or flag_q
            if stage < 4 and r > 0:
                exponent = r * j * (4 ** stage)
                c = tw_cos[exponent]
                d = tw_sin[exponent]
                re, flag_i = sat(rnd(vi * c - vq * d, 17), 18)
                im, flag_q = sat(rnd(vi * d + vq * c, 17), 18)
                overflow |= flag_i or flag_q
                vi, vq = re, im
            out_i[:, r, :] = vi
            out_q[:, r, :] = vq
        a_i = out_i.reshape(N)
        a_q = out_q.reshape(N)
    x18_i = a_i[DIGIT_REVERSE]
    x18_q = a_q[DIGIT_REVERSE]
    x16_i, flag_i = sat(rnd(x18_i, out_shift), 16)
    x16_q, flag_q = sat(rnd(x18_q, out_shift), 16)
    overflow |= flag_i or flag_q
    return x16_i, x16_q, overflow
