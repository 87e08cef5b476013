Accumulate slack on the routed database
=======================================

The accumulate adds the registered bank read to the bin power and saturates
the 24-bit sum in one cycle, and it must keep 150 ps of setup slack for the
rounding operand of ECO 1. ``checks/accumulate_slack.tcl`` (``make
check-accumulate``, part of ``make checks``) times this path on the routed
database at SS, with the functional constraints, propagated clocks and the
flow's own SPEF. It finds the registers by structure rather than by name:
the read registers take the averager banks' read data at their D pin, and
the sum registers drive the banks' write data.

We ran it on the final database of the first full pass (flow of commit
4540ced) and its ``final.spef``, with ``openroad -threads 2``. It took
about 2.5 minutes and 2.3 GB of memory. It found the 4 bank macros, 192 read registers and
48 sum registers, and timed all 48 sum register D inputs::

   4 bank macros, 192 read registers, 48 sum registers
   PASS accumulate_slack: worst setup slack +433.84 ps at SS, limit 150 ps, 0 of 48 sum register inputs below it, u_average.held_word[1][8]$_DFF_P_/QN to u_average.write_low[10]$_DFF_P_/D

The worst path runs from a read register of bank 1 to bit 10 of the low
sum. It takes 459.4 ps from the launch clock pin to D, and the capture
clock arrives 82.8 ps before the launch clock::

                 68.55    2.04  427.65 ^ u_average.held_word[1][8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                 55.98    0.84  887.05 ^ u_average.write_low[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                 15.90    0.21 1344.90 ^ u_average.write_low[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                433.84   slack (MET)

Bad inputs
----------

A limit above the measured slack (``CHECK_SLACK_LIMIT=450``) failed, with
2 of the 48 inputs below it. We then bypassed the 192 read registers in a
copy of the database, moving the loads of each register's output to the
net at its D pin. The first version of the check passed that copy with
+300.74 ps, from ``u_average.select[1]`` to ``u_average.write_high[10]``.
The scan chains run through the read registers, so the bypass also put the
scan inputs of 55 other registers into the read data's fan-out, and the
check took every register there as a read register. It now takes only D
pins and fails when a sum register lies in that fan-out::

   FAIL accumulate_slack: the bank read data reaches 48 sum registers without a read register, u_average.write_high[0]$_DFF_P_ among them

.. list-table::
   :header-rows: 1

   * - input
     - result
     - exit
   * - first pass database, limit 150 ps
     - PASS, +433.84 ps
     - 0
   * - same, limit 450 ps
     - FAIL, +433.84 ps, 2 inputs below
     - 2
   * - read registers bypassed, first version of the check
     - PASS, +300.74 ps
     - 0
   * - read registers bypassed
     - FAIL, 48 sum registers without a read register
     - 2

The exit status is make's. The copy with the bypass was extracted by the
check itself, since its database is newer than the SPEF.

Not checked
-----------

The check reads SS alone and judges only the operand from the bank. The
power operand (``add_low``, ``add_high``) and the hold side of the same
registers are left to the sign-off timing. A database that has no path
between the two register sets fails by its own branch, which no bad input
has reached yet. The check has not yet run inside ``make checks`` after a
sign-off run.
