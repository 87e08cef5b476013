"""Sweeps and scans at the level of frames and results."""

from dataclasses import dataclass, field

import numpy as np

import datapath
import fft
import search
import tables

FRAME = 2048
NEVER = None                  # a tune request that is never accepted


@dataclass
class Config:
    """Register settings that a sweep or scan uses."""
    dw: int = 16                # DATA_WIDTH
    fft_scale: int = 0x7FF      # SCALING.FFT_SCALE
    power_offset: int = 0       # SCALING.POWER_OFFSET
    average_shift: int = 0      # SCALING.AVERAGE_SHIFT
    frames: int = 1             # N of a spectrum sweep (SWEEP.FRAMES + 1)
    continuous: bool = False    # SWEEP.CONTINUOUS
    smooth: int = 0             # SEARCH.SMOOTH
    step_limit: int = 255       # SEARCH.STEP_LIMIT
    threshold: int = 0          # SEARCH.THRESHOLD
    kmin: int = 1               # LINE.KMIN
    line_frames: int = 1        # N of an envelope sweep (LINE.FRAMES + 1)
    tune_timeout: int = 0       # TUNE_TIMEOUT, 0 waits for ever
    settle: int = 0             # SETTLE
    base0: int = 0              # BASE0
    base1: int = 0              # BASE1
    split: int = 0              # SPLIT
    revision: str = "base"      # "base", "eco1" (rounding) or "eco2" (rounding and SATURATION)
    window: list = None         # 1024 coefficients, None for the default


@dataclass
class Statistics:
    fft_saturated: int = 0      # values clamped inside the FFT
    bins_saturated: int = 0     # last-frame results clipped to 0xFFFF
    frames: int = 0             # frames averaged
    last_saturated: int = 0     # saturated bins of the latest last frame
    saturated: bool = False     # any saturated bin so far

    def saturation_word(self, revision):
        """SATURATION as the host reads it after the latest sweep."""
        return datapath.saturation_word(revision, self.last_saturated, self.saturated)


@dataclass
class Outcome:
    memory: np.ndarray          # spectrum memory after the last search
    entries: list               # candidate table
    overflow: int
    statistics: Statistics = field(default_factory=Statistics)
    requests: list = field(default_factory=list)    # (frequency, delay) in issue order
    spectra: list = field(default_factory=list)     # averaged spectra, bin order, before search

    @property
    def count(self):
        return len(self.entries)


def average_frames(i, q, source, envelope, frames, config, statistics):
    """Run `frames` frames through input stage, FFT, power and averager.

    i, q: port values of at least frames x 2048 samples of the source, frame
    0 first. Returns the 2048 results of the last frame in bin order.
    """
    window = tables.window_full(config.window)
    count = frames * FRAME
    i = np.asarray(i[:count], dtype=np.int64).reshape(frames, FRAME)
    q = np.asarray(q[:count], dtype=np.int64).reshape(frames, FRAME)
    x_re, x_im = datapath.input_stage(i, q, source, envelope, config.dw, window)
    clamped = [0]
    y_re, y_im = fft.fft_frame(x_re, x_im, config.fft_scale, config.dw, clamped)
    statistics.fft_saturated += clamped[0]
    p = datapath.power(fft.to_bin_order(y_re), fft.to_bin_order(y_im),
                       config.power_offset)

    sums = None
    out = None
    for frame in range(frames):
        first = frame == 0
        last = frame == frames - 1
        sums, out, saturated = datapath.average(sums, p[frame], first, last,
                                                config.average_shift,
                                                config.revision)
        statistics.bins_saturated += saturated
    statistics.last_saturated = saturated
    statistics.saturated = statistics.saturated or saturated > 0
    statistics.frames += frames
    return out


def spectrum_params(config, source, scan):
    return search.SearchParams(
        smooth=config.smooth, threshold=config.threshold,
        step_limit=config.step_limit,
        base=config.base1 if source == datapath.SOURCE_FE1 else config.base0,
        source=source, use_split=scan,
        keep_below=scan and source == datapath.SOURCE_FE0,
        split=config.split, append=scan and source == datapath.SOURCE_FE1)


def run_sweep(config, source, envelope, i, q, sweeps=1):
    """A plain sweep (continuous when sweeps > 1), with no dropped frame.

    Each sweep averages its own N frames and is searched. A plain envelope
    sweep writes its line into entry 0, which it creates with source 2 and
    decimation 0, so the table then holds that one entry. Returns an Outcome
    whose memory and table are those after the last search.
    """
    frames = config.frames
    statistics = Statistics()
    outcome = None
    spectra = []
    for sweep in range(sweeps):
        begin = sweep * frames * FRAME
        out = average_frames(i[begin:], q[begin:], source, envelope, frames,
                             config, statistics)
        spectra.append(out)
        if envelope:
            params = search.SearchParams(kmin=config.kmin, decim=0, entry=0)
            result = search.search_line(out, params, entries=[])
        else:
            result = search.search_spectrum(out, spectrum_params(config, source, False))
        outcome = Outcome(memory=result.memory, entries=result.entries,
                          overflow=result.overflow)
    outcome.statistics = statistics
    outcome.spectra = spectra
    return outcome


