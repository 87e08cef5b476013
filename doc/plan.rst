Launeddas-BSE specification
===========================

Launeddas-BSE is the blind-scan spectrum engine of the set-top demodulator
chip. It takes one of three complex sample streams, windows it, runs a
2048-point streaming FFT at one sample per clock, forms 16-bit bin power,
averages 1 to 256 frames and searches the averaged spectrum for carriers. For
each carrier found it retunes the chip channelizer, takes the squared envelope
of the channelizer output through the same FFT path and reads the symbol rate
off the envelope's spectral line. Results land in a 256-entry candidate table
that the host reads over the register port.

The block is one flat level, ``bse``, in ASAP7 with 18 SRAM macros. The
sizing parameter ``DATA_WIDTH`` (DW below) is the number of bits of each I or
Q component from the window to the bin power. It may be 14, 15 or 16. Macros
and throughput do not change with it. We build the block at DW 14, the
width in that range that comes nearest the planned 50,000 cells, because the
first synthesis at DW 16 counted 91,661. Ports and registers, and the rules where
requests meet, are in the interface specification.

Data path
---------

Every stream inside the ``clk`` domain carries ``valid`` and ``sof`` (sample
or bin 0 of a frame). Nothing inside the engine can push back on the front
end, so every unit takes one sample per clock when ``valid`` is high and holds
when it is low. The FFT counts samples, not clocks, so a decimated channelizer
stream runs through the same pipeline.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - macros
   * - input stage
     - ``bse_input``
     - window, 1 x fakeram_256x64
   * - FFT
     - ``bse_fft``
     - delay lines, 7 x fakeregfile_128x64 and 2 x fakeregfile_64x64;
       twiddles, 2 x fakeram7_256x32
   * - bin power
     - ``bse_power``
     - none
   * - averager
     - ``bse_average``
     - 4 x fakeram_256x64
   * - search
     - ``bse_search``
     - spectrum and candidates, 2 x fakeram_256x128
   * - control
     - ``bse_control``
     - none
   * - register bridge
     - ``bse_bridge``
     - none

Arithmetic
~~~~~~~~~~

All rules below are exact, and the reference model in ``model/`` follows
them bit for bit. ``>>>`` is an arithmetic shift right (floor), ``sat_W(x)``
clamps ``x`` to the signed range of ``W`` bits, and ``bitrev_n`` reverses the
low ``n`` bits of an index.

Source select and envelope
  Front-end samples (12 bits) are placed at the top of the DW-bit word:
  ``x = s << (DW - 12)``. Channelizer samples (16 bits) keep their top DW
  bits: ``x = s >>> (16 - DW)``. In an envelope sweep the input is the
  channelizer's squared envelope, ``re = (i*i + q*q) >> (33 - DW)`` with
  ``i``, ``q`` the 16-bit port values, and ``im = 0``. The result is at most
  ``2^(DW-2)``, so it needs no clamp.

Window
  The window holds 1024 unsigned 16-bit coefficients ``w[m]`` (Q16, 0 to
  65535) for sample ``n`` of a frame at ``m = n`` for ``n < 1024`` and
  ``m = 2047 - n`` otherwise. Coefficient ``m`` is bits ``16*(m%4)+15 ..
  16*(m%4)`` of window word ``m/4``. Both components are weighted as
  ``y = (x*w[m] + 2^15) >>> 16``.

FFT structure
  The FFT is a radix-2^3 single-path delay feedback pipeline of 11 radix-2
  decimation-in-frequency stages. Stage ``s`` (1 to 11) pairs samples
  ``2^(11-s)`` apart: with ``a`` the earlier and ``b`` the later sample of a
  pair it gives ``a + b`` in place of ``a`` and ``a - b`` in place of ``b``.
  The sum is formed in DW+1 bits, shifted by ``>>> 1`` when bit ``s-1`` of
  ``FFT_SCALE`` is set, and then clamped with ``sat_DW``. Output leaves in
  bit-reversed order: output sample ``i`` of a frame is bin ``bitrev_11(i)``.

Twiddle factors
  Every rotation is a complex multiply by a coefficient ``(wr, wi)`` in Q15
  (17-bit signed, 1.0 = 32768), ``re' = sat_DW((x*wr - y*wi + 2^14) >>> 15)``
  and ``im' = sat_DW((x*wi + y*wr + 2^14) >>> 15)``. Cheaper circuits are
  used where the coefficient is trivial, and with the twiddle tables loaded
  as below the result is always this one.
  With ``t`` the position of a sample in its frame (0 to 2047, bit 10 the
  highest) the rotations are, after the butterfly of stage ``s``:

  - group stages 1, 4, 7, 10 (first of a group): by ``-j = (0, -32768)`` where
    the two top bits of the group's field are both 1, that is ``t[10:9]`` after
    stage 1, ``t[7:6]`` after stage 4, ``t[4:3]`` after stage 7 and ``t[1:0]``
    after stage 10;
  - group stages 2, 5, 8: by ``W8^e`` with ``e = t[k] * (t[k+2] + 2*t[k+1])``
    where ``k`` is 8, 5 and 2; ``W8^0 = (32768, 0)``,
    ``W8^1 = (23170, -23170)``, ``W8^2 = (0, -32768)``,
    ``W8^3 = (-23170, -23170)``;
  - group stage 3: by ``W2048^e`` with ``e = t[7:0] * (t[10] + 2*t[9] + 4*t[8])``
    (multiplier A);
  - group stage 6: by ``W256^e`` with ``e = t[4:0] * (t[7] + 2*t[6] + 4*t[5])``
    (multiplier B);
  - group stage 9: by ``W32^e`` with ``e = t[1:0] * (t[4] + 2*t[3] + 4*t[2])``
    (the W32 multiplier, coefficients from constants).

  ``WN^e = (round(32768*cos(2*pi*e/N)), round(-32768*sin(2*pi*e/N)))``,
  with Python's ``round`` on the exact value.

Twiddle tables
  Table A (multiplier A) holds one octant of W2048: row ``r`` (0 to 255) holds
  ``C[r] = round(32768*cos(2*pi*r/2048))`` in bits 15..0 and
  ``S[r] = round(32768*sin(2*pi*r/2048))`` in bits 31..16, both unsigned
  (``C[0]`` is 0x8000). For ``e`` in 0 to 2047 with ``q = e >> 9`` and
  ``r = e & 511``, ``(c, s) = (C[r], S[r])`` for ``r < 256``,
  ``(0x5A82, 0x5A82)`` for ``r = 256`` (the constant selected in logic, since
  the table has no row 256) and ``(S[512-r], C[512-r])`` for ``r > 256``.
  The coefficient is then ``(c, -s)`` for ``q = 0``, ``(-s, -c)`` for 1,
  ``(-c, s)`` for 2 and ``(s, c)`` for 3. This equals the ``W2048^e`` above
  for every ``e``. Row 0 of table A is read for exponents 0, 512, 1024 and
  1536 like any other row. Table B (multiplier B) holds W256 whole: row ``e`` holds
  ``wr`` in bits 15..0 and ``wi`` in bits 31..16, signed, with the exponent-0
  factor ``(32768, 0)`` a constant in logic, because 32768 does not fit; row
  0 is never read (the host may load it with zero). Row 192 would need
  ``wi = +32768`` and is loaded as 0x8000, which multiplier B never reads,
  because no product of its exponent fields equals 192. The host loads both
  tables and the window after reset. The window used by the test cases is a
  Hann window, ``w[m] = round(65535 * sin^2(pi*(m + 0.5)/2048))``.

