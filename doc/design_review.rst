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
