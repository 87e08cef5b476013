Fixes after the build of 69e9c3f (trials on copies of its databases)
=====================================================================

The build of 69e9c3f (run record "Rebuild with the RTL's register names")
signed off no revision. This record gives the trials behind commit 33e4c02,
each on a copy of that build's databases or on a trial flow from its
synthesis; none of them is a sign-off of a new layout.

Clock slew at TT on a trunk net
-------------------------------

Read: the base's ``clocks`` failure (60.05 ps at TT, limit 60, on
``u_power.offset[4]``) and the tree in that build's ``final.odb``. The
register hung on ``clknet_3_7__leaf_clk_regs``, a net driven by a
``BUFx12`` at (218.3, 113.9) um that also drives ten leaf buffers, a
``CKINVDCx9p33`` load and this one register, 52 um from the driver. Its
slew is the trunk's. ECO 2's round then put ``u_control.clip_work[6]`` on
the same net (60.83 ps at TT).

Change: after the tree, every register on a clock net that also drives
``clknet_leaf_*`` buffers moves to the nearest of those leaves. The trial
(flow from the floorplan to global route on 69e9c3f's synthesis, 8
threads) moved 6 registers, the farthest 55.2 um from its new driver
(``u_input.x_sof``). Clock slew at TT can only be read on extracted wires;
it has not been read on a layout of this flow yet.

Port register alone behind a cluster buffer
-------------------------------------------

In the same trial, ``u_bridge.u_core.state[3]`` sat alone behind
``port_clock_buffer_1`` on the port subtree and came out +49.8 ps from the
mean after the tree and +54.8 ps after global route (limit 50). The step
that moves gated port registers more than 35 ps off the mean now also lets
an ungated register on the port subtree move to a leaf of the free ``clk``
tree within 25 um: ``state[3]`` moved to ``clknet_leaf_64_clk_regs``
(-1.1 ps). Three registers of ``port_clock_2`` stay at +48 ps on the
placement estimate, with no leaf nearer the mean within reach. On the
extracted wires of 69e9c3f the whole port subtree came out early (-24 to
-61 ps), so these estimates are not the final figures; the ECO stage
judges the port registers on the extracted wires.

Setup margin
------------

69e9c3f repaired setup to zero and ended at +3.04 ps after the tree and
-26.87 ps after global route (sign-off +1.1 ps). Setup is now repaired to
15 ps after the tree and 10 ps after global route. The trial:

.. list-table::
   :header-rows: 1

   * - figure
     - 69e9c3f build
     - trial
   * - setup / hold after the tree (ps)
     - +3.04 / +12.64
     - +31.17 / +13.20
   * - setup / hold after global route (ps)
     - -26.87 / +12.21
     - +6.86 / +15.00
   * - skew at SS after global route (ps)
     - 108.7
     - 92.9
   * - global route overflow
     - 0
     - 0

Repair step in each ECO round
-----------------------------

The rounds repair on placement estimates. In 69e9c3f ECO 1 ended at
-3.3 ps setup and -0.07 ps hold, ECO 2 at -4.0 ps setup and -16.1 ps hold
at FF (``u_control.u_sequencer.ch_tune_valid`` to ``timer[1]``). The base's
ECO stage now also runs on each round's cleared layout.

- Extraction of a DEF must read the platform's layer resistances first:
  without them the wires had a tenth of their resistance, and the repair
  read +17.6 ps setup and +1.4 ps hold on ECO 2 where sign-off reads -4.0
  and -16.1. With them it read -4.04 and -16.15, as the revision's own
  finish did.
- A first repair sized cells for setup: on ECO 2 it moved
  ``u_search._08510_`` (an ``INVx4``), routed 141 nets again without a
  marker, and took setup from -4.04 to -42.82 ps at SS through a 34-pin
  net that the scratch route made longer. Setup is therefore repaired by
  threshold voltage swaps alone, which keep the cell's place and wires.
