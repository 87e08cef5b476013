Hold repair in the ECO stage of the closure run
===============================================

The closure run's detailed route ended with no marker (``make signoff
THREADS=10``, flow of commit bde78a0 to detailed route). On the extracted parasitics, with
SS, TT and FF in one session, the ECO stage read setup met and one hold
miss::

   worst slack max 23.44
   worst slack min -19.41
   Startpoint: scan_in[1] (input port clocked by clk)
   Endpoint: u_fft.u_twiddle_a.bank_write_data[30]$_DFFE_PP_

It is the path of the first full pass: ``scan_in[1]`` through its input
buffer to the SI pin of chain 1's first flip-flop. That flip-flop sits on
the twiddle A gate's tree, whose leaf reaches it at 443 ps at SS, while the
input budget counts from the reference register's 382 ps. The data path
through the input buffer takes 55 ps and the check needs 75. Global route
had left at least 15 ps of hold at SS, TT and FF on every endpoint, so the
routed clock wires moved this one path by about 35 ps.

.. list-table::
   :header-rows: 1

   * - corner
     - hold slack after detailed route (ps)
   * - SS
     - -19.41
   * - TT
     - -14.31
   * - FF
     - -14.59

Repair and the router
---------------------

The stage's repair inserted one buffer on the path (worst hold +5.36 ps
after it) and routed its two nets again. The detailed route of the whole
block that follows did not converge:

.. list-table::
   :header-rows: 1

   * - pass
     - time
     - markers
   * - 0
     - 17.7 min
     - 399 (218 M1 and 180 M2 spacing, 1 V4 cut spacing)
   * - 1
     - 16.1 min
     - 399, the same by layer
   * - 2
     - stopped after 1 min
     - DRT-1231

The third pass stopped the stage with::

   [ERROR DRT-1231] Pin u_search.spectrum_word\[71\]$_DFFE_PP_/SI does not have access point

That pin is on neither of the two rerouted nets. Each pass took about as
long as a pass of the full detailed route, at up to 41 GB. An earlier
attempt of the stage had no routing layer setting, so its incremental route
could have used M8, M9 or a corridor's M7. It was stopped at the start of
its detailed route, and the stage now sets the layers as the routing stages
do (commit 7275f61). The attempt in the table above had the setting.

In-place swap
-------------

A repair that keeps every wire was measured on the routed database in a
separate session: the input buffer swapped from ``BUFx2_ASAP7_75t_L`` to
``BUFx2_ASAP7_75t_R`` (same footprint and pins) brings the worst hold from
-19.41 ps to -10.80 ps, which is not enough. No weaker buffer has the same
footprint.

Outcome
-------

The run went on with ``ECO_REPAIR=0``, which keeps the routed database, so
the hold miss stands for sign-off and is listed in ``signoff/pending``.
Not tried yet: a larger hold margin before detailed route for paths from
input ports, whose hold depends on the skew between two subtrees, and an
ECO route that destroys the wires of the pins the router reports without
access and then routes again.

Repair routed in a scratch session
----------------------------------

The ECO stage now routes the nets of its repair as the ECO rounds do
(``flow/scripts/eco.tcl``, ``eco_route.tcl``, ``eco_splice.py`` and
``eco_load.tcl``). The repair's cells are legalized with every other cell
locked, the wires of every net on a new or resized cell and of every net
whose M1 to M3 wires cross such a cell are removed, and the patched DEF is
routed in a session of its own in which every other routed net is held as
a special net. The routed nets are spliced back into the DEF, from which
the stage's database is read again.

We ran the stage of commit ccba217 on a copy of the closure run's routed
database and its SPEF, at four threads beside the sign-off of the next
run, and then the finish stage on its result::

   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   eco: 1 new or resized cells, 4 nets routed again
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   eco: scratch route took 124 s

The four nets are ``scan_in[1]``, the new buffer's output and two nets
whose low wires crossed the buffer's site. The one marker of the first
pass was an M2 short between a clock leaf net and a held net, which the
second pass cleared.

.. list-table::
   :header-rows: 1

   * - figure
     - whole-block detailed route
     - scratch session
   * - nets routed
     - every net, 2 of them changed
     - 4
   * - router markers after each pass
     - 399, 399, then DRT-1231
     - 1, 0
   * - time of the route
     - stopped after 35 min
     - 2.1 min
   * - memory at its peak
     - up to 41 GB
     - 4.5 GB
   * - setup / hold after the finish stage's extraction (ps)
     - not reached
     - +23.44 / +5.19

The closure run's successor did not need the repair, because the global
route stage now leaves the scan inputs 40 ps more hold margin
(``runs/scan_input_hold.rst``), so the stage ran on the base only in this
test. The ECO stage as changed has not been through sign-off.

