Closure run 2
=============

The second closure run took the base from global route to GDS with the scan
inputs' extra hold margin of the global route stage
(``runs/scan_input_hold.rst``) and signed it off. ``make signoff
THREADS=10 SIGNOFF_ARGS=--record`` ran from commit 4831cb5, RTL of commit
dd4d381, and the sign-off command gave SIGNOFF PASS for ``bse`` in both
modes::

   SIGNOFF PASS bse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project check passed on the final database beside it: the floorplan
check, the four-state reset check, scan shift through all 17 chains,
SLVT share, M7 tracks, port-register skew and insertion delay at SS, TT and
FF, and the accumulate's slack. The hand-off views were written beside it
and each of their constraint checks passed.

How the run was made
--------------------

The build folder held the stages of the closure run up to the clock tree,
whose inputs had not changed. The global route and detailed route ran in a
first invocation from commit 63b73e5. Commit 2801aff then changed
``flow/backend.mk`` (the views stage removed, the ECO stage's scratch route
added), which is an input of every stage from scan stitching on. The scan
stitch stage ran again and gave a database of the same size, and the keys
of the clock tree, global route and detailed route stages were then renewed
without running them again, because the recipes of those stages had not
changed. ``build/flow/times.log`` carries a line that says so. Every stage
from the ECO stage on ran in the second invocation. A later ``make
signoff`` of commit 4fd8cf7 from an empty build folder ran every stage
afresh and gave the same 91 sign-off figures but a simulation's run time
(``runs/clean_build.rst``).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - global route
     - 5.3 min
     - no overflow; setup -10.47 ps and hold +15.02 ps, estimate
   * - detailed route
     - 34.2 min
     - 0 markers, 0 antenna violations, no M7 wire in a corridor
   * - ECO (extraction and timing)
     - 2.1 min
     - setup +18.27 ps, hold +4.39 ps, nothing to repair
   * - finish and GDS
     - 3.7 min
     - fill, scan chains as stitched, SPEF
   * - sign-off
     - 31.7 min
     - SIGNOFF PASS, beside the project's checks and the hand-off views

The sign-off took 31.7 minutes here against 55 in the closure run, with
the ECO 1 round on four threads beside it. We did not look into the
difference.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - closure run
     - closure run 2
   * - verdict
     - SIGNOFF FAIL (``slack``)
     - SIGNOFF PASS
   * - setup slack SS / TT / FF, ``func`` (ps)
     - +23.4 / +234.7 / +283.4
     - +18.3 / +234.7 / +282.2
   * - hold slack SS / TT / FF (ps)
     - -23.8 / -16.7 / -15.6
     - +11.9 / +10.9 / +4.4
   * - worst hold path
     - ``scan_in[1]`` to chain 1's first flip-flop
     - ``u_fft.u_twiddle_b.coefficient_im[9]`` to the SI pin of
       ``u_fft.u_stage7.delay_im[1][37]`` at FF
   * - clock-pin slew at TT (ps)
     - 28.4
     - 28.4
   * - clock skew at SS (ps)
     - 102.2
     - 102.2
   * - port registers from the mean arrival, SS / TT / FF (ps)
     - 44.6 / 31.0 / 23.6
     - 44.4 / 31.0 / 23.5
   * - IR drop ``VDD`` / ``VSS``
     - 0.98% / 1.07%
     - 0.98% / 1.07%
   * - power on the workload (mW)
     - 131.6
     - 131.6
   * - placed cells
     - 112,579
     - 112,593
   * - wire length (um)
     - 542,027
     - 542,068
   * - accumulate slack at SS (ps), project check
     - +432.99
     - +433.16

The global route stage added 14 hold buffers on the scan inputs, which is
the difference in cells. The clock trees are those of the closure run, so
slew, skew and the port registers' spread are unchanged.

The pending list was emptied before the sign-off started, since a row
under which nothing fails is itself a failure. The run's figures renewed
``runs/signoff.csv``.

Release run
-----------

With the record committed, ``signoff run signoff/bse.toml --release --out
build/signoff-release-bse -j 5`` ran on the same build beside the
revisions' sign-off and passed every release bar, its 16 recorded figures
within their room of the record::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not checked or still open
-------------------------

- The port registers of ``clk`` lie 44.4 ps from the mean arrival at SS,
  within the 50 ps limit but above the 40 ps aimed at. The clock tree was
  not built again in this run.
- Hold at FF has +4.4 ps on a register-to-register path, a thin margin
  that no repair margin in the flow asked for.
- The sign-off's DRC deck ran on 113 of 561 windows, and 352 of 50,044 RTL
  compare points rest on random cycles, as in the closure run.
