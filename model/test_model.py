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
import signals       # noqa: E402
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


# REVISIONS

def test_half_step_every_shift(offset=0):
    """Sums exactly at the half step round up from ECO 1 on, one below does not."""
    assert [datapath.half_step(shift, "base") for shift in range(9)] == [0] * 9
    for revision in ("eco1", "eco2"):
        assert [datapath.half_step(shift, revision) for shift in range(9)] == [0, 1, 2, 4, 8, 16, 32, 64, 128]
    quotients = np.array([0, 1, 2, 0x1234, 0x7FFF, 0xFFFE])
    for shift in range(9):
        half = 1 << shift >> 1
        at = (quotients << shift) + half + offset
        below = at[at > 0] - 1
        p = np.minimum(at, 0xFFFF)
        for revision in datapath.REVISIONS:
            rounds = revision != "base" and shift > 0
            _, out, saturated = datapath.average(at - p, p, False, True, shift, revision)
            expected = quotients + 1 if rounds else at >> shift
            assert out.tolist() == expected.tolist() and saturated == 0, (revision, shift, out)
            _, out, _ = datapath.average(below - np.minimum(below, 0xFFFF), np.minimum(below, 0xFFFF),
                                         False, True, shift, revision)
            assert out.tolist() == (below >> shift).tolist(), (revision, shift, "below", out)

            # one frame, first and last, takes the same rounding
            small = at[at <= 0xFFFF]
            _, out, _ = datapath.average(None, small, True, True, shift, revision)
            assert out.tolist() == ((small + (half if rounds else 0)) >> shift).tolist(), (revision, shift)

            # earlier frames write back plain sums
            sums, out, _ = datapath.average(at - p, p, False, False, shift, revision)
            assert out is None and sums.tolist() == at.tolist()


def test_rounding_into_clip(threshold_error=0):
    """The lowest sum that saturates is 2^(16+s) - 2^(s-1) with rounding, 2^(16+s) without."""
    for shift in range(9):
        for revision in datapath.REVISIONS:
            rounds = revision != "base" and shift > 0
            half = (1 << shift >> 1) if rounds else 0
            lowest = (1 << (16 + shift)) - half + threshold_error
            if lowest + half > datapath.SUM_MAX:
                # shift 8: the clamped 24-bit sum stays within 16 bits
                _, clipped = datapath.last_frame([datapath.SUM_MAX], shift, revision)
                assert not clipped[0], (revision, shift)
                continue
            totals = np.array([lowest - 1, lowest])
            p = np.array([0xFFFF, 0xFFFF])
            sums = np.minimum(totals - p, datapath.SUM_MAX)
            _, out, saturated = datapath.average(sums, p, False, True, shift, revision)
            _, clipped = datapath.last_frame(totals, shift, revision)
            assert out.tolist() == [0xFFFF, 0xFFFF], (revision, shift, out)
            assert clipped.tolist() == [False, True] and saturated == 1, (revision, shift, clipped)

    # A bin can saturate only when N > 2^shift, and the 24-bit clamp never acts.
    assert 256 * 0xFFFF + 128 < datapath.SUM_MAX
    for shift in range(9):
        for frames in (1 << shift, (1 << shift) + 1):
            if frames > 256:
                continue
            for revision in datapath.REVISIONS:
                p = np.full(4, 0xFFFF)
                sums = None
                for frame in range(frames):
                    sums, out, saturated = datapath.average(sums, p, frame == 0, frame == frames - 1,
                                                            shift, revision)
                assert out.tolist() == [0xFFFF] * 4, (shift, frames, revision)
                assert saturated == (4 if frames > 1 << shift else 0), (shift, frames, revision, saturated)


def count_by_clock(register, clipped, abort_at=None):
    """Drive the SATURATION register with a last frame's pairs in output order.

    Returns the value that a read sees after each pair. The pairs come every
    second clock, and spec_done follows the last one. abort_at: ABORT in
    place of that pair.
    """
    reads = []
    for m, pair in enumerate(datapath.clip_pairs(clipped)):
        if m == abort_at:
            register.clock(abort=True)
            return reads
        register.clock(pair)
        register.clock()
        reads.append(register.value())
    register.clock(done=True)
    return reads


