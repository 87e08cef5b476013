"""Window and twiddle tables of the engine, and their register writes.

The window is a Hann window with a half-sample offset, so that it is exactly
symmetric about sample 1023.5:
w[m] = round(65535 * sin(pi * (m + 1/2) / 2048) ** 2) for m = 0 to 1023,
applied to sample n at m = n (n < 1024) or m = 2047 - n.
"""

import math

import numpy as np

WINDOW_BASE = 0x1000
TWIDDLE_A_BASE = 0x2000
TWIDDLE_B_BASE = 0x2100

PI_OVER_4 = 0x5A82            # row 256 of table A, selected in logic


def twiddle(n, e):
    """W_n^e in Q15 as (wr, wi), Python round on the exact value."""
    angle = 2.0 * math.pi * e / n
    return round(32768.0 * math.cos(angle)), round(-32768.0 * math.sin(angle))


# WINDOW

def window_coefficients():
    """The 1024 unsigned Q16 coefficients w[0..1023]."""
    return [round(65535.0 * math.sin(math.pi * (m + 0.5) / 2048.0) ** 2)
            for m in range(1024)]


def window_full(coefficients=None):
    """Coefficient of every frame sample n = 0..2047, as a numpy array."""
    if coefficients is None:
        coefficients = window_coefficients()
    half = np.array(coefficients, dtype=np.int64)
    return np.concatenate([half, half[::-1]])


def window_rows(coefficients=None):
    """The 256 64-bit rows of the window macro, coefficient m in lane m % 4."""
    if coefficients is None:
        coefficients = window_coefficients()
    rows = []
    for row in range(256):
        word = 0
        for lane in range(4):
            word |= (coefficients[4 * row + lane] & 0xFFFF) << (16 * lane)
        rows.append(word)
    return rows


def window_writes(coefficients=None):
    """Register writes (address, data): low half of a row first, then high."""
    writes = []
    for row, word in enumerate(window_rows(coefficients)):
        writes.append((WINDOW_BASE + 2 * row, word & 0xFFFFFFFF))
        writes.append((WINDOW_BASE + 2 * row + 1, word >> 32))
    return writes


# TWIDDLE TABLE A

def table_a():
    """Octant rows r = 0..255 as (C[r], S[r]), both unsigned 16-bit."""
    rows = []
    for r in range(256):
        angle = 2.0 * math.pi * r / 2048.0
        rows.append((round(32768.0 * math.cos(angle)),
                     round(32768.0 * math.sin(angle))))
    return rows


def fold_a(e, rows=None):
    """Coefficient (wr, wi) of multiplier A for exponent e, through the fold."""
    if rows is None:
        rows = table_a()
    quadrant = e >> 9
    r = e & 511
    if r < 256:
        c, s = rows[r]
    elif r == 256:
        c, s = PI_OVER_4, PI_OVER_4
    else:
        s, c = rows[512 - r]
    if quadrant == 0:
        return c, -s
    if quadrant == 1:
        return -s, -c
    if quadrant == 2:
        return -c, s
    return s, c


def check_fold_a(rows=None):
    """Assert that the folded table gives W2048^e for all 2048 exponents."""
    if rows is None:
        rows = table_a()
    for e in range(2048):
        folded = fold_a(e, rows)
        exact = twiddle(2048, e)
        assert folded == exact, f"table A fold differs at e={e}: {folded} != {exact}"


def table_a_writes(rows=None):
    if rows is None:
        rows = table_a()
    return [(TWIDDLE_A_BASE + r, ((s & 0xFFFF) << 16) | (c & 0xFFFF))
            for r, (c, s) in enumerate(rows)]


# TWIDDLE TABLE B

def table_b():
    """W256^e rows as (wr, wi) for e = 0..255.

    Row 0 is never read (the exponent-0 factor is a constant in logic) and is
    loaded with zero. Row 192 holds wi = +32768, which 16 bits cannot carry;
    multiplier B never uses exponent 192 (t[4:0] * (1..7) never equals it), so
    the row is written with the 16-bit pattern 0x8000.
    """
    rows = [(0, 0)]
    for e in range(1, 256):
        rows.append(twiddle(256, e))
    return rows


def table_b_writes(rows=None):
    if rows is None:
        rows = table_b()
    return [(TWIDDLE_B_BASE + e, ((wi & 0xFFFF) << 16) | (wr & 0xFFFF))
            for e, (wr, wi) in enumerate(rows)]


def multiplier_b_exponents():
    """Every exponent that multiplier B can see."""
    return sorted({low * high for low in range(32) for high in range(8)})


def table_writes():
    """All table loads in the order the host performs them."""
    return window_writes() + table_a_writes() + table_b_writes()
