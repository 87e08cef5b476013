Design review
=============

The plan was reviewed before any design work by passes that had only the
requirements and the plan, each working concrete cases through it by hand.
Every finding below was fixed in the plan, and each has a bench run (``bse_tb``
with ``+test=NAME``) or a run record in ``runs/`` that covers it. A later
reading of the plan gave six more cases (R1 to R6), handled the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - A sweep of four frames from idle never finishes, because a streaming
       FFT gives out frame ``f`` only while frame ``f+1`` goes in. The bins
       that leave while the first frame enters are stale delay-line contents.
     - high
     - Frame tags in a queue beside the FFT; 2,048 zero samples tagged
       ``discard`` after a last frame when no frame of the same source
       follows; bins that leave with no tag queued are discarded.
     - ``tone`` (single sweep from idle), ``sources`` (sweep after a source
       change), ``scan`` (scan ending on front end 1)
   * - DR2
     - Back-to-back sweeps with many carriers: the search needs more than
       the 2,047 clocks before the next last frame overwrites the spectrum
       memory, and dropping samples mid-frame would misalign the FFT.
     - high
     - Drop whole frames at an input frame boundary and count them. No-drop
       condition derived from ``T_search`` (amended by R1).
     - ``drops`` (dense spectrum at small N, drops counted, later results
       bit-exact), ``workload`` (zero drops at the derived N)
   * - DR3
     - A carrier across a lane seam or DC is seen by a per-lane pass as two
       half-carriers with the wrong width and centre.
     - high
     - Neighbours are taken modulo 2048 in every step; smoothing reads past
       word 255 with the lanes rotated; edge stepping crosses lanes;
       frequency order starts at lane 4.
     - ``sources`` (carriers at every seam and across DC), model self-test
       against a direct circular convolution
   * - DR4
     - Twiddle exponents 256 and 768 fold to octant row 256, which the table
       lacks; an 8-bit address wraps to row 0 and rotates those samples by
       45 degrees.
     - medium
     - Row 256 (pi/4) is a constant selected in logic.
     - ``tone`` (tones through the pi/4 row, spectrum bit-exact); the same
       case with row 256 wrapped changes 131 bins
   * - DR5
     - The ECO 2 definition read as if every bin of a strong frame clipped,
       which a bench would hold against correct RTL.
     - medium
     - A saturated bin is one whose ``(sum + half) >> shift`` exceeds
       0xFFFF, possible only when the shift is below log2 of the frame count.
     - Definition in the specification; the ECO 2 bench counts against the
       model (not built yet)
   * - DR6
     - With the channelizer valid one clock in four, ``rst_n`` falls in a gap;
       clock gates enabled by valid stay shut and synchronous counters
       survive the reset, so every later frame is misaligned.
     - high
     - Every clock gate is open while its domain's synchronized reset is
       asserted.
     - ``clk_reset`` (reset inside a valid gap, then a sweep checked
       against the model)
   * - DR7
     - A ``clk`` reset during a status read resets the ``clk`` half after it
       acknowledged; the acknowledge still reaches ``reg_clk`` and
       ``reg_ack`` rises during the reset with reset data.
     - high
     - ``rst_n`` is also synchronized into ``reg_clk``; while it is asserted
       the bus half never acknowledges and keeps the request pending, which
       is performed after the reset.
     - ``clk_reset`` (reset during a read and during a write, access in the
       first clock after the reset)
   * - DR8
     - With ``ch_tune_ready`` registered and high at once, valid falls a clock
       after the transfer, so every retune is taken twice; with ready never
       high the scan waits for ever. The register port has the same shape.
     - high
     - ``ch_tune_ready`` feeds the next state of ``ch_tune_valid`` directly; a
       tune time-out marks the candidate not measured and raises an
       interrupt; the bridge ignores the ``reg_req`` sample of the clock after
       ``reg_ack``.
     - ``scan`` (ready at once and late), ``timeout`` (ready never, and late
       after a time-out), back-to-back accesses in ``tone``; placed timing of
       the ready-to-valid path (+111.3 ps) in the place_gate run record
   * - DR9
     - The handler clears sweep-done; the acknowledge reaches ``reg_clk`` a
       clock before the interrupt level falls, and the host takes a spurious
       interrupt.
     - medium
     - The write that clears an interrupt is acknowledged only after the new
       level has crossed, so ``reg_irq`` falls no later than ``reg_ack``.
     - ``scan`` and ``timeout`` (handler sequence, ``reg_irq`` low at the
       acknowledge of the clearing write)
   * - DR10
     - At 12 um channels the south belt needs about 220 um of a 285 um core,
       and the north belt's macro pair crowds the averager.
     - medium
     - Averager banks split into a south and a north pair in one column;
       channel widths set from the first placement with a density screen.
     - Run records floorplan_first (belt widths on the 315 um core) and
       place_gate (no pin channel above 0.36 in cells, no global-route
       overflow)
   * - R1
     - A last frame is written at ``4096 + P + Q``; with N = 2 the next last
       frame is judged at 4096, is accepted because the search has not
       started, and overwrites the memory 2,048 clocks into the search. The
       original no-drop condition was one frame too generous.
     - high
     - The spectrum memory is busy from the acceptance of a last frame until
       its search ends; no drop when ``(N-2) * 2048 - P - Q >= T_search``.
     - ``drops``, ``workload``
   * - R2
     - After a retune the channelizer still sends samples of the previous
       carrier with ``ch_valid`` high, and they enter the envelope sweep of
       the next one.
     - high
     - Ready means acceptance only; channelizer samples are ignored for a
       programmable ``SETTLE`` time after it.
     - ``scan`` with the delayed channelizer model
   * - R3
     - The asynchronous assertion of a synchronized reset reaches flip-flop
       data inputs at different times, so ``reg_ack`` can rise while the
       request flip-flop is reset, and a later access gets a stale answer.
     - high
     - Each reset synchronizer is followed by two plain flip-flops of its
       domain; only that output feeds logic and clock-gate enables.
     - Structure of ``bse_reset_sync``, whose retimed outputs are timed as
       ordinary paths in the place_gate run; ``clk_reset`` and ``reg_reset``
   * - R4
     - A ``reg_clk`` reset during a write that waits for the interrupt level
       leaves the ``clk`` half's acknowledge pending, and it answers the next
       access after the reset.
     - high
     - ``reg_rst_n`` is synchronized into ``clk`` and cancels the ``clk``
       half's access and wait; the bus half takes no request until the
       ``clk`` half reports idle.
     - ``reg_reset`` (reset during an interrupt-clearing write, access in the
       first clock after the reset)
   * - R5
     - After a tune time-out the outstanding request was undefined; a late
       acceptance could be taken for the next candidate's request.
     - medium
     - Valid and its payload stay unchanged until accepted; no new request
       meanwhile; the late acceptance starts nothing.
     - ``timeout`` (ready just after a time-out, and never)
   * - R6
     - The in-place smoothing pass has no full window for the words next to
       every lane seam, because it starts at word 0 and overwrites words 0 to
       h-1 before word 255 needs them.
     - medium
     - Read raw words 256-h to 255 first with the lanes rotated and keep raw
       copies of words 0 to h-1 for the end of the pass.
     - ``sources`` (seams and DC at h = 4), model self-test