def test_saturation_count_per_sweep(limit=255):
    """0, 1, 255 and more than 255 saturated bins in one last frame."""
    rng = np.random.default_rng(13)
    register = datapath.SaturationRegister()
    for saturating in (0, 1, 255, 256, 300, 2048, 1, 0):
        p = np.full(2048, 0x20)
        p[rng.choice(2048, saturating, replace=False)] = 0x8000
        statistics = scan.Statistics()
        sums = None
        for frame in range(2):
            sums, out, saturated = datapath.average(sums, p, frame == 0, frame == 1, 0, "eco2")
        assert saturated == saturating
        _, clipped = datapath.last_frame(2 * p, 0, "eco2")

        # sweep level, as the host reads it after SWEEP_DONE
        statistics.last_saturated = saturated
        statistics.saturated = saturated > 0
        expected = min(saturating, limit) | (int(saturating > 0) << 8)
        assert statistics.saturation_word("eco2") == expected, (saturating, statistics)
        assert statistics.saturation_word("base") == 0 and statistics.saturation_word("eco1") == 0

        # clock level: reads during the frame see the frame before, whole
        before = register.value()
        sticky = register.saturated
        reads = count_by_clock(register, clipped)
        assert set(reads) == {before}, (saturating, sorted(set(reads)))
        assert register.count == min(saturating, limit), (saturating, register.count)
        assert register.saturated == (sticky or saturating > 0)
        assert register.work == 0
    assert register.value() == 0x100

    # the count of the 255th bin onwards stays at 255, by single and double pairs
    counts = []
    work = 0
    for low, high in datapath.clip_pairs(np.arange(2048) < 300):
        work = min(work + low + high, limit)
        counts.append(work)
    assert counts[-1] == 255 and 254 in counts, counts[-1]


def test_abort_keeps_saturation(kept=True):
    """ABORT in a last frame leaves SATURATION as the frame before left it."""
    register = datapath.SaturationRegister()
    count_by_clock(register, np.arange(2048) < 3)
    assert register.value() == 0x103
    count_by_clock(register, np.ones(2048, dtype=bool), abort_at=700)
    assert register.value() == 0x103 and register.work == 0

    # the next frame counts from zero
    register.clock(clear=True)
    count_by_clock(register, np.arange(2048) == 1024)
    assert register.value() == (0x101 if kept else 0x103), hex(register.value())


def test_saturation_tone(level=400):
    """A tone over noise at N = 4 and shift 0 saturates a few bins, not the frame."""
    rng = np.random.default_rng(17)
    frames = 4
    count = frames * 2048
    total = signals.tone(count, 300.3 / 2048, level, 0.4) + signals.noise(rng, count, 6.0)
    fe0 = signals.quantize(total, 12)
    outcomes = {}
    for revision in datapath.REVISIONS:
        config = scan.Config(dw=14, frames=frames, fft_scale=0x7FF, power_offset=4,
                             average_shift=0, revision=revision)
        outcomes[revision] = scan.run_sweep(config, datapath.SOURCE_FE0, False, *fe0)

    x_re, x_im = datapath.input_stage(np.reshape(fe0[0][:count], (frames, 2048)),
                                      np.reshape(fe0[1][:count], (frames, 2048)), 0, False, 14)
    re, im = fft.fft_frame(x_re, x_im, 0x7FF, 14)
    sums = datapath.power(fft.to_bin_order(re), fft.to_bin_order(im), 4).sum(axis=0)
    expected = int(np.count_nonzero(sums > 0xFFFF))
    assert 1 <= expected <= 8, expected
    assert outcomes["eco2"].statistics.saturation_word("eco2") == expected | 0x100
    assert outcomes["base"].statistics.saturation_word("base") == 0
    assert outcomes["eco1"].statistics.saturation_word("eco1") == 0
    assert np.array_equal(outcomes["base"].spectra[0], outcomes["eco1"].spectra[0])

    # at shift 2 rounding lifts some bins by one and no bin by more
    spectra = {}
    for revision in ("base", "eco1"):
        config = scan.Config(dw=14, frames=frames, fft_scale=0x7FF, power_offset=4,
                             average_shift=2, revision=revision)
        spectra[revision] = scan.run_sweep(config, datapath.SOURCE_FE0, False, *fe0).spectra[0]
    lift = spectra["eco1"] - spectra["base"]
    assert set(np.unique(lift).tolist()) == {0, 1}, np.unique(lift)