Bin power
  ``p = min((re*re + im*im) >> POWER_OFFSET, 0xFFFF)`` with ``POWER_OFFSET``
  0 to 16 (reference detector, magnitude estimator section: squared
  magnitude, a window of bits kept above a programmable offset). The sum is
  at most ``2^(2*DW-1)``, so at DW 14 an offset of 12 keeps its top 16 bits
  and the reset value of 16 keeps 12.

Averager
  For a frame tagged ``first``: ``sum = p``. Otherwise
  ``sum = min(mem + p, 0xFFFFFF)``. A frame tagged ``last`` gives
  ``out = min(sum >> AVERAGE_SHIFT, 0xFFFF)`` (sum including the last frame)
  with ``AVERAGE_SHIFT`` 0 to 8, and does not write the sum back (reference
  detector, averaging memory section: sums held in memory, power-of-two
  division on the last frame). With 16-bit power and at most 256 frames a sum
  reaches at most 0xFFFF00, so the 24-bit clamp is never active in the base
  design. A saturated bin (ECO 2) is one whose ``(sum + half) >> shift``
  exceeds 0xFFFF, ``half`` being 0 in the base design.

Memory layouts
~~~~~~~~~~~~~~

- Delay lines of stages 1 to 5 (1024, 512, 256, 128 and 64 samples) are in
  1R1W macros, two complex samples to a 64-bit word: stage 1 in four
  128x64, stage 2 in two, stage 3 in one, stage 4 in one 64x64 and stage 5
  in one 64x64, half used. A sample takes 32 bits, ``re`` in the low 16 and
  ``im`` in the high 16, each in the low DW bits of its half with the rest
  zero (bits 13..0 and 29..16 at DW 14). Stages 6 to 11 (63 samples in
  all) are flip-flops.
- Averager: bins ``b`` and ``b+1024`` share word ``b`` (0 to 1023), sum of
  ``b`` in bits 23..0 and of ``b+1024`` in bits 47..24; bank = ``b[9:8]``,
  row = ``b[7:0]``. In bit-reversed order the two bins leave the FFT back to
  back (output samples ``2m`` and ``2m+1``, ``b = bitrev_10(m)``).
- Spectrum: bin ``256*k + j`` is lane ``k`` (bits ``16k+15 .. 16k``) of word
  ``j``. Output samples ``8m .. 8m+7`` of a last frame fill word
  ``bitrev_8(m)``, lane ``bitrev_3(i % 8)``, so the writer writes whole words.
- Candidates: one 128-bit word an entry, in the order found (see below).

Frame tags and flush
~~~~~~~~~~~~~~~~~~~~

Each frame that enters the FFT carries the tags ``first``, ``last`` and
``discard``, pushed into a two-entry queue beside the FFT when its sample 0
enters and popped when its bin 0 leaves. Bins that leave while the queue is
empty (after reset or abort) are discarded. The averager ignores bins of a
``discard`` frame. A streaming FFT gives out frame ``f`` while frame ``f+1``
goes in, so after the last frame of a sweep the input stage feeds 2,048 zero
samples, one a clock, tagged ``discard``, unless the next sweep, of the same
source and mode, starts at once. Bins of a frame leave in lock step with the
samples of the following frame, ``P`` clocks after them (``P`` is the FFT's
pipeline depth beyond the one-frame latency).

Sweep and drop rule
~~~~~~~~~~~~~~~~~~~

A sweep runs ``N`` frames (``SWEEP.FRAMES + 1``) of one source and mode. Its
last frame writes the spectrum memory, and the search runs on it while the
next sweep accumulates. The spectrum memory is busy from the moment a last
frame is accepted at the input until the search on it ends. The input stage
decides at each frame boundary: when the next frame would be a last frame and
the spectrum memory is busy, it marks that frame ``discard``, counts one
dropped frame (``DROP_COUNT``, interrupt ``DROP``) and decides again at the
next boundary, where the sums of the first ``N-1`` frames are still held.

A last frame accepted at clock 0 leaves the FFT from ``2048 + P`` and is
written by ``4096 + P + Q`` (``Q`` is the latency from the FFT output to the
last spectrum write), and its search then takes up to ``T_search`` clocks. The
next last frame is judged at clock ``N * 2048``, so a sweep of ``N`` frames
drops nothing at full input rate when ``(N - 2) * 2048 - P - Q >= T_search``.

Sample timing at the pins
~~~~~~~~~~~~~~~~~~~~~~~~~

Clock edges are counted at the ports: a sample is presented at edge ``t``
when its ``valid`` is high at that rising edge of ``clk``.

- A ``SWEEP`` or ``SCAN`` command takes effect within 16 clocks of the
  ``reg_ack`` that completes its write. Sample 0 of the first sweep is the
  first sample of its source presented after that.
- When a sweep follows one of the same source and mode at once (a continuous
  sweep), its sample 0 is the next sample of the source after the last
  sample of the previous sweep.
- Otherwise the 2,048 flush samples take the edges ``t+1`` to ``t+2048``
  after the edge ``t`` of the last sample of the last frame, and the next
  sweep's sample 0 is the first sample of its source presented at
  ``t+2049`` or later.
- In a scan, sample 0 of an envelope sweep is the first channelizer sample
  presented at ``t0 + SETTLE`` or later, where ``t0`` is the edge at which
  ``ch_tune_valid`` and ``ch_tune_ready`` are both high. A ``SETTLE`` of 0
  acts as 1, since the sample at ``t0`` itself is never taken.
- A dropped frame is a whole frame of the source, marked ``discard``; the
  next frame starts with the next sample.

Latencies and the search budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The input stage takes 9 clocks from a sample at the pins to the FFT input.
- The FFT gives bin ``i`` of frame ``f`` 43 clocks after sample ``i`` of
  frame ``f+1`` enters (``P = 43``): an input register, 11 butterflies, four
  -j rotations of one clock, three W8 rotations of four clocks and three
  multipliers of five clocks each. A multiplier's first clock only copies
  its operands into registers placed beside the partial products.
- Bin power takes 3 clocks, and the last spectrum word is written 8 clocks
  after the last bin leaves the FFT (``Q = 8``).
- The search takes ``T = S(h) + 2062 + sum(a + b + 12)`` clocks from the last
  spectrum write, with ``S(h) = 518 + 4h`` for smoothing (0 for ``h = 0``),
  2,062 clocks for the region pass, and for each region that is walked its
  left and right stepping distances ``a`` and ``b``. A region is walked only
  when its candidate can still be kept, so at most 256 are walked in a plain
  sweep. The worst case at ``SMOOTH`` 4 and ``STEP_LIMIT`` 128 is
  ``534 + 2062 + 256 * 268 = 71,204`` clocks (at ``STEP_LIMIT`` 255,
  136,228). At ``STEP_LIMIT`` 1 a walk reads no bin, and the search can end
  up to 6 clocks a walked region before ``T``. The line search of an
  envelope sweep takes 263 to 266 clocks.
- The no-drop condition ``(N - 2) * 2048 - 51 >= 71,204`` gives ``N = 37``
  at the reset value of ``STEP_LIMIT``, and the sustained workload runs at
  that N. In a scan the front end 0 search runs with the ``SPLIT`` rule,
  which can walk up to ``256 + 64`` regions (88,356 clocks), so a scan at
  that N may drop a front end 1 last frame. It is then counted and taken
  again at the next frame boundary.

Search
~~~~~~

The search starts when the spectrum writer has written word 255 of a last
frame. In a spectrum sweep it runs, in order:

