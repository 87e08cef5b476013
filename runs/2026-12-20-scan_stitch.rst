Scan chains after placement
===========================

Global placement stitches the chains by location. The scan stitch stage
traces every chain from its ``scan_in`` port through the SI pins, buffers
and inverters to its ``scan_out`` port, checks that every scan flip-flop is
on one chain, that every SE pin is driven from ``scan_en``, that the 16
``clk`` chains differ by one flip-flop at most, and that no synchronizer
flip-flop is a scan flip-flop, and writes the chain report with the
polarity of each chain.

On the second placement::

   17 chains, 14914 scan flip-flops, clk chains 926 to 927 long
   chain clock   length polarity first                                        last
   0     clk        926 true     u_input.table_data\[26\]$_DFF_P_             u_fft.u_stage1.u_line.read_data\[0\]\[1\]$_DFF_P_
   3     clk        927 inverted u_fft.u_twiddle_a.bank_address\[7\]$_DFF_P_  u_fft.u_stage1.u_line.read_data\[3\]\[5\]$_DFF_P_
   16    reg_clk     94 true     u_bridge.u_bus.request_wdata\[18\]$_DFFE_PP_ u_bridge.u_bus.request_wdata\[12\]$_DFFE_PP_

Every SDFH stage inverts, so a chain of odd length gives ``scan_out`` the
inverse of what entered at ``scan_in``. The finish stage traces the chains
again and found them unchanged after the clock tree, the hold buffers and
routing.

The synchronizer check was seen to fail on the first placement, which was
made before the scan swap learnt the escaped vector names::

   Error: scan_stitch.tcl, 40 synchronizer flip-flops made scan flip-flops: {u_bridge.u_bus.u_sync.stage1[0]$_DFF_P_} {u_bridge.u_bus.u_sync.stage1[1]$_DFF_P_} {u_bridge.u_bus.u_sync.stage1[2]$_DFF_P_}

The comparison of the finish stage was seen to fail on a copy of the order
file with two flip-flops of chain 3 swapped.

Not checked here: the shift itself in simulation, which the project's scan
check does from the chain report.