The static IR drop could not be shown either way before routing. The
routed layout of the first full pass (run record first_pass) read 7.52% on
VDD and 6.97% on VSS against 3%, highest under the first and the middle M7
corridor, where no M7 strap and so no feed point lay.

Corridors and power grid
------------------------

The grid and the corridors were changed for that drop (``runs/ir_grid.rst``),
and the changed plan was read once more, by a pass that had only the
requirements and the plan, before the first flow run with it. Its cases and
what became of them:

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - With the corridor blockages deleted and the grid rebuilt, the M7
       check still passed (2,710 of 5,083 tracks free), because it counted
       the gaps between the 2.7 um straps.
     - high
     - The check counts only free tracks that lie inside a corridor over
       the whole height, against a third of all tracks.
     - ``checks/m7_free.tcl``: FAIL on that database (0 free) and on the
       first pass (1,693 of 1,694.3), PASS on the new grid (1,941),
       ``runs/corridor_checks.rst``
   * - G2
     - At the core edges, where the macros stand, the last segment of an
       M7 strap is fed from one end, and the figure rests on where the
       chip's M8 rows lie, which only the feed script stated.
     - high
     - The plan derives the edge segments and states the M8 rows as a
       requirement of the chip; the IR estimate is run with the rows moved
       by half a pitch.
     - ``runs/ir_grid.rst`` (estimate with the assumed and the moved rows),
       sign-off ``ir``
   * - G3
     - Stage 1's fourth register file, alone between corridors 2 and 3, had
       only two VSS straps over it, since straps that touch a corridor are
       dropped whole.
     - medium
     - The strap offset was chosen so that every macro has at least three
       straps of each net over it.
     - Strap count per macro on the new grid (3 to 7 of each net),
       ``runs/ir_grid.rst``
   * - G4
     - The dense macro M5 put the last strap of a 16.72 um macro across its
       pin edge (493 warnings of a missing M4 to M5 via).
     - medium
     - Offset of 1.0 um, so that every macro strap lies 0.48 um or more
       inside the macro.
     - pdn stage log without a missing-via warning; sign-off ``routing``
       and ``drc``
   * - G5
     - The sign-off's feed points still came from the first pass, 104 of
       them inside the new corridors.
     - medium
     - ``make signoff`` regenerates the feed points from the grid it built
       and stops when they differ from the committed file.
     - ``power_sources.done`` in ``make signoff``
   * - G6
     - The floorplan stage and its check both read the corridor share from
       the flow settings, so a setting of 0.2 would have passed, and a
       blockage made twice counted twice.
     - medium
     - The check holds the specification's third on its own and counts the
       union of the blockages.
     - ``flow/check_floorplan.tcl``: FAIL on the first pass's floorplan
       (33.330%, eight macros under corridors), ``runs/corridor_checks.rst``
   * - G7
     - The corridor positions follow the macro columns, nine corridors of
       187 to 326 tracks replace three of about 555, and nothing told the
       chip.
     - medium
     - The plan lists the corridors with the reason they are fixed, and the
       integration notes give them to the chip with the M8 assumption.
     - Integration notes, floorplan check ``corridors:macros``
   * - G8
     - Global route stops only when no corridor blockage is left.
     - low
     - Left as is: the detailed-route count of M7 wires in a corridor is the
       binding test.
     - ``droute_checks.txt`` (``m7_corridor_wires``)
   * - G9
     - The dense M7 straps also take M7 over the cells between the macro
       columns.
     - low
     - Left as is: the first pass used 0.74% of M7 for signals.
     - Global route usage of the next pass
   * - G10
     - The cells' current per M6 strap was given in nA/um.
     - low
     - Corrected to 7 uA/um.
     - Plan text
   * - G11
     - The plan no longer said which part of the 3% the block takes.
     - low
     - The plan states that the 3% is the block's own, fed at its M7.
     - Plan text

