Launeddas-BSE interface
=======================

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - west
     - sample clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - reset of the ``clk`` domain, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - north
     - register-port clock, 250 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - north
     - reset of the ``reg_clk`` domain, active low
   * - ``fe0_valid``, ``fe0_i``, ``fe0_q``
     - in
     - 1, 12, 12
     - ``clk``
     - west
     - front end 0 (lower half-band), two's complement
   * - ``fe1_valid``, ``fe1_i``, ``fe1_q``
     - in
     - 1, 12, 12
     - ``clk``
     - west
     - front end 1 (upper half-band)
   * - ``ch_valid``, ``ch_i``, ``ch_q``
     - in
     - 1, 16, 16
     - ``clk``
     - south
     - channelizer stream, decimated (valid one clock in k)
   * - ``ch_tune_valid``
     - out
     - 1
     - ``clk``
     - south
     - tune request
   * - ``ch_tune_freq``
     - out
     - 24
     - ``clk``
     - south
     - requested frequency, units of fs/4096
   * - ``ch_tune_decim``
     - out
     - 4
     - ``clk``
     - south
     - requested decimation, rate fs / 2^d
   * - ``ch_tune_ready``
     - in
     - 1
     - ``clk``
     - south
     - tune acceptance
   * - ``reg_req``, ``reg_we``
     - in
     - 1, 1
     - ``reg_clk``
     - north
     - access request (level) and write enable
   * - ``reg_addr``, ``reg_wdata``
     - in
     - 16, 32
     - ``reg_clk``
     - north
     - word address and write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - north
     - one-clock acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - north
     - read data, valid with ``reg_ack``
   * - ``reg_irq``
     - out
     - 1
     - ``reg_clk``
     - north
     - interrupt, level
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - north
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17, 17
     -
     - north
     - 16 chains on ``clk`` and one (bit 16) on ``reg_clk``

Register map
------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - ``ID``
     - R
     - 0x42534531
   * - 0x0001
     - ``CONTROL``
     - W
     - commands, read as zero: 0 ``SWEEP``, 1 ``SCAN``, 2 ``ABORT``,
       3 ``SNAPSHOT``
   * - 0x0002
     - ``STATUS``
     - R, W1C
     - 0 ``BUSY``, 1 ``SEARCH_BUSY``, 2 ``TUNE_PENDING`` (R); 8
       ``BUSY_ACCESS``, 9 ``FFT_SATURATED`` (sticky, W1C)
   * - 0x0003
     - ``IRQ_STATUS``
     - R, W1C
     - 0 ``SWEEP_DONE``, 1 ``SCAN_DONE``, 2 ``DROP``, 3 ``TUNE_TIMEOUT``
   * - 0x0004
     - ``IRQ_ENABLE``
     - RW
     - 3:0, as ``IRQ_STATUS``
   * - 0x0005
     - ``SWEEP``
     - RW
     - 1:0 ``SOURCE`` (0 fe0, 1 fe1, 2 channelizer), 2 ``ENVELOPE``,
       3 ``CONTINUOUS``, 15:8 ``FRAMES`` (N - 1)
   * - 0x0006
     - ``SCALING``
     - RW
     - 10:0 ``FFT_SCALE`` (bit s-1 halves stage s), 20:16 ``POWER_OFFSET``
       (0 to 16), 27:24 ``AVERAGE_SHIFT`` (0 to 8)
   * - 0x0007
     - ``SEARCH``
     - RW
     - 2:0 ``SMOOTH`` (h, 0 to 4), 15:8 ``STEP_LIMIT`` (1 to 255),
       31:16 ``THRESHOLD``
   * - 0x0008
     - ``LINE``
     - RW
     - 9:0 ``KMIN``, 23:16 ``FRAMES`` (envelope sweep N - 1)
   * - 0x0009
     - ``TUNE_TIMEOUT``
     - RW
     - 23:0 clocks, 0 waits for ever
   * - 0x000A
     - ``SETTLE``
     - RW
     - 15:0 clocks
   * - 0x000B
     - ``BASE0``
     - RW
     - 23:0 centre of front end 0, units of fs/4096
   * - 0x000C
     - ``BASE1``
     - RW
     - 23:0 centre of front end 1
   * - 0x000D
     - ``SPLIT``
     - RW
     - 23:0 merge frequency of a scan
   * - 0x000E
     - ``CANDIDATES``
     - R
     - 8:0 ``COUNT``, 31:16 ``OVERFLOW``
   * - 0x000F
     - ``FRAME_COUNT``
     - R
     - spectra out of the FFT since reset (32 bits, wraps)
   * - 0x0010
     - ``DROP_COUNT``
     - R
     - dropped frames since reset (16 bits, holds at 0xFFFF)
   * - 0x0011
     - ``SNAP_FRAMES``
     - R
     - ``FRAME_COUNT`` at the last ``SNAPSHOT``
   * - 0x0012
     - ``SNAP_CLOCKS``
     - R
     - free-running ``clk`` count at the last ``SNAPSHOT``
   * - 0x0013
     - ``SATURATION``
     - R
     - reserved, reads zero
   * - 0x1000 - 0x11FF
     - window table
     - RW
     - word ``a``: row ``a >> 1``, bits 31:0 (``a`` even) or 63:32 (odd)
   * - 0x2000 - 0x20FF
     - twiddle table A
     - RW
     - row ``a & 0xFF``
   * - 0x2100 - 0x21FF
     - twiddle table B
     - RW
     - row ``a & 0xFF``
   * - 0x3000 - 0x33FF
     - spectrum
     - R
     - word ``a >> 2``, lanes ``2*(a & 3)`` (bits 15:0) and ``2*(a & 3)+1``
       (31:16)
   * - 0x4000 - 0x43FF
     - candidates
     - R
     - entry ``a >> 2``, word ``a & 3``

Other addresses read zero and ignore writes. A write of the even (low) half
of a window row is held in a staging register; the write of the odd half then
writes the whole row. Writes to the spectrum and candidate windows are
ignored.
