Mutant survivors of the frozen RTL
==================================

The sign-off's mutants check of the first full pass caught 28 of 30 mutants
of the general draw and 18 of 20 of the control draw, which meets both bars.
Four survived (rows 8, 21, 98 and 103 of ``mutants/mutants.csv``)::

   8,all,survived,,rtl/bse_clock_gate.sv:15: u_fft.u_stage1.u_line.u_gate.clk inverted at pin CLK of u_search.u_clock_gate.u_icg
   21,all,survived,,"rtl/bse_power.sv:130: bit 0 of a constant inverted in 'if (rst || abort) begin', in the logic of u_power.stage2_valid"
   98,control,survived,,"rtl/bse_input.sv:298: 'assign pipeline_busy = stage1_valid | ... | stage6_valid' stuck at 0 ..."
   103,control,survived,,"rtl/bse_fft_rotate_w8.sv:65: '|valid' stuck at 1, in the logic of u_fft.u_rotate8.u_gate.enable"

The sign-off's own proof found mutant 8 to differ and left the other three
undecided within its time limit. We applied mutants 8, 21 and 98 by hand to a
copy of ``rtl/`` and ran the bench on it with Verilator, to see what each
changes before writing a test.

Cause and answer
----------------

- Mutant 8 runs the search on the falling edge. The control unit then sees
  the end of the search and the answer to an entry read one clock early each,
  so a scan candidate's turn is two clocks short. No run held the turn to
  its length. The ``scan`` run now checks every turn against
  ``SETTLE + 2048 (N + 1) + 333`` clocks, which is 10,637 in its case::

     BENCH FAIL scan: tune request 1 first high 10635 clocks after the transfer before it, expected 10637 at 69241.0 ns

- Mutant 21 lets bin power give out one stale sample with ``p_valid`` high
  after an abort. After an idle abort that sample has index 0 and does
  nothing. With the stream stopped after sample 2046 of the frame behind a
  kept last frame, the stale sample carries index 2047 of that frame, and
  the averager writes word 255 and starts a search after the abort. The
  ``drops`` run now ends with that case and reads ``STATUS`` six times after
  the ``ABORT``::

     BENCH FAIL drops: STATUS 00000003 in read 0 after ABORT with the stream stopped at 295322.8 ns

  A first attempt stopped the stream after sample 1030. The stale sample then
  rewrote word 1 with a power of zero, which equals the tone case's value of
  that bin, and the mutant passed.

- Mutant 98 cannot be seen at the ports. While the input sequencer is idle,
  the samples left in its pipeline always end at stage 7 or ``x``, so the
  stages 1 to 6 term adds nothing. ``checks/input_busy.sby`` proves that
  invariant. A first reading took the mutant to be the whole
  ``pipeline_busy`` stuck at 0. That version freezes the pipeline with
  ``x_valid`` high after every plain sweep, and ``FRAME_COUNT`` then counts a
  spectrum every 2,048 clocks while the engine is idle. Every case now reads
  ``FRAME_COUNT`` before and after its table reads, which fails that hand
  mutant in the ``tone`` run (``read 00000018 from 000f, expected 00000004``)
  but not mutant 98 itself.

- Mutant 103 opens the W8 rotator's gate in every clock. Its outputs differ
  only in clocks with ``out_valid`` low, which nothing downstream reads.
  ``checks/rotate8_gate.sby`` proves the rotator part. The argument for the
  units downstream is written out in the specification and not proved.

Proofs
------

``make -f checks/proofs.mk proofs`` ran both proofs, with its work
directories outside the tree::

   PASS input_busy: with the sequencer idle, stages 1 to 6 hold no sample without stage 7 or x
   PASS rotate8_gate: u_rotate8 with its gate always open gives the same valid samples and flags

.. list-table::
   :header-rows: 1

   * - task
     - engine
     - expected
     - result
     - time
   * - ``input_busy_idle``
     - ABC PDR
     - pass
     - pass
     - 1 s
   * - ``input_busy_while_running``
     - ABC PDR
     - fail
     - fail at step 3
     - 3 s
   * - ``rotate8_gate_valid_clocks``
     - ABC PDR
     - pass
     - pass
     - 22 s
   * - ``rotate8_gate_every_clock``
     - Yices BMC
     - fail
     - fail at step 10 (``out_im``)
     - 1 s
   * - ``rotate8_gate_closed_gate``
     - ABC PDR
     - fail
     - fail at step 12 (``out_valid``)
     - 3 s

The rotator miter was first run with k-induction in Yices. The induction step
passed at depth 24 in 2.5 minutes, but the base case took a minute per step
beyond step 15 and was stopped at step 22, so PDR replaced it.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - run
     - general draw
     - control draw
     - survivors
     - bench simulation
   * - first full pass
     - 28 of 30
     - 18 of 20
     - 8, 21, 98, 103
     - 1,992 us, 24.3 s
   * - this change
     - 30 of 30
     - 18 of 20
     - 98, 103 (proved)
     - 2,042 us, 19.0 s

The "after" row is ``signoff run signoff/bse.toml --only
lock,design,bench,mutants -j 4`` on the final bench, which passed all ten
runs and both mutant bars::

   PASS  bench        14 of 14 items passed, 180 s
   PASS  mutants      2 of 2 items passed, 618 s
   all pass 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
   control pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The bench's simulated time grew by 50 us, nearly all in the ``drops`` run
(291 to 340 us). Its wall time depends on the load of the machine, which
another job shared.

Not checked
-----------

- The sign-off still lists 98 and 103 as survivors, because its own proof
  does not finish on them. Our proofs are not read by it.
- The premise of the ``input_busy`` invariant lies 4,096 clocks or more deep,
  beyond a formal cover. The ``scan`` run reaches it in 43 clocks, counted
  by a monitor in a debug copy of the bench.
- The downstream argument for mutant 103 (stages 9 to 11, the W32
  multiplier, bin power and the averager) is written, not proved.
- The turn check runs in the ``scan`` run only, where ``ch_valid`` is high in
  every clock. The ``timeout`` run decimates the channelizer by 4 and its
  turns move by two clocks with the phase of ``ch_valid``.
- The turn figure was also measured on copies of the scan case with
  ``SETTLE`` 0, 1, 2, 3 and 291 and ``LINE.FRAMES`` 1 (the table results of
  those copies were not checked). ``SETTLE`` 0 gave the same turn as 1.
- Gate-level simulation and coverage were not run with the new bench.
- The hand mutants were run with builds at ``-O0``. Only the sign-off run
  above used the mutated netlist of the sign-off.