1. Smoothing, in place: ``s[b] = (sum of raw[(b+d) mod 2048] for d = -h..h) *
   K[h] >> 16`` with ``h = SEARCH.SMOOTH`` (0 to 4) and
   ``K = 65536, 21845, 13107, 9362, 7282``, clamped to 0xFFFF (only h = 4
   can exceed it, by one). Neighbours are taken modulo 2048
   in every step, so the windows of words 0 to h-1 reach into words 256-h to
   255 of the lane below (lane 0 takes lane 7), and those of words 256-h to
   255 reach into words 0 to h-1 of the lane above. The pass first reads raw
   words 256-h to 255 with the lanes rotated up by one, keeps raw copies of
   words 0 to h-1 for the end of the pass (rotated down by one), and then
   reads word ``j+h`` before it writes smoothed word ``j``. ``h = 0`` skips
   the pass.
2. Regions, in frequency order: index ``f`` = 0 to 2047 stands for bin
   ``(f + 1024) mod 2048`` (lane 4 word 0 first). A region is a maximal run of
   consecutive ``f`` with ``s >= SEARCH.THRESHOLD``; ``f`` = 2047 and 0 are
   not joined. Its peak ``p`` is its first bin of highest level ``P``.
3. Edge stepping, from the peak outward, one bin a step, modulo 2048 (across
   lanes and DC): ``l3`` is the distance to the first bin on the left with
   ``s < P >> 1``, ``l12`` to the first with ``s < P >> 4`` (``l12 >= l3``);
   ``r3`` and ``r12`` likewise on the right. A distance stops at
   ``SEARCH.STEP_LIMIT`` if no such bin is found.
