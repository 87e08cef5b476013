Revision benches, mutants and coverage
======================================

``bse_eco1`` and ``bse_eco2`` were built as patched copies of the committed
tree by ``make eco1_tree`` and ``make eco2_tree``, and signed off there with
``make eco1_bench``, ``eco2_bench``, ``eco1_function`` and ``eco2_function``
at ``THREADS=4``. The tree was commit b552226 with the working copies of the
model, ``model/gen_cases.py``, ``eco/`` and the two revision configurations
laid over it and committed in a scratch repository, since these are not
committed yet. In both copies ``model/gen_cases.py --revision ecoN --check``
regenerates the cases of the patch exactly (19 cases for ``bse_eco1``, 24 for
``bse_eco2``), and ``--check`` still passes on the base cases.

Results
-------

The base column is the sign-off run of the first full pass. Its bench has
since gained the checks of commit b552226, which the revision copies carry.

.. list-table::
   :header-rows: 1

   * - check
     - ``bse`` (first full pass)
     - ``bse_eco1``
     - ``bse_eco2``
   * - bench runs
     - 10 of 10 pass
     - 11 of 11 pass
     - 12 of 12 pass
   * - simulated time of all runs
     - 1.99 ms
     - 2.91 ms
     - 3.31 ms
   * - wall time of all runs (``rtl_simulation_s``)
     - 24.3 s
     - 30.8 s
     - 43.5 s
   * - ``bench_spectrum_cycles``
     - 2048
     - 2048
     - 2048
   * - mutants, all modules
     - 28 of 30 (93.3%)
     - 30 of 30 (100%)
     - 30 of 30 (100%)
   * - mutants, control logic
     - 18 of 20 (90%)
     - 18 of 20 (90%)
     - 18 of 20 (90%)
   * - line coverage
     - 99.20%, 1,616 of 1,629
     - 99.21%, 1,622 of 1,635
     - 99.21%, 1,636 of 1,649
   * - branch coverage
     - 98.07%, 662 of 675
     - 98.53%, 671 of 681
     - 98.55%, 679 of 689

The revision runs add 0.86 ms of simulated time (``rounding``) and 0.40 ms
(``saturation``). The machine was loaded by other runs at the time, so the
wall times are high. ``bse_eco2`` notes it::

   note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow

An earlier ``bse_eco2`` run with the same simulated time (3.3 ms) took 34.0 s
on a quieter machine. Coverage took 140 s and 108 s, mutants 613 s and 696 s
for ``bse_eco1`` and ``bse_eco2``, at four threads.

``lock`` is not applicable in a copy, since the copy has no locked folder
beside it, and the run says so and compares nothing.

The revision configurations include ``signoff/bse.limits.toml``, which the
patches do not touch, and the base configuration is checked against the lock
in the repository itself.

The clip of the last-frame shift (``low_result`` and ``high_result`` in
``bse_average``), which no base case reaches, is covered in both revisions,
and no line or branch that the patches add is left out. The two survivors
are those of the base's control draw, which the run record Mutant survivors
shows to be equivalent by proof::

   survivor 99 (control): rtl/bse_input.sv:298: 'assign pipeline_busy = ...' stuck at 0, in the logic of u_input.pipeline_busy
   survivor 104 (control): rtl/bse_fft_rotate_w8.sv:65: '|valid' stuck at 1, in the logic of u_fft.u_rotate8.u_gate.enable

The draw comes from the text of each expression, so it is nearly that of the
base. One mutant of ``bse_eco1`` lies in the changed accumulate
(``high_saturate`` stuck at 1, caught by ``reg_reset``), and two of
``bse_eco2`` in the code of ECO 2, both caught by ``saturation``::

   10,all,caught,"test=saturation,watchdog_ns=3000000","rtl/bse_average.sv:230: u_control.abort inverted in 'rst || abort', in the logic of u_average.bin_clipped"
   97,control,caught,"test=saturation,watchdog_ns=3000000","rtl/bse_control.sv:378: u_average.spec_done inverted as the condition of 'clip_count <= clip_work;', in the logic of u_control.clip_count"

To reach more of the new code we also drew a second set for ``bse_eco2``
(``--only mutants --seed 2``, 938 s). It passes both bars, 26 of 30 (86.7%)
and 15 of 20 (75%), and its mutants in ``SATURATION``'s read leg and in the
spectrum writer are caught. A first draw, before the case of shift 6 was
made to saturate, left this survivor::

   17,all,survived,,rtl/bse_sram_256x64.sv:11: u_average.write_low[21] stuck at 0 at pin wd_in of u_average.g_bank[0].u_bank.u_macro

