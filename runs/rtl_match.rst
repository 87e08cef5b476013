RTL register names through synthesis
====================================

The ``rtl`` check of the sign-off compares the final netlist with the RTL
register by register. It pairs registers by name first, and by their
behaviour where the names differ. In release 1.0 it passed for ``bse`` and
``bse_eco2`` with 352 and 72 compare points left to random cycles, and
stopped for ``bse_eco1``::

   error run: nothing behind [[retimed]] changed in the random cycles (u_fft.u_multiplier_a.sum_re[24], u_fft.u_multiplier_a.sum_re[25], u_fft.u_multiplier_a.sum_re[26] ...

Cause
-----

We synthesized the base at commit 5e32c95 again (``make place THREADS=6``)
and ran ``signoff run ... --only rtl`` on its placed database, with the
``[[retimed]]`` list of that commit. The check passed as in release 1.0
and its ``points.txt`` gave the same 8 unmatched registers::

   PASS  rtl          7 of 7 items passed, 772 s
           note: not a full proof: 346 of 50044 compare points rest on 20000 random cycles (u_fft.u_multiplier_a.sum_re[24], ...
   unmatched registers u_fft.u_multiplier_a.sum_re[24]
   ...
   unmatched registers u_fft.u_multiplier_a.sum_re[31]
   only in the RTL: u_fft.u_multiplier_a.part_re[2][13]
   ...
   only in the RTL: u_fft.u_multiplier_a.part_re[2][19]
   only in the final netlist: u_fft.u_multiplier_a.part_re[0][55]
   ...
   only in the final netlist: u_fft.u_multiplier_a.part_re[0][62]

The netlist has a flip-flop for each of the 8 bits, named
``u_fft.u_multiplier_a.sum_re[24]$_DFF_P_`` and so on, exactly as in
multipliers B and W32. What it lacks is a pairing for their inputs. The
aligned sum is ``(part_re[2] <<< 11) + (part_re[1] <<< 5) + part_re[0]``, so
``sum_re[24]`` to ``[31]`` are fed by the top piece sum ``part_re[2][13]``
and up, and those registers carry other names in the netlist.

The RTL keeps the multipliers' piece products and sums, the stage lines'
delay words and the smoothing windows in unpacked arrays. The front end
reads such an array as a memory, and the coarse pass of ``synth`` widens
it before mapping it to flip-flops (``runs/rtl_match/widening.ys``, the
multiplier alone through ``synth`` and ``rename -wire``)::

   Widening base width of memory part_re in module bse_fft_complex_multiplier by factor 4.

Every flip-flop of ``part_re`` is then named by the flat bit of word 0 of
the widened memory (64 flip-flops from ``part_re[0][0]`` to
``part_re[0][68]``), so the RTL's ``part_re[2][13]`` turns up as
``part_re[0][55]``. The check handles renamed registers, but how it
pairs them is not documented. Our reading is that it pairs them by their
behaviour, and that a multiplier gives little to go on: its registers are
clocked through its own clock gate, enabled only while samples pass
through, so without a sweep started over the register port they hold their
start values. In multipliers B and W32 the pairing succeeded, in A's top
pieces it did not, and the bits fed by them were left without a flip-flop
of their own. The same netlist gave 8 unmatched bits in one revision and
none in another (``bse_eco2`` in release 1.0), so the outcome turns on the
pairing, not on the design. The ``[[retimed]]``
lists named 20 register groups for this reason. ECO 1 changes only the
accumulate path, which left the 8 bits as the only points behind that
list, and none of them toggled, so the check stopped.

Activity in random cycles
-------------------------

``runs/rtl_match/count_toggles.sh`` builds ``fft_activity_tb.sv`` with
Verilator and drives every input of the RTL with random values in every
cycle of its clock, ``scan_en`` and ``test_mode`` held at 0, for 64 seeds of
20,000 cycles, as the check's random runs do. It counts the cycles in which
a multiplier's clock gate is enabled and the toggles of the 8 bits in each
multiplier. Its output is ``runs/rtl_match/toggle_counts.txt``.

.. list-table::
   :header-rows: 1

   * - 64 runs of 20,000 cycles
     - register accesses
     - sweeps started
     - multiplier gate enabled (A, B, W32)
     - ``sum_re[24]`` to ``[31]`` toggles (A, B, W32)
   * - resets released after power-on
     - 35,217
     - 0
     - 0, 0, 0
     - 0, 0, 0
   * - resets asserted at random, 1 cycle in 64
     - 23,325
     - 0
     - 0, 0, 0
     - 0, 0, 0
   * - one sweep of the tone case over the register port
     - 1,035 writes
     - 1
     - 4,101 each
     - 7,760, 6,176, 7,534

Random register traffic never started a sweep. A start takes a write of
exactly one pattern to one address, about 3 in a million accesses, so the
FFT does not run in the check's random cycles and none of the multipliers'
registers move there. When the FFT runs, the 8 bits of A toggle 970 times
each in one sweep, as often as those of W32. In that sweep the 8 bits of A
always held the same value (copies of the sign), while those of B and W32
differed in 16 and 4 cycles. With a random power-up state and no reset
the bits move in the first 15 cycles only, while the power-up contents
flush out. The pad bits of stage 1's line that are left to random cycles
after the fix (below) never toggle, neither in random cycles nor in the
sweep, because the RTL writes them as zeros.

The script was seen to fail (exit 1, empty output) on a bench with a
syntax error, on a missing count line and on one wrong spectrum bin.

Fix
---

``flow/scripts/synth_canonicalize.tcl`` runs through the flow's
``SYNTH_CANONICALIZE_TCL`` hook, after the RTL is read and before the first
coarse pass. It maps every memory to one register per word (``proc``,
``memory_collect``, ``memory_map``), as the check itself reads the RTL.
No array of the design should stay a memory, because the large memories
are macros. The flip-flops then keep the RTL's names
(``runs/rtl_match/canonical.ys``: ``part_re[0]``, ``[1]`` and ``[2]`` with
18, 23 and 23 flip-flops, the top bit ``part_re[2][22]``). The RTL is
unchanged. The ``[[retimed]]`` lists are gone from the three sign-off
configurations, and ``bse_eco1``'s ``rtl`` row from ``signoff/pending``.

The trial database of the fix (commit b364078's flow, ``make place
THREADS=8``, ``signoff run build/trial_rtl.toml --only rtl`` without a
``[[retimed]]`` list)::

   PASS  rtl          7 of 7 items passed, 406 s
           note: not a full proof: 72 of 50146 compare points rest on 20000 random cycles (u_fft.u_stage1.u_line.write_data[0][14], u_fft.u_stage1.u_line.write_data[0][15], u_fft.u_stage1.u_line.write_data[0][30] and 69 more)

.. list-table::
   :header-rows: 1

   * - trial database (synthesis to placement)
     - release 1.0 flow
     - with the fix
   * - synthesis: cells, flip-flops
     - 105,829, 16,071
     - 106,296, 16,061
   * - RTL registers without a flip-flop (unmatched)
     - 8
     - 0
   * - points on random cycles
     - 346 (338 undecided, 8 unmatched)
     - 72 (undecided)
   * - flip-flops only in the netlist
     - 316
     - 296
   * - ``[[retimed]]`` groups
     - 20
     - 0
   * - check time
     - 772 s at ``-j 4``
     - 406 s at ``-j 6``

The 72 points left are the pad bits of stage 1's delay line: bits 14, 15,
30, 31, 46, 47, 62 and 63 of each of the four ``write_data`` words, the two
bits above each 14-bit half of a sample, which the stage writes as zeros.
Each has a flip-flop of its own name in the netlist. The proof starts both
designs from matching but arbitrary states and leaves these bits
undecided. The same 72 points were left in ``bse_eco2``'s check in release
1.0. Stages 2 to 5 have the same pad bits and are proved. Note that the
random cycles never move these 72 points, which are zero in both designs
once written, and that the check does not ask them to, because no
``[[retimed]]`` list is left.

Correction, from the release build of release 1.1 (run record "Release
build of release 1.1"): there the 72 points are spread over the delay lines
of stages 1 to 5, 32, 16, 8, 8 and 8 bits, in all three revisions
(``rtl/points.txt`` of each sign-off). The trial's own ``points.txt`` was
not kept, so the statement above that they all lie in stage 1 and that
stages 2 to 5 are proved is not borne out by any list kept.

The flip-flops only in the netlist are the read side of the same pad bits
(``read_data``, ``slot`` and ``head`` of the five lines), which the check's
reading of the RTL removes because nothing reads them, the lines'
``filled`` counters and ``u_average.bin_clipped``, whose netlist form
differs from the RTL's. Those only in the RTL are registers that synthesis merged with
an equal one (the W8 rotators' low products, bit 0 of the smoothing
lanes' product sums, one input square).