def check_margin(delay, timeout, margin):
    """Refuse a ready delay within `margin` clocks of a time-out boundary."""
    if delay is NEVER or timeout == 0:
        return
    for multiple in range(1, delay // timeout + 2):
        if abs(delay - multiple * timeout) < margin:
            raise ValueError(f"ready delay {delay} too close to {multiple} x {timeout}")


def run_scan(config, fe0, fe1, channel, tune_plan, margin=64):
    """A scan: both half-band sweeps, the SPLIT rule, then the candidate loop.

    fe0, fe1: (i, q) of each front end from its sweep's sample 0. channel:
    maps a tune frequency to the (i, q) stream that the channelizer gives
    after accepting it, from the envelope sweep's sample 0. tune_plan: ready
    delays in clocks (or NEVER) for the requests in the order issued.
    """
    statistics = Statistics()
    spectra = []
    result = front_end_search(config, fe0, fe1, statistics, spectra)
    loop = candidate_loop(config, result.entries, channel, tune_plan, statistics, margin)
    memory = result.memory if loop.memory is None else loop.memory
    spectra += loop.spectra
    return Outcome(memory=memory, entries=loop.entries, overflow=result.overflow,
                   statistics=statistics, requests=loop.requests, spectra=spectra)


def front_end_search(config, fe0, fe1, statistics=None, spectra=None):
    """The two half-band sweeps of a scan and their searches with SPLIT."""
    if statistics is None:
        statistics = Statistics()
    if spectra is None:
        spectra = []
    out = average_frames(fe0[0], fe0[1], datapath.SOURCE_FE0, False,
                         config.frames, config, statistics)
    spectra.append(out)
    result = search.search_spectrum(out, spectrum_params(config, datapath.SOURCE_FE0, True))
    out = average_frames(fe1[0], fe1[1], datapath.SOURCE_FE1, False,
                         config.frames, config, statistics)
    spectra.append(out)
    result = search.search_spectrum(out, spectrum_params(config, datapath.SOURCE_FE1, True),
                                    entries=result.entries, overflow=result.overflow)
    return result


def candidate_loop(config, entries, channel, tune_plan, statistics=None, margin=64):
    """Tune requests and envelope sweeps for every entry of the table.

    A request whose delay exceeds TUNE_TIMEOUT times out its candidate. The
    following candidates wait for the same request, each timing out when its
    own wait exceeds TUNE_TIMEOUT. The late acceptance starts nothing, and
    the first candidate still waiting after it issues the next request.

    Returns an Outcome whose memory is that of the last envelope sweep (None
    when no candidate was measured) and whose entries carry the measured and
    timed-out bits and the lines.
    """
    if statistics is None:
        statistics = Statistics()
    entries = list(entries)
    memory = None
    spectra = []

    plan = list(tune_plan)
    requests = []
    timeout = config.tune_timeout
    now = 0
    accept_at = None            # acceptance time of a request left outstanding
    index = 0
    while index < len(entries):
        if accept_at is None:
            entry = entries[index]
            frequency = search.entry_frequency(entry)
            decim = search.entry_decimation(entry)
            if not plan:
                raise ValueError("tune plan has fewer requests than the scan issues")
            delay = plan.pop(0)
            check_margin(delay, timeout, margin)
            requests.append((frequency, delay))
            if delay is not NEVER and (timeout == 0 or delay <= timeout):
                i, q = channel[frequency]
                out = average_frames(i, q, datapath.SOURCE_CHANNELIZER, True,
                                     config.line_frames, config, statistics)
                spectra.append(out)
                params = search.SearchParams(kmin=config.kmin, decim=decim, entry=index)
                line = search.search_line(out, params, entries=entries)
                memory = line.memory
                entries = line.entries
                now = 0
                index += 1
                continue
            if timeout == 0:
                raise ValueError("a request that is never accepted stalls a scan without a time-out")
            entries[index] = search.mark_timed_out(entries[index])
            now = timeout
            accept_at = float("inf") if delay is NEVER else delay
            index += 1
            continue

        # waiting for a request that an earlier candidate issued
        if accept_at - now > timeout:
            entries[index] = search.mark_timed_out(entries[index])
            now += timeout
            index += 1
        else:
            accept_at = None

    return Outcome(memory=memory, entries=entries, overflow=0,
                   statistics=statistics, requests=requests, spectra=spectra)