No case wrote a sum of 2^21 or more back to the averager's memory. The case
of shift 6 now sweeps 65 frames, writes back sums up to about 0x3F0000, and
``rounding`` catches the mutant. The nine survivors left in that draw are in
base code that the patches do not touch (FFT clamp and tag queue, twiddle A,
clock gate enables, ``input_idle``, the line search, the divider's reset),
and are left to the base bench.

Revision runs
-------------

``rounding`` runs one sweep for every shift from 0 to 8 (N = 2, 3, 5, 9,
17, 33, 65, 2 and 1) with sums at the half step, one below it, and for
shifts 1 to 6 at the lowest sum that rounds into the clip and one below, then
``rst_n`` in a last frame and 24 ``SWEEP`` writes cut by ``reg_rst_n`` of
exactly four ``reg_clk`` periods at 1 ns steps::

   reg_rst_n of 16.12 ns across a write: 16 of 24 commands performed

``saturation`` runs sweeps with 1, 255, 0, 300 and 2,048 saturated bins,
reads ``SATURATION`` during a last frame and clears it across the clock in
which ``COUNT`` takes a frame::

   COUNT took the frame between clocks 6162 and 6223 of the sweep, after 66 reads
   clears at the end of a frame: 6 left the flag set, 4 cleared it

It then takes ``ABORT`` in a last frame, ``rst_n`` of 0.6 clock periods in a
last frame at two phases, ``reg_rst_n`` during a sweep and twelve clears cut
by the shortest ``reg_rst_n``.

Faults found
------------

The first ``saturation`` run of ``bse_eco2`` failed after ``ABORT`` in a last
frame::

   BENCH FAIL saturation: SATURATION of sat_one after ABORT in a last frame: read 000001ff from 0013, expected 00000101 at 406385.6 ns

``bin_clipped`` is on the averager's gated clock. ``ABORT`` clears the valid
pipeline, the gate then closes, and the two flip-flops kept the clip bits of
the pair that was in the write slot, which the control unit added in every
clock until the working count stopped at 255. At the end of a frame this
cannot happen, because ``output_valid`` keeps the gate open for the clock
that clears them. ECO 2 now clears ``bin_clipped`` with the valid pipeline on
``rst`` and ``ABORT``, in the D logic of the two existing flip-flops, and the
run passes.

Both reset checks were seen to fail on a pulse below the minimum, with
``+reg_reset_width_ns`` on the ``bse_eco2`` bench, built outside signoff with
signoff's Verilator options from an earlier state of the same patches
(before commit b552226 and the 65-frame case of shift 6):

.. list-table::
   :header-rows: 1

   * - ``reg_rst_n`` low
     - ``rounding``
     - ``saturation``
   * - 16.12 ns (four periods)
     - pass
     - pass
   * - 12 ns
     - pass
     - not run
   * - 10 ns
     - pass
     - not run
   * - 8 ns
     - fail, ``SWEEP`` performed twice 11 ns into its write
     - fail, ``SATURATION`` read 00000000 after a clear cut 16 ns in
   * - 6 ns
     - fail, ``SWEEP`` performed twice 8 ns into its write
     - fail, as at 8 ns
   * - 4 ns
     - not run
     - fail, as at 8 ns

These are the two failures of the review's bridge simulation, a second
execution and an acknowledge with zero data handed to the next access.

Cell estimate
-------------

Yosys 0.69 (``read_slang``, ``synth -flatten``, ``dfflibmap``, ABC at
``-D 1000``) on the changed modules, mapped to the LVT SS libraries of the
kit. This is not the flow's synthesis and its counts are estimates.

.. list-table::
   :header-rows: 1

   * - logic
     - ``bse``
     - ``bse_eco1``
     - ``bse_eco2``
   * - the two saturating adds of the accumulate, alone
     - 188
     - 322
     - 322
   * - ``bse_average``
     - 2,069
     - 2,115
     - 2,127
   * - ``bse_control`` with ``bse_control_sequencer``
     - 3,397 (738 flip-flops)
     - 3,397
     - 3,480 (755 flip-flops)

ECO 1 adds about 134 cells as a change to the existing adders, or places 322
if the accumulate is mapped again. ECO 2 adds about 95 cells and 17
flip-flops. Both stay below 500 added or moved, with room for the neighbours
that legalization moves.

Not run or not checked
----------------------

- The layout checks of both revisions (``equiv``, ``rtl``, ``frozen``,
  timing, scan, placement and the decks), since the ECO scripts and
  databases do not exist yet. The configurations name
  ``build/eco1/final.odb``, ``final.gds`` and ``synth.v`` (``build/eco2``
  likewise) one folder up from the copy. Their ``[frozen]`` tables are left
  to the ECO scripts.
- Gate-level simulation of the revisions.
- The base configuration. Of its inputs only the model changed, and
  ``model/gen_cases.py --check`` still regenerates the base cases exactly.
  The ten base runs did run in both copies, on the revisions' RTL.
- A bench scan whose envelope sweeps saturate (finding E4), which only the
  model covers.
- The lowest saturating sum of shift 7 in the bench, which would need a
  sweep of 129 frames, and sums above 2^22 written back to the averager's
  memory, which need more than 64 frames of full power. The model covers the
  first.
- A clear or read in exactly the clock in which ``COUNT`` takes a frame,
  which no black-box bench can place; the model's clock-level test covers it.
