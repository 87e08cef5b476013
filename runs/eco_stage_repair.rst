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
