"""Bit-exact input stage, bin power and averager.

Bin power follows the reference detector, magnitude estimator section
(squared magnitude, with a window of bits kept above a programmable offset),
and the averager the reference detector, averaging memory section (sums held
in memory, power-of-two division on the last frame).
"""

import numpy as np

import fft
import tables

SOURCE_FE0 = 0
SOURCE_FE1 = 1
SOURCE_CHANNELIZER = 2

SUM_MAX = 0xFFFFFF
POWER_MAX = 0xFFFF
COUNT_MAX = 0xFF             # SATURATION.COUNT stops here

REVISIONS = ("base", "eco1", "eco2")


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


def half_step(shift, revision="base"):
    """Rounding half step of the last frame: 2^(shift-1) from ECO 1 on, 0 at shift 0."""
    assert revision in REVISIONS, revision
    if revision == "base" or shift == 0:
        return 0
    return 1 << (shift - 1)


def last_frame(total, shift, revision="base"):
    """Shift and clip of a last frame.

    total: the 24-bit sums including the last frame. Returns (out, clipped),
    the 16-bit results and a mask of the saturated bins, those whose
    (sum + half step) >> shift exceeds 0xFFFF.
    """
    total = np.asarray(total, dtype=np.int64)
    rounded = np.minimum(total + half_step(shift, revision), SUM_MAX)
    shifted = rounded >> shift
    clipped = shifted > POWER_MAX
    return np.minimum(shifted, POWER_MAX), clipped


def average(sums, p, first, last, shift, revision="base"):
    """One frame of the averager, for all bins at once.

    sums: the 24-bit sums held in memory (ignored when first is true).
    p: the frame's bin powers. first, last: the frame's tags. shift:
    AVERAGE_SHIFT, 0 to 8. revision: "base", "eco1" or "eco2"; from ECO 1 on
    the last frame adds the half step as a third operand of the saturating
    add.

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
    out, clipped = last_frame(total, shift, revision)
    return total, out, int(np.count_nonzero(clipped))


def clip_pairs(clipped):
    """The clip bits of a last frame in the order the averager gives them.

    Pair m holds bins b and b + 1024 with b = bitrev10(m), so pair 0 is bins
    0 and 1024. Returns a list of 1024 (low, high) pairs.
    """
    clipped = np.asarray(clipped, dtype=bool)
    words = fft.bitrev(np.arange(1024), 10)
    return [(bool(clipped[b]), bool(clipped[b + 1024])) for b in words]


class SaturationRegister:
    """SATURATION of bse_eco2, one clk edge at a time.

    The clip bits of a last frame add up in a working count that stops at
    255. In the clock of spec_done, when the frame's spectrum is complete,
    COUNT (bits 7:0) takes the working count, AVERAGE_SATURATED (bit 8) is
    set if that count is not zero, and the working count restarts. Writing
    one clears the flag, and a setting in the clock of the clear wins. ABORT
    clears the working count alone, rst_n all three.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.work = 0
        self.count = 0
        self.saturated = False

    def value(self):
        return self.count | (int(self.saturated) << 8)

    def clock(self, pair=(False, False), done=False, clear=False, abort=False):
        """Advance one edge and return what a read executed at it returns.

        pair: clip bits that reach the counter at this edge. done: spec_done
        is high before the edge. clear: a write with bit 8 set executes at
        this edge. abort: ABORT is high before the edge. A read takes the
        value before the edge.
        """
        before = self.value()
        if done:
            self.count = self.work
        self.saturated = (self.saturated and not clear) or (done and self.work > 0)
        if done or abort:
            self.work = 0
        else:
            self.work = min(self.work + sum(bool(bit) for bit in pair), COUNT_MAX)
        return before


def saturation_word(revision, count, saturated):
    """The SATURATION word that a revision reads: zero before ECO 2."""
    assert revision in REVISIONS, revision
    if revision != "eco2":
        return 0
    return min(count, COUNT_MAX) | (int(saturated) << 8)
