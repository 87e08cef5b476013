"""Bit-exact spectrum search and envelope line search."""

from dataclasses import dataclass, field

import numpy as np

WORDS = 256
LANES = 8
BINS = 2048
MAX_ENTRIES = 256
SMOOTH_GAIN = (65536, 21845, 13107, 9362, 7282)


@dataclass
class SearchParams:
    """Parameters that the control unit latches for one search."""
    smooth: int = 0             # SEARCH.SMOOTH, h = 0 to 4
    threshold: int = 0          # SEARCH.THRESHOLD
    step_limit: int = 255       # SEARCH.STEP_LIMIT, 1 to 255
    base: int = 0               # BASE0 or BASE1
    source: int = 0             # written into word 0
    use_split: bool = False     # scan: apply the SPLIT rule
    keep_below: bool = False    # scan, front end 0: keep F < SPLIT
    split: int = 0              # SPLIT
    append: bool = False        # continue the table of the previous search
    kmin: int = 1               # LINE.KMIN
    decim: int = 0              # decimation of an envelope sweep
    entry: int = 0              # candidate measured by an envelope sweep


@dataclass
class SearchResult:
    memory: np.ndarray          # 256 x 8 lanes after the search
    entries: list               # the candidate table, 128-bit integers
    overflow: int               # CANDIDATES.OVERFLOW
    regions: list = field(default_factory=list)   # every region found, as dicts

    @property
    def count(self):
        return len(self.entries)

    @property
    def bins(self):
        return memory_to_bins(self.memory)

    @property
    def words(self):
        return [pack_word(row) for row in self.memory]


# MEMORY LAYOUT

def bins_to_memory(bins):
    """Bin 256k + j goes to lane k of word j."""
    bins = np.asarray(bins, dtype=np.int64)
    assert bins.shape == (BINS,)
    return bins.reshape(LANES, WORDS).T.copy()


def memory_to_bins(memory):
    return np.asarray(memory, dtype=np.int64).T.reshape(BINS).copy()


def pack_word(lanes):
    word = 0
    for lane, value in enumerate(lanes):
        word |= (int(value) & 0xFFFF) << (16 * lane)
    return word


# ENTRIES

def pack_entry(frequency=0, source=0, measured=0, timed_out=0, level=0, b3=0,
               b12=0, rolloff=0, decim=0, line_bin=0, line_decim=0,
               line_level=0):
    frequency, level, b3, b12 = int(frequency), int(level), int(b3), int(b12)
    line_bin, line_level = int(line_bin), int(line_level)
    word0 = (frequency & 0xFFFFFF) | (source << 24) | (measured << 28) | (timed_out << 29)
    word1 = (level & 0xFFFF) | ((b3 & 0x3FF) << 16)
    word2 = (b12 & 0x3FF) | ((rolloff & 0xFF) << 16) | ((decim & 0xF) << 24)
    word3 = (line_bin & 0x3FF) | ((line_decim & 0xF) << 12) | ((line_level & 0xFFFF) << 16)
    return word0 | (word1 << 32) | (word2 << 64) | (word3 << 96)


def entry_word(entry, index):
    return (entry >> (32 * index)) & 0xFFFFFFFF


def entry_frequency(entry):
    return entry & 0xFFFFFF


def entry_decimation(entry):
    return (entry >> 88) & 0xF


def mark_timed_out(entry):
    return entry | (1 << 29)


# SMOOTHING

def smooth_memory(memory, h):
    """The in-place smoothing pass over words 0 to 255, lanes side by side.

    Raw words 256-h to 255 are read first with the lanes rotated up by one (as
    the neighbours of words 0 to h-1), raw words 0 to h-1 are kept rotated
    down by one (as the neighbours of words 256-h to 255), and word j+h is read
    before smoothed word j is written.
    """
    memory = np.array(memory, dtype=np.int64)
    if h == 0:
        return memory
    gain = SMOOTH_GAIN[h]

    window = [np.roll(memory[WORDS - h + d], 1) for d in range(h)]
    kept = [np.roll(memory[d], -1) for d in range(h)]
    for j in range(h + 1):
        window.append(memory[j].copy())

    for j in range(WORDS):
        total = np.sum(window, axis=0)
        memory[j] = np.minimum((total * gain) >> 16, 0xFFFF)
        window.pop(0)
        ahead = j + h + 1
        if ahead < WORDS:
            window.append(memory[ahead].copy())
        elif ahead < WORDS + h:
            window.append(kept[ahead - WORDS])
    return memory


def smooth_direct(bins, h):
    """Circular smoothing of bin-order values, for checking the pass."""
    bins = np.asarray(bins, dtype=np.int64)
    total = np.zeros_like(bins)
    for d in range(-h, h + 1):
        total += np.roll(bins, -d)
    return np.minimum((total * SMOOTH_GAIN[h]) >> 16, 0xFFFF)


# REGIONS AND EDGES

def frequency_order(bins):
    """Values indexed by f, f standing for bin (f + 1024) mod 2048."""
    return np.roll(np.asarray(bins), -1024)


