"""Self-tests of the reference model.

Run with `python3 model/test_model.py` (or pytest where it is installed).
With --show-failures each test is also run once on a deliberately wrong
input and must fail.
"""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import datapath      # noqa: E402
import fft           # noqa: E402
import scan          # noqa: E402
import search        # noqa: E402
import tables        # noqa: E402


def error_bound(scale):
    """Largest error magnitude of fft_frame against an exact scaled FFT.

    Each stage adds at most 0.5 * sqrt(2) from the halving, 0.5 * sqrt(2)
    from the rotation's rounding and 1 from the Q15 coefficient, and every
    later unscaled stage can double what came before.
    """
    bound = 0.0
    for stage in range(1, 12):
        later = sum(1 for s in range(stage + 1, 12) if not (scale >> (s - 1)) & 1)
        bound += (np.sqrt(2.0) + 1.0) * 2 ** later
    return bound


# TESTS

def test_tone_lands_in_its_bin(bin_shift=0):
    x = np.arange(2048)
    for bin_index in (0, 1, 100, 255, 256, 320, 1023, 1024, 1500, 2047):
        signal = 2000 * np.exp(2j * np.pi * bin_index * x / 2048)
        re, im = fft.fft_frame(np.round(signal.real).astype(int),
                               np.round(signal.imag).astype(int), 0x7FF, 16)
        p = datapath.power(fft.to_bin_order(re), fft.to_bin_order(im), 0)
        assert int(np.argmax(p)) == bin_index + bin_shift, (bin_index, int(np.argmax(p)))


def test_fft_matches_numpy(scale_error=0, scales=range(2048), widths=(16,)):
    rng = np.random.default_rng(7)
    for dw in widths:
        for scale in scales:
            halved = bin(scale).count("1")
            amplitude = max(1, (1 << (dw - 2)) >> (11 - halved))
            x_re = rng.integers(-amplitude, amplitude + 1, 2048)
            x_im = rng.integers(-amplitude, amplitude + 1, 2048)
            clamped = [0]
            re, im = fft.fft_frame(x_re, x_im, scale, dw, clamped)
            assert clamped[0] == 0, (dw, scale, "clamped")
            exact = np.fft.fft(x_re + 1j * x_im) / 2.0 ** (halved + scale_error)
            error = np.max(np.abs(fft.to_bin_order(re + 1j * im) - exact))
            assert error <= error_bound(scale), (dw, hex(scale), error, error_bound(scale))


def test_fft_narrow_widths(scale_error=0):
    test_fft_matches_numpy(scale_error, scales=range(0, 2048, 7), widths=(14, 15))


def test_table_fold(broken_row=None):
    rows = tables.table_a()
    if broken_row is not None:
        c, s = rows[broken_row]
        rows[broken_row] = (c, s + 1)
    tables.check_fold_a(rows)
    fft.check_rotations()


def test_pi_over_4_constant(wrap_row_256=False):
    """The frame positions whose exponent folds to row 256 must get pi/4."""
    saved = tables.PI_OVER_4
    if wrap_row_256:
        tables.PI_OVER_4 = tables.table_a()[0][0]      # an 8-bit row index wraps to 0
    try:
        rotations = fft._rotation_tables()
    finally:
        tables.PI_OVER_4 = saved
    for position in (320, 448, 640, 896):
        wr, wi = rotations[3][0][position], rotations[3][1][position]
        e = (position & 0xFF) * ((position >> 10 & 1) + 2 * (position >> 9 & 1) + 4 * (position >> 8 & 1))
        assert e in (256, 768)
        assert (int(wr), int(wi)) == tables.twiddle(2048, e), (position, wr, wi)


def test_tone_sees_pi_over_4(bin_index=300):
    """A tone at a bin of 2, 4 or 6 modulo 8 shows a wrapped row 256."""
    x = np.arange(2048)
    signal = 3000 * np.exp(2j * np.pi * bin_index * x / 2048)
    x_re = np.round(signal.real).astype(int)
    x_im = np.round(signal.imag).astype(int)
    good = fft.fft_frame(x_re, x_im, 0x7FF, 16)
    saved = fft.ROTATIONS
    wrapped = dict(saved)
    wr, wi = (array.copy() for array in saved[3])
    for position in (320, 448, 640, 896):
        e = (position & 0xFF) * ((position >> 10 & 1) + 2 * (position >> 9 & 1) + 4 * (position >> 8 & 1))
        wr[position], wi[position] = tables.fold_a(e & ~0x1FF)     # row 0 in place of row 256
    wrapped[3] = (wr, wi)
    fft.ROTATIONS = wrapped
    try:
        bad = fft.fft_frame(x_re, x_im, 0x7FF, 16)
    finally:
        fft.ROTATIONS = saved
    assert not np.array_equal(good[0], bad[0]), "wrapped row 256 not seen"