Revisions
---------

The two revisions were specified before any patch was written, and a pass
that had only the requirements and the changed plan read them for faults.
Its findings follow, with what was changed in the specification (the
Revisions section of the plan, the interface specification and the model)
and the test that covers each one. ``rounding``
and ``saturation`` are runs of the revision benches (``tb/bse_tb_revisions.svh``,
added by ``eco/eco1.patch`` and ``eco/eco2.patch``). Model tests are in
``model/test_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 5 25 45 25

   * - id
     - finding
     - resolution
     - covering test
   * - E1
     - A short ``reg_rst_n`` pulse makes the frozen bridge perform a cut write
       twice and hand its acknowledge, with zero data, to the next access.
     - The RTL stays frozen. The interface specification (Resets) requires
       ``reg_rst_n`` low for at least four ``reg_clk`` periods (16 ns),
       derives the 11 ns bound from the bridge's edges and quotes the
       review's simulation (failures up to 8 ns, none from 10 ns). The row
       for an access cut by ``reg_rst_n`` now says it is performed once or
       not at all.
     - ``rounding``: 24 ``SWEEP`` writes cut by a pulse of exactly four
       periods at 1 ns steps, each followed by a read of ``ID`` in the first
       ``reg_clk`` cycle and a check of ``BUSY_ACCESS`` for a second
       execution. ``saturation``: 12 clears cut alike, each followed by a
       read of ``SATURATION``. Both fail with ``+reg_reset_width_ns=8``. The
       base bench has no such run, but the bridge is the same in all three
       revisions.
   * - E2
     - An unreset register stage between the clip detect and ``COUNT`` lets
       a saturation survive ``rst_n``.
     - No stage: ``bin_clipped`` feeds the counter directly, every new
       flip-flop is cleared by ``rst``, and ``bin_clipped`` is cleared with
       the valid pipeline. Stated in the plan.
     - ``saturation``: ``rst_n`` of 0.6 clock periods while the pairs of an
       all-saturating last frame pass, at two clock phases. ``SATURATION``
       reads zero in the first access, and the next sweep with one saturated
       bin reads exactly 0x101.
   * - E3
     - ``COUNT`` is overwritten in place, so a late read in continuous sweeps
       or scans can see a partial count.
     - Adopted: the frame is counted in ``clip_work`` and copied to
       ``COUNT`` at ``spec_done``, so ``COUNT`` holds complete frames only
       and stands at least 4,096 clocks after ``SWEEP_DONE``. Eight
       flip-flops more. The model's ``SaturationRegister`` follows.
     - ``test_saturation_count_per_sweep`` (reads during a frame see the
       frame before). ``saturation``: reads during the last frame of
       ``sat_300`` return the frame before until ``COUNT`` takes the whole
       frame.
   * - E4
     - The claim that nothing saturates at the reset values ignores
       ``LINE.FRAMES``, and envelope DC bins set the flag in scans.
     - Every last frame counts, envelope sweeps included, as the
       architecture defines the saturated bin. The plan states the bound
       with ``N`` of either kind of sweep and the power limit, drops the
       claim and gives the envelope case. The interface says what ``COUNT``
       holds after a scan.
     - ``test_envelope_sweep_counts``. No bench run has a scan whose
       envelope saturates, so the RTL is not checked on that case.
   * - E5
     - Bins clipped by bin power are never counted, so at the reset ``N``
       and shift ``COUNT`` always reads zero.
     - Kept, as the architecture defines it. Plan and interface say that a
       bin clipped by bin power is not saturated, that ``COUNT`` reads zero
       at ``N <= 2^AVERAGE_SHIFT`` even with bins at 0xFFFF, and that FFT
       clamps show only in ``FFT_SATURATED``.
     - ``test_power_clip_not_counted``. ``rounding`` in ``bse_eco2``: the
       cases of shifts 7 and 8, whose loud frame clips about half the bin
       powers, read ``SATURATION`` zero.
   * - E6
     - Software cannot tell the three revisions apart.
     - Not adopted in the block. A revision field would add a register
       change to ECO 1, which the requirement limits to the rounding, and
       would change what the base bench reads at 0x0013. The interface
       states that no register tells the revisions apart and that the chip
       must identify its engine's revision, for example in its stepping
       register.
     - None in the block. An item for chip integration.
   * - E7
     - ECO 1 has no cell estimate.
     - The plan (Size) gives yosys estimates of the changed logic: the
       accumulate goes from 188 to 322 cells (about 134 added as a change,
       322 if mapped again), ECO 2 adds about 95 cells and 17 flip-flops.
       The ECO scripts are to count added and moved cells and fail above
       500.
     - The estimate in the run record, and the rounds' own count against
       the revision's goal of at most 500 cells added or moved (459 in
       ECO 1, 238 in ECO 2, none moved; run records of the rounds).
   * - E8
     - The text says synthesis removed ``bin_clipped``, but its two
       flip-flops are in the routed base.
     - Text corrected. ``build/flow/final.v`` has
       ``u_average.bin_clipped[0]$_DFF_P_`` and ``[1]``, SDFHx1 on
       ``clknet_leaf_37`` of the averager's gate, and ECO 2 uses them. Their
       D logic gets a clear with the valid pipeline, because the clock gate
       closes behind ``ABORT`` and they then held the last pair, which the
       bench showed as ``COUNT`` 255 after an aborted frame.
     - ``saturation``: ``ABORT`` in a last frame, then a sweep with one
       saturated bin reads exactly 0x101. ``equiv`` and ``rtl`` of
       ``bse_eco2`` passed in its sign-off (run record "Sign-off of the ECO
       revisions").
   * - E9
     - The slack figure comes from a placement run, not the routed one.
     - The plan cites the accumulate slack check and the sign-off timing of
       the first full pass (func mode at SS, 5% OCV): ``u_average.write_low[10]``
       at +433.8 ps, the shift and clip to ``spec_wdata`` at +210.5 ps.
     - ``make check-accumulate`` on the routed base, and ``make
       eco1_checks`` on ``bse_eco1`` (+61.73 ps at SS, run record of the
       ECO 1 round).
   * - E10
     - "One to three" saturated bins fails a correct design for an off-bin
       tone.
     - The plan gives no count. Bench cases take their counts from the
       model, and the model test compares with the count from the bin
       powers.
     - ``test_saturation_tone``. ``saturation`` (counts from the cases).
   * - E11
     - What ``ABORT`` in a last frame leaves cannot be predicted.
     - With the copy of E3, ``ABORT`` drops the count in progress and leaves
       ``COUNT`` and the flag as they were, which the interface states.
     - ``test_abort_keeps_saturation``. ``saturation``: ``ABORT`` in an
       all-saturating last frame leaves ``SATURATION`` unchanged.
   * - E12
     - The collision rows name a ``clk`` clock, which a black-box bench
       cannot place an access in.
     - The rows now name the one clock per frame in which ``COUNT`` takes a
       frame. The plan says they are checked by the model's clock-level
       test, and that the bench checks what the host sees.
     - ``test_clear_meets_saturation``. ``saturation``: ten clears at 6-clock
       steps across that clock, some leaving the flag set and some clearing
       it, ``COUNT`` right in each.
   * - E13
     - No table of the lowest saturating sums.
     - Table of every shift with the values of both roundings and the
       smallest ``N`` in the plan.
     - ``test_rounding_into_clip``. ``rounding``: the cases of shifts 1 to
       6 hold bins at the lowest saturating sum and one below it, which the
       generator checks. Shift 7 only in the model.
   * - E14
     - The +2 step at 254 and the +1 step at 255 are not named.
     - Named in the plan's verification list.
     - ``saturation``: ``sat_all`` (every pair adds two, 255 after 254) and
       ``sat_300`` (pairs of one and of two after 255, checked by the
       generator). ``test_saturation_count_per_sweep``.
   * - E15
     - The plan does not say which chains take the new flip-flops.
     - The plan requires the ECO scripts to link each new flip-flop after
       the nearest chained flip-flop on its own clock leaf and write the
       order that the revision's scan shift simulation reads. Balanced
       chains were given up for hold on the new links (chains of 997 to
       1,006 flip-flops in ``bse_eco2``).
     - Scan shift simulation of ``bse_eco2`` with its chain report, in
       ``make eco2_checks``.
   * - E16
     - ``SATURATION.SATURATED`` and ``STATUS.FFT_SATURATED`` are near the
       same name, and the RTL name ``saturated`` is taken.
     - The field is ``AVERAGE_SATURATED``, its RTL signals ``clip_work``,
       ``clip_count`` and ``average_saturated``.
     - ``saturation`` reads the field. The names are in ``eco/eco2.patch``.