4. Record: ``B3 = l3 + r3 - 1``, ``B12 = l12 + r12 - 1``, centre in half bins
   ``c2 = 2*fp + r3 - l3`` (``fp`` the peak's frequency index), frequency
   ``F = BASE + c2 - 2048`` (24 bits, in units of ``fs/4096``), roll-off code
   ``min(255, ((B12 - B3) * 256) / B3)`` (the shared sequential divider),
   decimation ``d``, the largest of 0 to 10 with ``B12 << d <= 1024``.
   In a scan, a front-end 0 candidate is kept when ``F < SPLIT`` and a
   front-end 1 candidate when ``F >= SPLIT``; in a plain sweep every candidate
   is kept. Kept candidates are written from entry 0 on, at most 256; a region
   beyond that is counted in ``CANDIDATES.OVERFLOW`` and not written.

In an envelope sweep the search skips smoothing and regions and looks for the
line: over bins ``LINE.KMIN`` to 1023 (lanes 0 to 3) it finds the lowest bin
``k`` of highest level and writes ``k``, the decimation and the level into
word 3 of the candidate being measured and sets its measured bit, keeping its
other fields. A plain envelope sweep (not part of a scan) writes the whole of
entry 0 instead (F 0, source 2, measured, word 3 as above, words 1 and 2 zero) and
sets ``COUNT`` to 1. ``OVERFLOW`` counts kept candidates that find the table
full, not regions dropped by the ``SPLIT`` rule. A plain sweep starts the
table afresh, and the front-end 1 search of a scan appends to it.

``ABORT`` keeps ``CANDIDATES``, as it keeps the other counters, so that the
host can read the candidates of the last completed search after it, unless
the next sweep's search has started; it is the only way to end a continuous
sweep, and the tables are served only while the engine is idle. An ``ABORT``
in the middle of a search keeps the entries written so far: ``COUNT`` counts
the entry in the clock in which the search hands it to the record builder,
so when the abort drops an entry that the builder has not yet written,
``COUNT`` takes it back and names only written entries. The line search of a
plain envelope sweep writes entry 0 only at its end, so an ``ABORT`` before
that leaves the table of the search before it. Only ``rst_n`` clears
``COUNT`` and ``OVERFLOW``.

Candidate entry
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 23:0
     - frequency ``F``
   * - 0
     - 25:24
     - source (0 front end 0, 1 front end 1, 2 channelizer)
   * - 0
     - 28
     - measured (symbol rate valid)
   * - 0
     - 29
     - tune timed out
   * - 1
     - 15:0
     - peak level ``P``
   * - 1
     - 25:16
     - ``B3`` in bins
   * - 2
     - 9:0
     - ``B12`` in bins
   * - 2
     - 23:16
     - roll-off code
   * - 2
     - 27:24
     - decimation ``d`` requested
   * - 3
     - 9:0
     - line bin ``k``
   * - 3
     - 15:12
     - decimation of the envelope sweep
   * - 3
     - 31:16
     - line level

All other bits read zero. The symbol rate is ``k * fs / (2048 * 2^d)``.

Scan sequence
~~~~~~~~~~~~~

A scan runs a spectrum sweep of front end 0 and one of front end 1, both of
``SWEEP.FRAMES + 1`` frames, searches each with the ``SPLIT`` rule, and then
for each candidate in turn:

1. issues a tune request with ``ch_tune_freq = F`` and ``ch_tune_decim = d``;
2. waits for ``ch_tune_ready``; ready means that the request was accepted,
   not that the channelizer has settled;
3. ignores channelizer samples for ``SETTLE`` clocks after the acceptance;
4. runs an envelope sweep of ``LINE.FRAMES + 1`` frames of the channelizer
   stream and the line search, which writes word 3 and the measured bit.

When more than ``TUNE_TIMEOUT`` (non-zero) clocks pass without acceptance, the
candidate is marked timed out and not measured, the ``TUNE_TIMEOUT``
interrupt event is raised and the scan goes on. ``ch_tune_valid`` and its
payload stay unchanged until the request is accepted: the next candidates
wait for that (each with its own time-out, and marked alike if it passes), no
new request is issued meanwhile, and the late acceptance starts no sweep. The
scan ends with ``SCAN_DONE``.

Unit boundaries
---------------

All units run on ``clk`` (gated inside each unit by ``bse_clock_gate``) and
take ``rst`` (the synchronized ``clk`` reset, active high) and ``abort`` (the
``ABORT`` command, one clock), which clears the same state as ``rst`` except
the configuration copies and the counters that the host reads (in the search,
``COUNT`` and ``OVERFLOW``). ``test_enable`` is ``scan_en`` for the clock gates.
Table ports (``tbl_*``) serve the host and are used only while the engine is
idle: ``tbl_req`` is one clock with ``tbl_we``, ``tbl_addr`` and
``tbl_wdata``, and the unit answers with ``tbl_ack`` for one clock and
``tbl_rdata`` a fixed number of clocks later (at most 4).

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
   * - pins
     - ``bse_input``
     - ``fe0_*``, ``fe1_*``, ``ch_valid``, ``ch_i``, ``ch_q``, registered at
       the pins inside the unit
   * - ``bse_control``
     - ``bse_input``
     - sweep command: ``cmd_valid`` (level until ``cmd_accept``),
       ``cmd_source[1:0]``, ``cmd_envelope``, ``cmd_frames[7:0]`` (N-1),
       ``cmd_settle[15:0]``
   * - ``bse_input``
     - ``bse_control``
     - ``cmd_accept`` (one clock, registered, in the clock after the command
       is taken), ``last_accepted``
       (one clock, at sample 0 of an accepted last frame), ``drop`` (one
       clock), ``input_idle`` (no sweep, settle or flush in progress)
   * - ``bse_search``
     - ``bse_input``
     - ``search_done`` (one clock), which ends the spectrum-busy state
   * - ``bse_input``
     - ``bse_fft``
     - ``x_valid``, ``x_re[DW-1:0]``, ``x_im[DW-1:0]``, ``x_sof``, and
       ``x_first``, ``x_last``, ``x_discard`` valid with ``x_sof``
   * - ``bse_fft``
     - ``bse_power``
     - ``y_valid``, ``y_re``, ``y_im``, ``y_index[10:0]`` (output sample
       index, bin ``bitrev_11`` of it), ``y_first``, ``y_last``,
       ``y_discard`` (held for the frame; discard also while no tag is
       queued), ``fft_saturated`` (one clock)
   * - ``bse_power``
     - ``bse_average``
     - ``p_valid``, ``p_power[15:0]``, ``p_index[10:0]``, ``p_first``,
       ``p_last``, ``p_discard``
   * - ``bse_average``
     - ``bse_search``
     - spectrum write: ``spec_we``, ``spec_addr[7:0]``,
       ``spec_wdata[127:0]``; ``spec_done`` (one clock, after the write of
       the last word of a last frame)
   * - ``bse_control``
     - ``bse_search``
     - search parameters latched at ``last_accepted``: ``envelope``,
       ``source[1:0]``, ``base[23:0]``, ``split[23:0]``, ``use_split``,
       ``keep_below`` (front end 0 of a scan), ``append``, ``entry[7:0]``
       (candidate measured), ``decim[3:0]``, ``smooth[2:0]``,
       ``step_limit[7:0]``, ``threshold[15:0]``, ``kmin[9:0]``
   * - ``bse_search``
     - ``bse_control``
     - ``search_busy``, ``search_done``, ``cand_count[8:0]``,
       ``cand_overflow[15:0]``; entry port ``ent_req``, ``ent_we``,
       ``ent_index[7:0]``, ``ent_wdata[127:0]``, ``ent_ack``,
       ``ent_rdata[127:0]`` (idle search only)
   * - ``bse_control``
     - ``bse_bridge``
     - ``acc_done`` (one clock), ``acc_rdata[31:0]``, ``irq_level``
   * - ``bse_bridge``
     - ``bse_control``
     - ``acc_valid`` (one clock), ``acc_we``, ``acc_addr[15:0]``,
       ``acc_wdata[31:0]``

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period (``func``)
     - period (``shift``)
     - domain
   * - ``clk``
     - ``clk`` (west)
     - 1.000 ns
     - 10.000 ns
     - everything but the bus half of the bridge
   * - ``reg_clk``
     - ``reg_clk`` (north)
     - 4.000 ns, asynchronous to ``clk``
     - 10.000 ns
     - bus half of the bridge and the ``reg_irq`` register

In ``func`` both ``scan_en`` and ``test_mode`` are 0; in ``shift`` both are
1. Setup is signed off at SS (0.63 V, 100 C) and hold at FF, with 30 ps of
setup and 8 ps of hold uncertainty and 5% on-chip variation early and late
(10% on the macros, whose Liberty is typical only). TT is the corner for power
and IR drop.

Each domain has its own active-low reset, ``rst_n`` for ``clk`` and
``reg_rst_n`` for ``reg_clk``. Each reset is taken into the domains that need
it by ``bse_reset_sync``: a two-stage synchronizer that asserts
asynchronously and releases on the clock, followed by two plain flip-flops,
so that logic and clock-gate enables see a reset that is asserted and
released on clock edges and is timed like any other path. Four instances
exist: ``rst_n`` into ``clk`` (the logic reset) and into ``reg_clk`` (seen by
the bus half), and ``reg_rst_n`` into ``reg_clk`` (the bus-half reset) and
into ``clk`` (seen by the ``clk`` half of the bridge). Every other flip-flop
uses a synchronized reset synchronously, or none where its data is qualified
by ``valid``, so that all of them map to scan flops.

What a reset of one domain alone does:

- ``rst_n`` alone aborts any sweep or scan, returns the registers to their
  reset values, drops ``ch_tune_valid`` and ``reg_irq`` and leaves memory
  contents as they were, but undefined to the host. While it is asserted the
  bus half never raises ``reg_ack`` and keeps a pending request, so an access
  cut by it is performed after the reset ends. No input stream is taken while
  the ``clk`` logic is in reset.
- ``reg_rst_n`` alone clears the bus half and drops ``reg_ack``. The ``clk``
  half abandons an access in progress and its wait for the interrupt level,
  so an access cut by it may or may not have been performed. After the reset
  the bus half takes no new request until the ``clk`` half reports idle.

Clock gating
~~~~~~~~~~~~

Clock gates sit behind ``bse_clock_gate``, an ``ICGx1_ASAP7_75t_R`` with its
test enable on ``scan_en``. There is one for each FFT stage and each macro
delay line, enabled by that stage's input ``valid``, and one each for the
input stage, the averager, the search and the table logic, enabled while that
unit has work. Because resets are synchronous, every gate is open while its
domain's synchronized reset is asserted, or a stage stalled in a ``valid`` gap
would keep its counters through a reset.

Scan
~~~~

Every flip-flop is a scan flop except the 20 listed below. The flow swaps
the flip-flops for scan flops after synthesis and stitches them by location
after global placement into 16 chains on ``clk`` (``scan_in[15:0]`` to
``scan_out[15:0]``, 997 or 998 flip-flops each) and one on ``reg_clk`` (bit
16, 94 flip-flops). The kit's scan flop has an inverted output, so a chain
inverts where it has an odd number of stages, and the flow writes each
chain's polarity beside its order. In the RTL the scan outputs are tied low.
The clock gates are transparent in shift through ``scan_en``.

.. list-table::
   :header-rows: 1

   * - flip-flops kept off the chains
     - count
     - reason
   * - all four stages of each reset synchronizer (``u_rst_clk``,
       ``u_rst_port_clk``, ``u_rst_reg_clk``, ``u_rst_logic_reg_clk``)
     - 16
     - The first two stages set asynchronously, which no scan flop of the kit
       can. The two that follow drive the reset of a whole domain, and a
       chain through them would let the shift pattern reset the domain in
       capture. The tester controls them through ``rst_n`` and ``reg_rst_n``.
   * - the first stage of each level synchronizer (``u_bridge.u_bus.u_sync``,
       three bits, and ``u_bridge.u_core.u_sync``)
     - 4
     - A scan mux would give the first stage a second input from its own
       domain, and the stage must see only the signal from the other clock.
       A chain therefore never ends on one either.

Verification against mutants
----------------------------

The sign-off draws single-bit mutants of the RTL and counts those that a run
of the testbench catches. The draw on the frozen RTL left four survivors.
Two of them show at the ports, and the bench now catches both. The other two
change nothing at the ports. We prove that on the module concerned with
SymbiYosys (``make proofs``, from ``checks/proofs.mk``), since the sign-off's
own proof did not decide them within its time limit.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - verdict
     - evidence
   * - 8
     - clock of the search clock gate inverted
     - caught
     - turn length in the ``scan`` run
   * - 21
     - ``u_power.stage2_valid`` set by reset and abort
     - caught
     - ``ABORT`` with the stream stopped, in the ``drops`` run
   * - 98
     - the stages 1 to 6 term of ``u_input.pipeline_busy`` stuck at 0
     - equivalent
     - ``checks/input_busy.sby``
   * - 103
     - gate enable of ``u_fft.u_rotate8`` stuck at 1
     - equivalent
     - ``checks/rotate8_gate.sby``

Rules that the bench now holds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three rules follow from the specification but were not checked before. The
first needs a figure in section Latencies and the search budget.

- A candidate's turn in a scan has an exact length. Let ``t0`` be the edge
  at which its request is taken, and let ``ch_valid`` be high in every clock
  with ``SETTLE`` at 1 or more. The next candidate's ``ch_tune_valid`` is
  then first high at the edge ``t0 + SETTLE + 2048 (N + 1) + 333``, where
  ``N`` is ``LINE.FRAMES + 1``. The last envelope sample comes at
  ``t0 + SETTLE + 2048 N - 1`` and the last flush sample 2,048 clocks
  later. The last spectrum word is written 60 clocks after that (9 + 43 + 8),
  and the next request is high 274 clocks after that write, which covers
  the line search with its entry read and rewrite, the end of the search,
  the next entry read and the request. A ``SETTLE`` of 0 acts as 1. The
  ``scan`` run measures 10,637 clocks at ``SETTLE`` 64 and ``N`` = 4 for
  each of its five turns.
- No spectrum leaves the FFT while the engine is idle, so ``FRAME_COUNT``
  holds. Every run that ends a case reads it before and after the table
  reads.
- ``ABORT`` stops a sweep for good even when the input has stopped
  halfway. The ``drops`` run stops the stream of a continuous sweep after
  sample 2046 of the frame that follows its first last frame, so the FFT
  has given out all but the last sample of that frame, and then writes
  ``ABORT``. ``STATUS.BUSY`` and ``SEARCH_BUSY`` must read 0 from the first
  read on, and the spectrum must read back as the plain sweep before wrote
  it.

Mutant 8 moves every flip-flop of the search to the falling edge. The search
still runs its own clocks in the same order, but the control unit sees each
of its outputs one clock early, so each turn is two clocks short (10,635),
one for the end of the search and one for the entry read.

Mutant 21 makes bin power give out one sample with ``p_valid`` high in the
clock after an abort, taken from its second pipeline stage. With the stream
stopped as above that sample carries index 2047 of a kept last frame, with
stale data, so the averager writes spectrum word 255 and starts a search
after the abort.

Mutant 98
~~~~~~~~~

``pipeline_busy`` in ``bse_input`` is the OR of the valid bits of stages 1
to 7 and of ``x_valid``. The mutant leaves only stage 7 and ``x_valid``. The
signal has two loads, the clock gate enable, which also contains
``state != IDLE``, and ``input_idle``, which is ANDed with ``state == IDLE``.
Both differ from the design only in a clock in which the sequencer is idle
and a sample sits in stages 1 to 6 with none in stage 7 or at ``x``.

That clock cannot occur. The sequencer enters ``IDLE`` only from reset or
abort, which clear every valid bit, or at the end of a flush, which feeds a
sample in every clock for 2,048 clocks. At that point all eight stages hold a
sample, and the samples then leave as one block that ends at ``x``, with no
new one entering while the sequencer is idle. A sample in stages 1 to 6
therefore always has another ahead of it in stage 7 or at ``x``. In every state
that the design can reach, the design and the mutant compute the same next
state, so from the same start they never part.

``checks/input_busy.sby`` proves this invariant on ``bse_input`` (DW 14) with
the ABC PDR engine, from a start of zeros, with every input free, the clock
free, the clock gate modelled by the latch of ``checks/ICGx1_ASAP7_75t_R.v``
and the window macro's read data cut free. Its task ``while_running`` checks
the same claim while the sequencer runs and must fail, which it does at the
third step. The proof cannot show that its premise is reached, because that
takes a whole frame and a flush, 4,096 clocks or more. The ``scan`` run
reaches it in 43 clocks.

Mutant 103
~~~~~~~~~~

The W8 rotator of stage 8 opens its clock gate while any of its valid bits
or ``out_valid`` is set. With the enable stuck at 1 it loads in every clock.
Its valid pipeline does not change, because a closed gate only ever holds
valid bits that would load as 0. A sample that leaves with ``out_valid``
high was loaded at four edges at which both gates were open, and
``out_saturated`` is gated by ``valid[3]``. The outputs ``out_clean``,
``out_index``, ``out_re`` and ``out_im`` therefore differ only in clocks with
``out_valid`` low, in which the design holds its last word and the mutant
shows the next one.

``checks/rotate8_gate.sby`` proves this on a miter of
``bse_fft_rotate_w8`` (DW 14, ``LOW_BIT`` 2, as ``u_rotate8``) against a copy
whose gate enable is tied to 1. Both gates use the cell's latch model, the
clock toggles in every step, inputs change at rising edges, and the start is
all zeros. Task ``valid_clocks`` proves with ABC PDR that ``out_valid`` and
``out_saturated`` agree in every step and the other outputs whenever
``out_valid`` is high. Task ``every_clock`` asks for agreement in every clock
and must fail. Yices finds ``out_im`` different at step 10. Task
``closed_gate`` ties the enable to 0 instead and must fail too, which it does
at step 12.

Nothing downstream reads rotator data in a clock without its valid bit:

- Outside reset and abort, stage 9 and the W32 coefficient register load
  link 16 data into lasting state only with ``link_valid[16]``. The output
  registers of stage 9 also load in the clock after a valid sample, but
  then with ``out_valid`` low. The same holds for the W32 multiplier,
  stage 10, the -j rotator and stage 11, so ``y_*`` differ only in clocks
  with ``y_valid`` low.
- Reset and abort open every clock gate, so at those edges the coefficient
  register and the delay lines of stages 9 to 11 can take a word from a
  clock without valid. Each valid sample loads the coefficient again before
  the multiplier uses it. A delay-line word is given out only as stale data,
  with the clean bit low, in the first frame that leaves the FFT after the
  reset or abort. The tag queue marks that frame discard, and every
  saturation flag is gated by the clean bit.
- The tag queue and the frame counter read ``y_index`` together with the
  valid bit (``frame_out``, ``spectrum_out``).
- Bin power carries its valid bits beside its data. The averager loads
  ``even_power`` and takes a pair only with ``p_valid``, writes its banks,
  the spectrum word lanes and ``bin_clipped`` only under its own valid bits,
  and the search reads ``spec_addr`` and ``spec_wdata`` only with
  ``spec_we``.

The mutant is therefore a power-saving enable whose extra loads nothing
uses.

Revisions
---------

The design is delivered in three revisions. ``bse`` is the frozen base,
``bse_eco1`` adds ECO 1 and ``bse_eco2`` adds ECO 2 on top of ECO 1. The base
RTL and scripts stay as they are, so the base can ship alone if ECO 1 is
declined. Each ECO is an RTL patch in ``eco/``, which ``make eco1_tree`` and
``make eco2_tree`` apply to a copy of the committed tree, and a script on the
routed database of the revision before it. Ports, latencies, throughput, the
search budget and the ``ID`` value are the same in all three revisions. What
the host sees of each one is listed in the interface specification, section
Revisions.

ECO 1, rounded average
~~~~~~~~~~~~~~~~~~~~~~

The base divides the sums of a last frame by ``2^AVERAGE_SHIFT`` with a plain
shift, which truncates, as in the reference detector (averaging memory
section, where the division by the number of averages is a bit shift). ECO 1
departs from the reference and rounds half up. With ``sum = mem + p`` the
frame's sum as in the base (``mem = 0`` for a frame that is also ``first``), a
frame tagged ``last`` gives

- ``half = 2^(AVERAGE_SHIFT - 1)`` for ``AVERAGE_SHIFT`` 1 to 8, and 0 for
  ``AVERAGE_SHIFT`` 0,
- ``out = min(min(mem + p + half, 0xFFFFFF) >> AVERAGE_SHIFT, 0xFFFF)``.

Frames that are not last add no half step, so the sums written back are those
of the base, and every result of a last frame is the base result or one more.
At shift 0 nothing changes. The largest sum with its half step is
``256 * 0xFFFF + 0x80 = 0xFFFF80``, so the 24-bit clamp stays inactive in
every revision, and coverage and mutants treat it as in the base.

The half step is the third operand of the one-cycle saturating add after the
registered read. It is decoded from the averager's copy of the shift and
gated by the pair's ``last`` tag, so no stage is added and ``P`` and ``Q``
keep their values. Note that the carry out of the low 16 bits can now be 2
(0xFFFF + 0xFFFF + 0x80), so the upper byte takes one of +0, +1 and +2.

The add must keep the 150 ps that we reserved for this operand. On the
routed base of the first full pass the accumulate slack check (``make
check-accumulate``, run record Accumulate slack on the routed database)
reads +433.8 ps at ``u_average.write_low[10]``, and so does the sign-off
timing of that pass (func mode at SS, 5% OCV), in which the shift and clip
after the add reach ``u_average.spec_wdata`` with +210.5 ps. The same check
runs on the routed database of ECO 1.

ECO 2, saturation status
~~~~~~~~~~~~~~~~~~~~~~~~

A saturated bin is a bin of a last frame whose rounded and shifted sum,
``(sum + half) >> AVERAGE_SHIFT`` with ``half`` as in ECO 1, exceeds 0xFFFF,
so that its result is clipped to 0xFFFF. A result of exactly 0xFFFF is not
saturated. A sum of ``N`` frames is at most ``N * 0xFFFF``, so a bin can
saturate only when ``N > 2^AVERAGE_SHIFT``, with and without the half step.
The lowest sums that saturate are these.

.. list-table::
   :header-rows: 1

   * - ``AVERAGE_SHIFT``
     - lowest saturating sum, ``bse_eco1`` and ``bse_eco2``
     - the same without rounding, ``bse``
     - smallest ``N``
   * - 0
     - 0x10000
     - 0x10000
     - 2
   * - 1
     - 0x1FFFF
     - 0x20000
     - 3
   * - 2
     - 0x3FFFE
     - 0x40000
     - 5
   * - 3
     - 0x7FFFC
     - 0x80000
     - 9
   * - 4
     - 0xFFFF8
     - 0x100000
     - 17
   * - 5
     - 0x1FFFF0
     - 0x200000
     - 33
   * - 6
     - 0x3FFFE0
     - 0x400000
     - 65
   * - 7
     - 0x7FFFC0
     - 0x800000
     - 129
   * - 8
     - none (0xFFFF80 is above the largest sum, 0xFFFF00)
     - none
     -

Sums from ``2^(16+s) - 2^(s-1)`` to ``2^(16+s) - 1`` give 0xFFFF in all three
revisions, but only the half step takes them above 0xFFFF, and ``bse_eco2``
counts them as saturated.

Only the averager's clip counts. A bin that bin power already clipped at
0xFFFF (``POWER_OFFSET`` too low for the input) is not saturated in this
sense, and clamps inside the FFT show in ``STATUS.FFT_SATURATED`` alone. At
``N <= 2^AVERAGE_SHIFT``, which includes the reset values (N = 4, shift 2),
``COUNT`` therefore reads zero even where the spectrum reads 0xFFFF. The
architecture defines the saturated bin this way, and counting power clips
would need a sticky bit per bin carried through the averager's memory.

Every last frame counts, that of an envelope sweep too. An envelope sweep of
a scan averages ``LINE.FRAMES + 1`` frames (8 at the reset value), so it can
saturate where the spectrum sweeps of a scan cannot. A strong carrier at a
low ``POWER_OFFSET`` saturates the envelope's DC bins, which the line search
leaves out below ``KMIN``, and so sets the flag during a scan. In the model
(its test of an envelope sweep) a QPSK carrier at fs/8 with 16,000 rms gives
``COUNT`` 3, bins 0, 1 and 2047, at ``POWER_OFFSET`` 0, shift 2 and N = 8.

The ``SATURATION`` register at 0x0013, reserved and reading zero in the base,
holds ``COUNT``, the number of saturated bins in the latest complete last
frame, and the sticky flag ``AVERAGE_SATURATED``. A sweep that is not aborted
has exactly one last frame, so ``COUNT`` is a count per sweep. A frame has
2,048 bins and the count has 8 bits, so it stops at 255 and never wraps. The
flag is named apart from ``STATUS.FFT_SATURATED``, and its RTL signals
(``clip_work``, ``clip_count``, ``average_saturated``) apart from that bit's
``saturated``. Fields, clearing, collisions and resets are in the interface
specification, section Revisions.

The clip detect of the averager is in the base RTL: ``bin_clipped`` of
``u_average``, the even and odd bin of a pair, registered one clock after the
shift from the rounded result. Its two flip-flops are in the routed base
(``u_average.bin_clipped[0]`` and ``[1]``, scan flip-flops on the averager's
gated clock and in a scan chain), although nothing reads them, so ECO 2 uses
them as they are. ECO 2 adds

- in the averager, a clear of ``bin_clipped`` with the valid pipeline (on
  ``rst`` and ``ABORT``). The averager's clock gate closes behind an
  ``ABORT``, and the flip-flops would otherwise hold the clip bits of the
  pair in the write slot, which the counter would then add in every clock,
- in the control unit, ``clip_work``, an 8-bit count of the frame in
  progress that adds 0, 1 or 2 a clock and stops at 255. In the clock of
  ``spec_done``, two clocks after the last pair, ``COUNT`` takes it,
  ``AVERAGE_SATURATED`` is set if it is not zero, and it restarts. ``rst``
  and ``ABORT`` clear it,
- the write-one-to-clear decode of bit 8 at 0x0013 and the values of the
  ``SATURATION`` leg of the read multiplexer, which the base keeps.

``COUNT`` thus changes once a last frame and never shows part of one, and it
stands from the end of one last frame to the end of the next, at least 4,096
clocks after ``SWEEP_DONE`` in a continuous sweep. That costs eight
flip-flops more than counting into ``COUNT`` itself, which a host reading
late in a continuous sweep or scan could not tell from a partial count. ECO 2
adds 17 flip-flops, all on ``clk`` beside the other status bits, and no
crossing. No register stage lies between ``bin_clipped`` and the counter, and
every new flip-flop is cleared by ``rst``, so a pair in flight at a reset is
never counted after it. No interrupt event is added.

The ECO scripts connect new flip-flops to existing clock leaves near the
logic that they serve, and link each into a ``clk`` scan chain after the
nearest chained flip-flop on the same leaf. A link to a flip-flop on a leaf
of another gate's tree missed hold by up to 46 ps at FF in a trial of the
ECO 2 round, so the chains are not balanced again. In ``bse_eco2`` they run
from 997 to 1,006 flip-flops, and a full shift takes 8 clocks more than in
the base (0.8%). The scan shift simulation of each revision reads the chain
order that the revision's ECO script writes.

Size
~~~~

Each round adds or moves at most 500 cells. Yosys 0.69 with ABC, mapped to
the LVT SS libraries at a 1,000 ps delay target, gives these counts for the
changed logic alone. They are estimates, not the flow's synthesis.

.. list-table::
   :header-rows: 1

   * - logic
     - ``bse``
     - ``bse_eco1``
     - ``bse_eco2``
   * - both 24-bit saturating adds of the accumulate
     - 188 cells
     - 322 cells
     - 322 cells
   * - ``bse_average``, flip-flops included
     - 2,069 cells
     - 2,115 cells
     - 2,127 cells
   * - ``bse_control`` with its sequencer
     - 3,397 cells, 738 flip-flops
     - 3,397 cells, 738 flip-flops
     - 3,480 cells, 755 flip-flops

ECO 1 changes only the accumulate. Mapped again whole, it places 322 new
cells for 188 removed ones, and as a change to the existing adders it adds
about 134. Either way it stays below 500 with room for the neighbours that
legalization moves. ECO 2 adds about 95 cells. The ECO scripts count the
cells that they add and move and fail above 500.

Verification of the revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference model takes the revision as a setting (``Config.revision``,
``base``, ``eco1`` or ``eco2``), and ``model/gen_cases.py --revision`` writes
the cases of a revision. It is ``base`` by default, so the base cases and
bench stay the same bit for bit. The model's self-tests cover

- every shift from 0 to 8 with sums exactly at the half step and one below,
- the lowest saturating sum of every shift in every revision, and the bound
  ``N > 2^AVERAGE_SHIFT``,
- last frames with 0, 1, 255, 256, 300 and 2,048 saturated bins, counted
  pair by pair in the averager's order, with reads during the frame that see
  the frame before,
- ``ABORT`` in a last frame, which leaves ``SATURATION`` as it was,
- a tone at N = 4 and shift 0, against a count taken from the bin powers,
  a tone clipped by bin power, which is not counted, and an envelope sweep
  whose DC bin saturates,
- a clear of ``AVERAGE_SATURATED`` in the clock in which ``COUNT`` takes a
  frame, and a read in that clock.

The bench of each revision runs on its own patched copy with the base runs
and the revision's own, and takes its expected spectra, candidates and
``SATURATION`` values from the model with its own setting. Each revision case
holds its one or two distinct frames, which the bench repeats as the case's
frame plan says.

- ``rounding`` (both revisions): one sweep for every shift from 0 to 8 whose
  sums include values exactly at the half step and one below it, and, for
  shifts 1 to 6, the lowest sum that rounds into the clip, one below it and a
  carry of two into the upper byte. At shift 6 the sums written back pass
  2^21. Shift 7 would need 129 frames for the clip and shows only the half
  step. Then ``rst_n`` in a last
  frame with a read in the first ``reg_clk`` cycle after it, and
  ``reg_rst_n`` at its minimum width at 1 ns steps across a ``SWEEP`` write,
  each followed by a read in the first ``reg_clk`` cycle.
- ``saturation`` (``bse_eco2``): sweeps with one, 255, no, 300 and 2,048
  saturated bins (255 after steps of two from 254, and steps of one and two
  after 255), writes of the flag, reads during a last frame, clears placed at
  6-clock steps across the clock in which ``COUNT`` takes a frame, ``ABORT``
  in a last frame, ``rst_n`` shorter than a clock period in a last frame at
  two clock phases, ``reg_rst_n`` during a sweep, and ``reg_rst_n`` at its
  minimum width cutting a clear, each reset followed by a read in the first
  ``reg_clk`` cycle.

A black-box bench cannot place a register access in a given ``clk`` clock.
The rows of the interface specification that name one (a clear or a read in
the clock in which ``COUNT`` takes a frame) are therefore checked by the
model's clock-level test, and the bench checks what the host can see: reads
during a frame return the frame before, and clears across the end of a frame
leave the flag set or clear it, with ``COUNT`` right in both cases.

Floorplan
---------

The block is a rectangle twice as wide as high, with the data flowing west to
east. Its size follows from the counted cells. The planned size is about
99,000 cells at DW 14, not the 50,000 of the first estimate: synthesis
module by module gave 97,344 cells without buffers and ties (13,039 um2,
``runs/data_width.rst``), and the first full pass ended with 98,763 logic
cells. The three complex multipliers, the flip-flop delay lines of stages 6
to 11 and the search's eight-lane smoothing window account for most of it,
and synthesis module by module adds about 14% to keep flat mapping from
stretching the short adders (``runs/synthesis_hierarchical.rst``). The size
check of the sign-off allows 1.5 times the specification's 100,000, so
150,000 cells.

Once the synthesis buffers are removed and the flip-flops swapped for scan
flip-flops, the standard cells take 14,222 um2. With the 18 macros
(9,457 um2) at 46% utilization the core is 321.0 x 160.4 um (2.00:1),
inside a die of 325.3 x 164.7 um (53,576 um2, within the specification's
53,600 um2). The plan's first estimate of 8,500 um2 of logic would have
given a 285 um core, on which the south belt and the north-east macro pair
did not fit (DR10).

Macros stand upright with their M4 pin edge facing the logic that uses them,
flush with the north or south core edge, in five columns west to east:

.. list-table::
   :header-rows: 1

   * - column
     - south belt
     - middle band
     - north belt
   * - 1
     - ``ch_*`` pins
     - input stage, ``fe*`` pins on the west edge
     - window 256x64
   * - 2
     - stage 1 delay lines, two facing pairs of 128x64
     - FFT stages 1 to 3, multiplier A
     - twiddle A 256x32
   * - 3
     - stage 2 pair, stage 3 128x64 facing stage 4 64x64, stage 5 64x64
     - FFT stages 4 to 11, multipliers B and W32
     - twiddle B 256x32, bridge and control under the ``reg_*`` pins
   * - 4
     - averager banks 0 and 1, a facing pair
     - bin power, accumulate, spectrum writer
     - averager banks 2 and 3, a facing pair
   * - 5
     - search logic
     - search logic, divider
     - spectrum and candidate 256x128, a facing pair

A facing pair shares a pin channel of 12 um. The first placement's density
screen found no channel above 0.38 of its area in cells, so 12 um leaves room
for the hold buffers that the macros' inputs will need after the clock tree.
Macros that stand back to back are 4.5 um apart, the two 2.16 um keep-out
rings.

Pins are placed by interface: ``clk``, ``rst_n`` and the front ends on the
west edge, the channelizer and tune request on the south edge, and the
register port, ``reg_clk``, ``reg_rst_n`` and the test ports on the north
edge.

Routing and power grid
~~~~~~~~~~~~~~~~~~~~~~

Signals and clocks use M2 to M7. M7 runs vertically with a pitch of 64 nm,
so the die has 5,083 M7 tracks. A third of them belongs to the top-level
buses that cross the block from the front end to the demodulators. They are
held as corridors, routing blockages for signal and supply wires over the
full height, in the columns that no macro occupies:

.. list-table::
   :header-rows: 1

   * - corridor
     - x (um)
     - width (um)
     - between
   * - 1
     - 0.0 to 14.2
     - 14.2
     - west die edge, window
   * - 2
     - 77.0 to 89.0
     - 12.0
     - stage 1 pair 2, stage 1 pair 3 (pin channel)
   * - 3
     - 97.3 to 111.3
     - 14.0
     - stage 1, stage 2
   * - 4
     - 152.9 to 164.9
     - 12.0
     - stage 3, stage 4 (pin channel)
   * - 5
     - 173.2 to 185.2
     - 12.0
     - stage 4, stage 5 (pin channel)
   * - 6
     - 214.8 to 226.8
     - 12.0
     - averager banks 0/2 and 1/3 (pin channel)
   * - 7
     - 243.5 to 258.9
     - 15.4
     - averager banks, spectrum memory
   * - 8
     - 275.7 to 287.7
     - 12.0
     - spectrum and candidate memories (pin channel)
   * - 9
     - 304.4 to 325.3
     - 20.9
     - candidate memory, east die edge

Together they hold 124.5 um, 38.3% of the die width, and 1,943 of the
5,083 M7 tracks. Nine corridors of 187 to 326 tracks replace the three of
about 555 that the first floorplan held, so a top-level bus wider than 187
bits must be split over two corridors, and the chip's bus plan takes the
positions from the integration notes. The floorplan stage derives them from
the placed macros: every gap of ``CORRIDOR_MIN_WIDTH`` (10 um) or more
between macro columns becomes a corridor, and the stage stops if they hold
less than ``CORRIDOR_SHARE`` (0.334) of the width. The macro columns follow
the core width, which the frozen RTL fixes, so the positions are fixed with
it. A core 7 um narrower would shrink corridor 7 below 10 um and drop it.
The floorplan check holds the specification's third on its own and fails
on a corridor over a macro.

The corridors sit where the current is low. The macros draw 92.3 of the
131.6 mW that the block takes on the sustained workload at TT (sign-off run
of the first full pass), and the nine 1R1W register files of the south belt
draw 6.7 mW each, about 60 mW in a strip 35 um high. The standard cells draw
39.3 mW over about 42,000 um2, 1.3 uA/um2 on average. A corridor over a
macro leaves that macro's current to the M6 straps, which carry it sideways
to the first M7 strap outside the corridor.

That is what limited the first full pass, whose grid had three corridors of
35.5 um over the stage 1 and stage 3 to 5 delay lines and the spectrum
memory. We solved the sign-off's resistor network of that run again (the
same feed points and instance powers, ``runs/ir_grid.rst``). Its worst
drop, 52.6 mV (7.5%) at the pins of the stage 4 register file under the
middle corridor, splits as follows:

.. list-table::
   :header-rows: 1

   * - part of the path
     - drop (mV)
   * - macro M4 bars and V4 cuts
     - 5
   * - M5 straps and V5 cuts over the macro
     - 4 to 5
   * - M6 straps, 19 um sideways to the first M7 strap
     - 28 to 40
   * - M7 strap, up to 10 um to its feed point
     - 4 to 15

The grid therefore has these layers:

- M1 and M2 rails on every row, M5 straps (0.12 um) and M6 straps
  (0.288 um) at the platform's 5.4 um pitch.
- M7 straps of 0.544 um at 2.7 um a pair between the corridors, so that an
  8.36 um macro column has three straps of each net over it. They are the
  block's supply pins.
- Over each macro, M5 straps at 2.16 um a pair in place of the core's, so
  that the M4 bars of a register file meet four straps of each net instead
  of one or two, under the core's M6.

We assume M8 supply straps at a 20 um pitch for each net, crossing every M7
strap, and the IR analysis feeds the grid only at those crossings (600
points on VDD and 584 on VSS), which ``make power_sources`` writes from the
grid into the sign-off configuration.

The drop of each layer follows from the current it carries. A register file
draws 9.6 mA over 33 um of height. Shared by three M7 straps of 0.74 ohm/um
(0.4 ohm a square), a 20 um segment between feed points carries 1.9 mA
spread along it, and ``dV = I * R / 8`` gives 3.6 mV. Sideways, a macro is
at most 1.35 um from an M7 strap, except stage 1's fourth register file,
alone between corridors 2 and 3, whose edge is 2.7 um from its nearest VSS
strap. Under a corridor the M6 straps carry only the cells' current: a
strap serves a band of 5.4 um at 7 uA/um, and with
1.32 ohm/um the 20.9 um corridor at the east edge, fed from one side,
drops ``j * r * L^2 / 2 = 2.1`` mV, and a 12 um corridor fed from both
sides 0.2 mV. With four M5 straps of each net over a register file, its
M4, V4, M5 and V5 share falls to about a quarter of the first pass's
10 mV. At the north and south core edges, where the macros stand, the
last segment of an M7 strap is fed from one end only, 11 um from the first
or last feed row, and there the M7 share rises to 5 to 7 mV. That gives
about 10 to 14 mV (1.4 to 2%) at the worst macro against the
specification's 3% (21 mV). The 3% is the block's own, fed at its M7. No
share is set aside for the chip's M8 and above, which the chip's own
analysis adds.