def test_smoothing_equals_circular_convolution(direct_h_error=0):
    rng = np.random.default_rng(11)
    bins = rng.integers(0, 65536, 2048)
    # steps at every lane seam and at DC
    for seam in range(0, 2048, 256):
        bins[seam] = 65535
        bins[(seam - 1) % 2048] = 0
    for h in range(5):
        memory = search.smooth_memory(search.bins_to_memory(bins), h)
        direct = search.smooth_direct(bins, min(4, h + direct_h_error))
        assert np.array_equal(search.memory_to_bins(memory), direct), h


def test_region_across_dc(threshold_error=0):
    bins = np.full(2048, 10)
    bins[2040:] = 1000
    bins[:10] = 1000
    bins[5] = 1200
    params = search.SearchParams(threshold=100 + threshold_error, step_limit=50, base=4096)
    result = search.search_spectrum(bins, params)
    assert result.count == 1, result.count
    region = result.regions[0]
    assert region["peak_bin"] == 5 and region["b3"] == 18 and region["b12"] == 18
    assert region["frequency"] == 4096 + 1, region["frequency"]


def test_average_tags(shift_error=0):
    p = np.array([0xFFFF, 3, 100])
    sums, out, saturated = datapath.average(None, p, True, False, 1)
    sums, out, saturated = datapath.average(sums, p, False, True, 1 + shift_error)
    assert out.tolist() == [0xFFFF, 3, 100] and saturated == 0, out
    sums, out, saturated = datapath.average(None, p, True, True, 0)
    assert out.tolist() == p.tolist()
    sums, out, saturated = datapath.average(sums, p, False, True, 0)
    assert out.tolist() == [0xFFFF, 6, 200] and saturated == 1


def test_tune_timeouts(late_delay=5000):
    """Two candidates time out on a late request, and the third issues the next."""
    config = scan.Config(tune_timeout=2000)
    entries = [search.pack_entry(frequency=100 * (k + 1)) for k in range(6)]
    zeros = np.zeros(2048, dtype=np.int64)
    channel = {100 * (k + 1): (zeros, zeros) for k in range(6)}
    outcome = scan.candidate_loop(config, entries, channel, [0, late_delay, 0, scan.NEVER])
    assert [(e >> 29) & 1 for e in outcome.entries] == [0, 1, 1, 0, 1, 1]
    assert [(e >> 28) & 1 for e in outcome.entries] == [1, 0, 0, 1, 0, 0]
    assert [r[0] for r in outcome.requests] == [100, 200, 400, 500]


TESTS = [
    (test_tone_lands_in_its_bin, dict(bin_shift=1)),
    (test_fft_matches_numpy, dict(scale_error=1, scales=[0x7FF])),
    (test_fft_narrow_widths, dict(scale_error=1)),
    (test_table_fold, dict(broken_row=37)),
    (test_pi_over_4_constant, dict(wrap_row_256=True)),
    (test_tone_sees_pi_over_4, dict(bin_index=301)),
    (test_smoothing_equals_circular_convolution, dict(direct_h_error=1)),
    (test_region_across_dc, dict(threshold_error=2000)),
    (test_average_tags, dict(shift_error=1)),
    (test_tune_timeouts, dict(late_delay=3000)),
]


def main():
    show_failures = "--show-failures" in sys.argv
    passed = failed = 0
    for test, wrong in TESTS:
        try:
            test()
            passed += 1
            print(f"PASS {test.__name__}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error}")
        if show_failures:
            try:
                test(**wrong)
            except AssertionError as error:
                passed += 1
                print(f"PASS {test.__name__} fails on {wrong}: {error}")
            else:
                failed += 1
                print(f"FAIL {test.__name__} passed on {wrong}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
