"""Bit-exact input stage, bin power and averager.

Bin power follows the reference detector, magnitude estimator section
(squared magnitude, with a window of bits kept above a programmable offset),
and the averager the reference detector, averaging memory section (sums held
in memory, power-of-two division on the last frame).
"""

import numpy as np

import tables

SOURCE_FE0 = 0
SOURCE_FE1 = 1
SOURCE_CHANNELIZER = 2

SUM_MAX = 0xFFFFFF
POWER_MAX = 0xFFFF


def input_stage(i, q, source, envelope, dw, window=None):
    """Source select, squared envelope and window multiply of one frame.

    i, q: integer arrays of shape (..., 2048), the port values of the frame's
    samples in order (12-bit for a front end, 16-bit for the channelizer).
    source: 0 front end 0, 1 front end 1, 2 channelizer. envelope: true for an
    envelope sweep (channelizer only). dw: DATA_WIDTH. window: the 2048
    coefficients of the frame samples (tables.window_full()) or None for the
    default table.

    Returns (x_re, x_im), the signed dw-bit samples that enter the FFT.
    """
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    if window is None:
        window = tables.window_full()
    window = np.asarray(window, dtype=np.int64)

    if source == SOURCE_CHANNELIZER:
        if envelope:
            re = (i * i + q * q) >> (33 - dw)
            im = np.zeros_like(re)
        else:
            re = i >> (16 - dw)
            im = q >> (16 - dw)
    else:
        assert not envelope, "envelope sweeps take the channelizer"
        re = i << (dw - 12)
        im = q << (dw - 12)

    y_re = (re * window + (1 << 15)) >> 16
    y_im = (im * window + (1 << 15)) >> 16
    return y_re, y_im


def power(re, im, offset):
    """Bin power min((re^2 + im^2) >> offset, 0xFFFF), offset 0 to 16."""
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    return np.minimum((re * re + im * im) >> offset, POWER_MAX)


def average(sums, p, first, last, shift, half_up=False):
    """One frame of the averager, for all bins at once.

    sums: the 24-bit sums held in memory (ignored when first is true).
    p: the frame's bin powers. first, last: the frame's tags. shift:
    AVERAGE_SHIFT, 0 to 8. half_up: add 2^(shift-1) before the shift (the
    rounding of ECO 1; false in the base design).

    Returns (new_sums, out, saturated): the sums after the frame (a last
    frame does not write them back, so its caller keeps the old ones), the
    16-bit results of a last frame (None otherwise) and the number of bins
    whose result was clipped to 0xFFFF (0 when not last).
    """
    p = np.asarray(p, dtype=np.int64)
    if first:
        total = p.copy()
    else:
        total = np.minimum(np.asarray(sums, dtype=np.int64) + p, SUM_MAX)
    if not last:
        return total, None, 0
    half = (1 << (shift - 1)) if (half_up and shift > 0) else 0
    shifted = (total + half) >> shift
    saturated = int(np.count_nonzero(shifted > POWER_MAX))
    return total, np.minimum(shifted, POWER_MAX), saturated
