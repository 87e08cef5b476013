Clock tree on the gate placement
================================

The clock tree stage (``make cts``, 10 min 50 s on 6 threads) ran on the
placement of place_gate, with the flow of commit 01136fe. Both corners are
loaded in one session, SS for setup and FF for hold, with the clock wires
estimated as M5. The 27 macro clock pins are taken off before the tree and
hung on the nearest leaf of their own gate's tree afterwards.

Port registers
--------------

The port budgets count from the mean clock arrival, and the specification
allows a register at a port 5% of the period (50 ps on ``clk``) from it. The
first run of the stage, with the move rule of the earlier trial, left the
channelizer pin registers at the south-west corner late::

   clock clk     slow registers 15984 latency 381.9 to 488.0 mean 428.8 skew 106.0 ps,  145 port registers, worst  58.0 ps off the mean (u_input.ch_i_pin[7]$_DFF_P_/CLK)
   clock clk     fast registers 15984 latency 229.0 to 306.3 mean 256.0 skew  77.3 ps,  145 port registers, worst  50.3 ps off the mean (u_input.ch_i_pin[5]$_DFF_P_/CLK)

They sit on the ungated tree (``clk_regs``), whose H-tree reaches the corner
last. We first gave each late leaf's port registers a new buffer fed from an
ancestor net, chosen by the ancestor's arrival plus the leaf stage's delay.
All eleven groups chose the same level-3 net, and the estimate left out the
wire from that net's driver to the corner, so the first round still read 48
to 63 ps late. We stopped that run.

The stage now moves the 117 ungated port registers to a root buffer of their
own (``port_clock_root``, BUFx4) before the tree. The tree builder then
treats ``port_clk`` as a subtree, like a clock gate's, and balances its
latency against the others::

   [INFO CTS-0010]  Clock net "port_clk" has 117 sinks.
   clock clk     slow registers 15984 latency 388.5 to 518.6 mean 435.3 skew 130.0 ps,  145 port registers, worst  43.1 ps off the mean (u_fft.u_stage5.u_line.read_data[0][18]$_DFF_P_/CLK)
   clock clk     fast registers 15984 latency 239.0 to 309.0 mean 266.6 skew  70.0 ps,  145 port registers, worst  21.5 ps off the mean (u_fft.u_stage5.u_line.read_data[0][18]$_DFF_P_/CLK)

The worst port registers are now the last flip-flops of scan chains 9 and
10, which drive ``scan_out[9]`` and ``scan_out[10]``. The registers at the channelizer pins are within
the limit.

.. list-table::
   :header-rows: 1

   * - figure
     - move rule (first run)
     - own root for port registers
   * - tree buffers
     - 2,227
     - 2,226
   * - mean insertion delay, SS / FF (ps)
     - 428.8 / 256.0
     - 435.3 / 266.6
   * - register skew, SS / FF (ps)
     - 106.0 / 77.3
     - 130.0 / 70.0
   * - worst port register from the mean, SS / FF (ps)
     - 58.0 / 50.3
     - 43.1 / 21.5
   * - setup WNS at SS, before / after repair (ps)
     - -2.59 / +5.13
     - +0.38 / +2.41
   * - hold WNS at FF, before / after repair (ps)
     - -106.97 / +6.80
     - -74.27 / +7.47
   * - hold buffers
     - 6,831
     - 6,588
   * - standard-cell area (um2)
     - 25,705
     - 25,676

The register skew rose by 24 ps at SS with the new root. No limit binds it,
and hold repair needed fewer buffers. The figures come from the stage's own
report (``report_port_registers`` in ``flow/scripts/corners.tcl``) with
placement parasitics. They are measured again from the extracted layout by
``checks/clock_skew.tcl`` and by sign-off.

Not checked here: clock slew at TT, and the arrivals with extracted wires.