The feed rows are an assumption that the chip must meet: M8 straps of each
net every 20 um, VSS at 1 um and VDD at 11 um above the core's lower edge
and every 20 um from there. Rows shifted by half a pitch lengthen the
one-ended edge segments. ``runs/ir_grid.rst`` gives the placement estimate
with the assumed rows and with rows shifted by 10 um.

Clock trees and routing
-----------------------

Clock trees
~~~~~~~~~~~

Each clock gets one tree, built from ``BUFx4``, ``BUFx8`` and ``BUFx12`` in
LVT with a ``BUFx12`` root, on wires estimated at M5's resistance, since
clock nets route on M4 to M7. The clock gates' outputs become the roots of
their own subtrees, which the builder balances against the ungated ones.

- The macros' 27 clock pins are taken off before the tree. Each macro then
  gets a clock buffer of its own beside its clock pins (a ``BUFx16f`` for
  the two pins of a 1R1W macro, a ``BUFx8`` for one pin), fed from the net
  above the leaf of its own clock net's tree that lies nearest to it. A
  macro is so clocked with the flip-flops around it and not on a macro tree
  of its own. A macro clock pin loads 25 fF, as much as twenty flip-flops,
  and hung directly on a leaf it gave 60 to 70 ps of slew at TT to every
  pin of that leaf (``runs/clock_slew_trial.rst``).