def test_power_clip_not_counted(power_offset=0):
    """A tone clipped in bin power reads 0xFFFF, but no bin saturates at N = 2^shift."""
    frames = 4
    count = frames * 2048
    fe0 = signals.quantize(signals.tone(count, 300.3 / 2048, 2047, 0.4), 12)
    config = scan.Config(dw=14, frames=frames, fft_scale=0x7FF, power_offset=power_offset,
                         average_shift=2, revision="eco2")
    outcome = scan.run_sweep(config, datapath.SOURCE_FE0, False, *fe0)
    assert outcome.spectra[0][300] == 0xFFFF
    assert outcome.statistics.saturation_word("eco2") == 0
    config.average_shift = 0
    outcome = scan.run_sweep(config, datapath.SOURCE_FE0, False, *fe0)
    assert outcome.statistics.saturation_word("eco2") & 0x1FF >= 0x101


def test_envelope_sweep_counts(power_offset=0):
    """Envelope sweeps have last frames too: at LINE.FRAMES 7 and shift 2 a
    strong carrier saturates the envelope's DC bin."""
    rng = np.random.default_rng(19)
    frames = 8
    count = frames * 2048
    total = signals.qpsk_carrier(rng, count, 0.125, 0.0, 16000.0) + signals.noise(rng, count, 300.0)
    ch = signals.quantize(total, 16)
    config = scan.Config(dw=14, frames=frames, fft_scale=0x7FF, power_offset=power_offset,
                         average_shift=2, kmin=8, revision="eco2")
    outcome = scan.run_sweep(config, datapath.SOURCE_CHANNELIZER, True, *ch)
    word = outcome.statistics.saturation_word("eco2")
    assert word & 0x100 and 1 <= word & 0xFF <= 3, hex(word)
    assert outcome.spectra[0][0] == 0xFFFF


# wrong order, for --show-failures
class ClearWins(datapath.SaturationRegister):
    def clock(self, pair=(False, False), done=False, clear=False, abort=False):
        before = super().clock(pair, done, False, abort)
        if clear:
            self.saturated = False
        return before


def test_clear_meets_saturation(register_class=datapath.SaturationRegister):
    register = register_class()
    no = (False, False)

    # a saturated frame sets the flag at spec_done, a clear alone takes it down
    register.clock((True, False))
    assert register.value() == 0
    assert register.clock(done=True) == 0
    assert register.value() == 0x101
    assert register.clock(no, clear=True) == 0x101
    assert register.value() == 0x001

    # clear in the clock of spec_done of a saturated frame: the setting wins
    register.clock((False, True))
    register.clock((True, True))
    register.clock(done=True, clear=True)
    assert register.value() == 0x103, hex(register.value())

    # a read in the clock of the update returns the value before it
    register.clock((True, False))
    assert register.clock(done=True) == 0x103
    assert register.value() == 0x101

    # a frame with no saturated bin zeroes COUNT and keeps the flag, a
    # clear never touches COUNT
    register.clock(done=True)
    assert register.value() == 0x100
    register.clock((True, True))
    register.clock(done=True)
    register.clock(no, clear=True)
    assert register.value() == 0x002
    register.clock(done=True, clear=True)
    assert register.value() == 0x000

    # rst_n clears all three
    register.clock((True, True))
    register.reset()
    assert register.value() == 0 and register.work == 0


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
    (test_half_step_every_shift, dict(offset=-1)),
    (test_rounding_into_clip, dict(threshold_error=1)),
    (test_saturation_count_per_sweep, dict(limit=256)),
    (test_abort_keeps_saturation, dict(kept=False)),
    (test_saturation_tone, dict(level=150)),
    (test_power_clip_not_counted, dict(power_offset=16)),
    (test_envelope_sweep_counts, dict(power_offset=8)),
    (test_clear_meets_saturation, dict(register_class=ClearWins)),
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
