"""Bit-exact model of the 2048-point radix-2^3 decimation-in-frequency FFT."""

import numpy as np

import tables

FRAME = 2048
STAGES = 11

W8 = [(32768, 0), (23170, -23170), (0, -32768), (-23170, -23170)]
MINUS_J = (0, -32768)
IDENTITY = (32768, 0)


def _bits(t, high, low):
    return (t >> low) & ((1 << (high - low + 1)) - 1)


def _rotation_tables():
    """Coefficients (wr, wi) of every position t after each stage, or None."""
    t = np.arange(FRAME, dtype=np.int64)
    rows_a = tables.table_a()
    rows_b = tables.table_b()
    per_stage = {}

    # first stage of a group: -j where the two top bits of the field are 1
    for stage, high in ((1, 10), (4, 7), (7, 4), (10, 1)):
        hit = _bits(t, high, high - 1) == 3
        wr = np.where(hit, MINUS_J[0], IDENTITY[0])
        wi = np.where(hit, MINUS_J[1], IDENTITY[1])
        per_stage[stage] = (wr, wi)

    # second stage of a group: W8
    w8r = np.array([w[0] for w in W8], dtype=np.int64)
    w8i = np.array([w[1] for w in W8], dtype=np.int64)
    for stage, k in ((2, 8), (5, 5), (8, 2)):
        e = _bits(t, k, k) * (_bits(t, k + 2, k + 2) + 2 * _bits(t, k + 1, k + 1))
        per_stage[stage] = (w8r[e], w8i[e])

    # multiplier A: W2048 through the octant table and its fold
    e = _bits(t, 7, 0) * (_bits(t, 10, 10) + 2 * _bits(t, 9, 9) + 4 * _bits(t, 8, 8))
    folded = [tables.fold_a(int(x), rows_a) for x in e]
    per_stage[3] = (np.array([c[0] for c in folded], dtype=np.int64),
                    np.array([c[1] for c in folded], dtype=np.int64))

    # multiplier B: W256 from table B, exponent 0 a constant
    e = _bits(t, 4, 0) * (_bits(t, 7, 7) + 2 * _bits(t, 6, 6) + 4 * _bits(t, 5, 5))
    wr = np.array([rows_b[x][0] if x else IDENTITY[0] for x in e], dtype=np.int64)
    wi = np.array([rows_b[x][1] if x else IDENTITY[1] for x in e], dtype=np.int64)
    per_stage[6] = (wr, wi)

    # W32 multiplier from constants
    e = _bits(t, 1, 0) * (_bits(t, 4, 4) + 2 * _bits(t, 3, 3) + 4 * _bits(t, 2, 2))
    w32 = [tables.twiddle(32, x) for x in range(32)]
    per_stage[9] = (np.array([w32[x][0] for x in e], dtype=np.int64),
                    np.array([w32[x][1] for x in e], dtype=np.int64))

    per_stage[11] = None
    return per_stage


ROTATIONS = _rotation_tables()


def check_rotations():
    """Assert that multiplier A's folded coefficients equal W2048^e exactly."""
    t = np.arange(FRAME)
    e = _bits(t, 7, 0) * (_bits(t, 10, 10) + 2 * _bits(t, 9, 9) + 4 * _bits(t, 8, 8))
    wr, wi = ROTATIONS[3]
    for position in range(FRAME):
        exact = tables.twiddle(2048, int(e[position]))
        assert (int(wr[position]), int(wi[position])) == exact, position
    tables.check_fold_a()

    # table B rows in use must fit 16 bits, exponent 0 being the constant
    rows_b = tables.table_b()
    for e in tables.multiplier_b_exponents():
        if e:
            assert all(-32768 <= value <= 32767 for value in rows_b[e]), e


def _clamp(x, dw, counter):
    high = (1 << (dw - 1)) - 1
    low = -(1 << (dw - 1))
    if counter is not None:
        counter[0] += int(np.count_nonzero((x > high) | (x < low)))
    return np.clip(x, low, high)


def bitrev(index, bits):
    """Reverse the low `bits` bits of an integer or integer array."""
    index = np.asarray(index, dtype=np.int64)
    result = np.zeros_like(index)
    for bit in range(bits):
        result |= ((index >> bit) & 1) << (bits - 1 - bit)
    return result


def fft_frame(x_re, x_im, scale, dw, saturation=None):
    """Transform one frame (or a stack of frames along the last axis).

    x_re, x_im: integer arrays of shape (..., 2048), samples in input order,
    each a signed dw-bit value. scale: FFT_SCALE, bit s-1 halves the sum and
    difference of stage s. dw: DATA_WIDTH, 14 to 16.

    Returns (out_re, out_im) in output order: element i is bin bitrev_11(i).
    If saturation is a list, saturation[0] is increased by the number of
    values clamped in butterflies and rotations.
    """
    re = np.array(x_re, dtype=np.int64)
    im = np.array(x_im, dtype=np.int64)
    shape = re.shape
    assert shape[-1] == FRAME and im.shape == shape
    limit = 1 << (dw - 1)
    assert re.min(initial=0) >= -limit and re.max(initial=0) < limit
    assert im.min(initial=0) >= -limit and im.max(initial=0) < limit
    re = re.reshape(-1, FRAME)
    im = im.reshape(-1, FRAME)
    frames = re.shape[0]

    for stage in range(1, STAGES + 1):
        span = 1 << (STAGES - stage)
        re = re.reshape(frames, -1, 2, span)
        im = im.reshape(frames, -1, 2, span)
        a_re, b_re = re[:, :, 0, :], re[:, :, 1, :]
        a_im, b_im = im[:, :, 0, :], im[:, :, 1, :]
        sum_re, diff_re = a_re + b_re, a_re - b_re
        sum_im, diff_im = a_im + b_im, a_im - b_im
        re = np.stack([sum_re, diff_re], axis=2).reshape(frames, FRAME)
        im = np.stack([sum_im, diff_im], axis=2).reshape(frames, FRAME)
        if (scale >> (stage - 1)) & 1:
            re = re >> 1
            im = im >> 1
        re = _clamp(re, dw, saturation)
        im = _clamp(im, dw, saturation)

        rotation = ROTATIONS[stage]
        if rotation is not None:
            wr, wi = rotation
            new_re = (re * wr - im * wi + (1 << 14)) >> 15
            new_im = (re * wi + im * wr + (1 << 14)) >> 15
            re = _clamp(new_re, dw, saturation)
            im = _clamp(new_im, dw, saturation)

    return re.reshape(shape), im.reshape(shape)


def to_bin_order(values):
    """Reorder an output-order array (last axis) into bin order."""
    values = np.asarray(values)
    order = bitrev(np.arange(FRAME), STAGES)
    result = np.empty_like(values)
    result[..., order] = values
    return result