- The 117 ungated port registers of ``clk`` hang on a root buffer of their
  own (``port_clock_root``, net ``port_clk``) at their centre. The port
  budgets count from the mean clock arrival at the registers, and a port
  register may lie at most 5% of the period (50 ps) from it. Left on the
  ungated tree, the channelizer pin registers at the south-west corner came
  out about 60 ps late. Registers more than 30 um from their driver on that
  subtree are grouped within 20 um, and each group gets a ``BUFx4``.
- The tree builder can hang a register on a net that also drives leaf
  buffers, whose wire spans a quarter of the core; ``u_power.offset[4]``
  so took 60.05 ps of clock slew at TT (limit 60). Each such register moves
  to the leaf below that net whose driver lies nearest to it.
- A port register more than 35 ps from the mean after the tree moves to a
  leaf of the same gate's tree within 25 um whose registers arrive nearer
  the mean; an ungated one on the port subtree may move to a leaf of the
  free ``clk`` tree, since a register alone behind a cluster buffer came out
  50 ps late.

After the tree the constraints are read again, so that the port budgets take
the mean arrival. Setup is repaired at SS to a margin of 15 ps after the
tree and 10 ps after global route, then hold at SS, TT and FF together,
with 15 ps of margin above the 8 ps of hold uncertainty after the tree and
again after global route, which leaves room for the change from estimated
to extracted wires. Repaired to zero, the netlist with the RTL's register
names kept +1.1 ps of setup at sign-off, and both ECO rounds then missed by
3 to 4 ps. The first pass repaired hold at FF alone and
missed by 16.3 ps at SS on a scan input.