- With swaps alone: 2 swaps, 18 hold buffers, 2 slew buffers and the delay
  cell in front of the port subtree, 129 nets routed again with no marker
  (scratch route 11 minutes on 6 threads), then the revision's finish:
  setup +1.55 ps, hold +3.96 ps, port registers 45.0 ps from the mean
  (from 61.4), no antenna violation. ``signoff run ... --only
  frozen,slack,clocks,electrical,routing,lvs`` on that layout (3 jobs):
  slack PASS (42 of 42), electrical PASS (13 of 13), lvs PASS (7 of 7),
  frozen FAIL on ``clock_tree``: the delay cell ``port_clock_delay`` and
  ``port_clock_root`` on its output are clock tree changes. A round
  therefore no longer puts a delay in front of the port subtree; it reports
  the port registers and leaves them to sign-off (commit after 33e4c02).
  The base's ECO stage keeps the delay cell. ``clocks`` failed on the
  clock-pin slew of 60.83 ps at TT on ``u_power.offset[4]``, the trunk
  register of 69e9c3f's tree (see above), and ``routing`` failed on 64
  markers that the repair's scratch route left against held nets: corner
  spacing on M2 (19), M3 (32) and M4 (3), end-of-line keep-out and spacing
  on M2 and M3 (7). The router's own report of the scratch route had shown
  none.
- Clearing that route with the rounds' ``eco_clear.sh`` (4 threads,
  counting the round's nets as well): 78, 40, 9, 2, 3 and 0 markers on
  counted nets in six passes (65 patches, 2 routes), and the full check
  found none, in 35 minutes. Every repair route, the base's ECO stage's
  too, is now cleared so (commit 962cd9e). Sign-off's ``routing`` check
  has not been run on the cleared layout.
- Since then, setup under 10 ps also triggers the stage, and the swaps go
  to a 10 ps margin.
- The base mode of the changed script on 69e9c3f's routed database: setup
  +1.12, hold +2.70, 2 slew misses, port registers 61.1 ps, delay cell
  ``HB2xp67`` (36.2 ps), 2 new cells, 3 swaps, 10 nets to route; the route
  and finish of that trial were not run.

Frozen lists
------------

The ``[frozen]`` except lists named release 1.0's removed cells, so both
revisions of 69e9c3f failed ``frozen`` (99 and 55 changes not listed, 125
and 55 names matching no change). The names of the cells that a round
removes come from the layout of the revision before, so the lists are now
written in the revision's patched copy by ``flow/scripts/eco_except.py``
from the round's ``round_changes.txt`` and the repair's ``changes.txt``;
the committed list keeps only the added registers of ECO 2 by pattern.
The script fails if the round removed a cell outside the units that the
patch changes (seen once: ``--scope u_control.`` on ECO 2's record failed
on ``u_average._2074_`` and ``u_average._3484_``) and on a line that it
cannot read (seen once on ``removed x``). With the lists it wrote,
``signoff run ... --only frozen`` passed on both 69e9c3f revisions
(7 of 7 items; 189 and 142 placement changes, 17 clock tree changes
allowed).

Not looked into
---------------

- The clearing step of ECO 1 left 12 markers on its counted nets, one of
  them the M2 short between ``eco1_n538`` and ``eco1_n558`` that sign-off
  found; the clearing passes oscillated (3, 14, 12, 3, 12 markers) and
  stop after 12 passes. Unchanged.
- The 13% longer wire of 69e9c3f against release 1.0.

Full build of 33e4c02
---------------------

A ``make signoff THREADS=10 SIGNOFF_ARGS=--record`` of 33e4c02 was started
from an empty folder in a fresh clone. Synthesis to global route took
19.9 minutes and gave the trial's figures exactly (setup +6.86 ps, hold
+15.00 ps, skew 92.9 ps after global route). Its detailed route was killed
by the kernel for memory 5 minutes in (28 GB resident, with 25 GB at 20%
of the first iteration), while sign-off checks of the ECO 2 trial and its
clearing ran beside it: the detailed route of the base needs the machine
to itself, as the Makefile's sign-off target already orders. It was run
again from the detailed route (``make eco THREADS=10``, the stage keys
keeping synthesis to global route), with nothing beside it:

- detailed route 44.0 minutes on 10 threads (37.8 GB), 0 antenna
  violations, 0 M7 wires in a corridor;
- the ECO stage on its extracted parasitics (7.8 minutes): setup +27.24 ps
  at SS (69e9c3f: +1.12), hold +1.45 ps (+2.70), no slew or capacitance
  miss (2), port registers 42.4 ps from the mean (61.1); a ``BUFx4`` in
  front of the port subtree took them to 35.7 ps, 2 hold buffers took the
  hold endpoints to +6.39 ps on the estimate of the repair, and 12 nets
  were routed again (2.4 minutes, no marker in the router's report). In
  33e4c02 that route is not cleared yet.

The finish, the GDS, sign-off and both rounds of that build were not run:
the session's time ended first. Clock-pin slew at TT, the final port
register offsets and everything else that sign-off reads are therefore
still unread on a layout of this flow.