def find_regions(by_frequency, threshold):
    """(start, end) of every maximal run with s >= threshold, in f order."""
    above = np.concatenate([[False], by_frequency >= threshold, [False]])
    change = np.flatnonzero(above[1:] != above[:-1])
    return list(zip(change[0::2], change[1::2] - 1))


def edge_distance(bins, peak_bin, level, direction, limit):
    steps = np.arange(1, limit + 1)
    values = bins[(peak_bin + direction * steps) % BINS]
    below = np.flatnonzero(values < level)
    return int(below[0]) + 1 if below.size else limit


def measure_region(bins, by_frequency, start, end, params):
    start, end = int(start), int(end)
    segment = by_frequency[start:end + 1]
    peak_f = start + int(np.argmax(segment))
    peak_level = int(by_frequency[peak_f])
    peak_bin = (peak_f + 1024) % BINS

    l3 = edge_distance(bins, peak_bin, peak_level >> 1, -1, params.step_limit)
    r3 = edge_distance(bins, peak_bin, peak_level >> 1, 1, params.step_limit)
    l12 = edge_distance(bins, peak_bin, peak_level >> 4, -1, params.step_limit)
    r12 = edge_distance(bins, peak_bin, peak_level >> 4, 1, params.step_limit)

    b3 = l3 + r3 - 1
    b12 = l12 + r12 - 1
    centre = 2 * peak_f + r3 - l3
    frequency = (params.base + centre - 2048) & 0xFFFFFF
    rolloff = min(255, ((b12 - b3) * 256) // b3)
    decim = max(d for d in range(11) if (b12 << d) <= 1024)
    return dict(start=start, end=end, peak_f=peak_f, peak_bin=peak_bin,
                level=peak_level, l3=l3, r3=r3, l12=l12, r12=r12, b3=b3,
                b12=b12, centre=centre, frequency=frequency, rolloff=rolloff,
                decim=decim)


def kept_by_split(frequency, params):
    if not params.use_split:
        return True
    if params.keep_below:
        return frequency < params.split
    return frequency >= params.split


# SEARCHES

def search_spectrum(spectrum, params, entries=None, overflow=0):
    """Search of a spectrum sweep.

    spectrum: the 2048 averaged bins in bin order, or the 256 x 8 memory.
    params: SearchParams. entries, overflow: the table of the previous search,
    continued when params.append is set.

    Returns a SearchResult: the spectrum memory after the search (smoothed in
    place), the candidate table as 128-bit entries, and the overflow count.
    """
    spectrum = np.asarray(spectrum, dtype=np.int64)
    memory = bins_to_memory(spectrum) if spectrum.shape == (BINS,) else spectrum.copy()
    memory = smooth_memory(memory, params.smooth)
    bins = memory_to_bins(memory)
    by_frequency = frequency_order(bins)

    if params.append:
        table = list(entries or [])
    else:
        table = []
        overflow = 0

    regions = []
    for start, end in find_regions(by_frequency, params.threshold):
        region = measure_region(bins, by_frequency, start, end, params)
        region["kept"] = kept_by_split(region["frequency"], params)
        regions.append(region)
        if not region["kept"]:
            continue
        if len(table) >= MAX_ENTRIES:
            overflow = min(overflow + 1, 0xFFFF)
            continue
        table.append(pack_entry(frequency=region["frequency"],
                                source=params.source, level=region["level"],
                                b3=region["b3"], b12=region["b12"],
                                rolloff=region["rolloff"], decim=region["decim"]))
    return SearchResult(memory=memory, entries=table, overflow=overflow,
                        regions=regions)


def search_line(spectrum, params, entries=None, overflow=0):
    """Line search of an envelope sweep.

    spectrum: the 2048 averaged bins in bin order, or the 256 x 8 memory,
    left unsmoothed. Over bins params.kmin to 1023 the first (lowest) bin of
    highest level is the line. It is written into word 3 of entry
    params.entry with the sweep's decimation params.decim, and the entry's
    measured bit is set. entries: the candidate table (an entry beyond its
    end is created with source 2, as a plain envelope sweep does).

    Returns a SearchResult with the unchanged memory and the updated table.
    """
    spectrum = np.asarray(spectrum, dtype=np.int64)
    memory = bins_to_memory(spectrum) if spectrum.shape == (BINS,) else spectrum.copy()
    bins = memory_to_bins(memory)
    assert 0 <= params.kmin <= 1023
    span = bins[params.kmin:1024]
    line_bin = params.kmin + int(np.argmax(span))
    line_level = int(bins[line_bin])

    table = list(entries or [])
    while len(table) <= params.entry:
        table.append(pack_entry(source=2))
    keep = (1 << 96) - 1
    word3 = (line_bin & 0x3FF) | ((params.decim & 0xF) << 12) | ((line_level & 0xFFFF) << 16)
    table[params.entry] = (table[params.entry] & keep) | (1 << 28) | (word3 << 96)
    result = SearchResult(memory=memory, entries=table, overflow=overflow)
    result.line = (line_bin, line_level)
    return result