Skew at SS is 106 ps on the placement estimate (first pass 130 ps), on a
mean insertion delay of about 436 ps. We read it per subtree of a clock gate
(``runs/clock_skew_sources.rst``): the largest gated subtrees spread most
within themselves (the input stage's 999 registers over 104 ps, the
search's 4,204 over 70 ps, the averager's and the ungated registers' over
about 62 ps), and the subtree means lie about 70 ps apart. The macros' own
buffers sit inside their subtree's range. Balanced levels and smaller sink
clusters did not lower it (107 and 113 ps). The target is therefore the
tree builder's 110 ps at SS after the tree. The port registers must lie
within 50 ps of the mean, and we aim at 40 ps at SS; the tree of the trial
gave 43.5 ps. Hold repair after the tree takes about 5,900
buffers at this skew (6,588 in the first pass).

Routing and ECO
~~~~~~~~~~~~~~~

Global routing runs with 0.6 of M2's capacity taken away, 0.45 of M3's and
0.2 above, since the first detailed route left nearly all of its markers at
the cell pins on M2 and M3. Slew, capacitance, setup and hold are repaired
again on the global route parasitics. Detailed routing then has no overflow
to resolve, and the antenna count (the kit states no antenna rule) and the
count of M7 wires inside a corridor must both be zero.

The ECO stage extracts the routed database and repairs where setup misses,
hold is under 5 ps at any corner, a pin misses its slew or capacitance
limit, or a port register lies more than 40 ps from the mean (then a delay
cell goes in front of the port subtree), with only new and resized cells
free to move, and routes their nets again with every other wire held. A
net that only a threshold voltage swap left without wires takes its wires
back from the layout the repair started from, since the flavours of a cell
share its outline and pins. Each ECO round runs the same stage on its
cleared layout before its finish, since a round's own repair works on
placement estimates and the nets that it routes again can take hold from
paths that the base had kept; the round's repaired layout is then
extracted and timed again, and dropped for the cleared one if setup or
hold got worse under its margin or slew or capacitance misses grew. Fill
follows, then the final database, DEF and netlist, the GDS and one timing
view for each mode and corner.
