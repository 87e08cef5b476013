Launeddas-BSE interface
=======================

The engine is seen from outside through its sample inputs, the channelizer
tune request and a register port on its own clock. This note gives what the
ports and registers do, and what happens where requests meet.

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

``scan_in`` is not read by the RTL, and ``scan_out`` is tied low there. The
flow connects both when it stitches the scan chains. ``test_mode`` has no
load in this block. The clock gates take ``scan_en`` as their test enable,
and the reset synchronizers stay off the chains, so the pin is kept for the
chip's test controller and held at its mode's value.

Register map
------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - R
     - 0x42534531
     - 0x42534531
   * - 0x0001
     - ``CONTROL``
     - W
     - 0
     - commands, read as zero: 0 ``SWEEP``, 1 ``SCAN``, 2 ``ABORT``,
       3 ``SNAPSHOT``
   * - 0x0002
     - ``STATUS``
     - R, W1C
     - 0
     - 0 ``BUSY``, 1 ``SEARCH_BUSY``, 2 ``TUNE_PENDING`` (R); 8
       ``BUSY_ACCESS``, 9 ``FFT_SATURATED`` (sticky, W1C)
   * - 0x0003
     - ``IRQ_STATUS``
     - R, W1C
     - 0
     - 0 ``SWEEP_DONE``, 1 ``SCAN_DONE``, 2 ``DROP``, 3 ``TUNE_TIMEOUT``
   * - 0x0004
     - ``IRQ_ENABLE``
     - RW
     - 0
     - 3:0, as ``IRQ_STATUS``
   * - 0x0005
     - ``SWEEP``
     - RW
     - 0x00000300
     - 1:0 ``SOURCE`` (0 fe0, 1 fe1, 2 channelizer), 2 ``ENVELOPE``,
       3 ``CONTINUOUS``, 15:8 ``FRAMES`` (N - 1); ``SOURCE`` 3 as 2
   * - 0x0006
     - ``SCALING``
     - RW
     - 0x021007FF
     - 10:0 ``FFT_SCALE`` (bit s-1 halves stage s), 20:16 ``POWER_OFFSET``
       (0 to 16), 27:24 ``AVERAGE_SHIFT`` (0 to 8)
   * - 0x0007
     - ``SEARCH``
     - RW
     - 0x10008002
     - 2:0 ``SMOOTH`` (h, 0 to 4), 15:8 ``STEP_LIMIT`` (1 to 255),
       31:16 ``THRESHOLD``
   * - 0x0008
     - ``LINE``
     - RW
     - 0x00070008
     - 9:0 ``KMIN``, 23:16 ``FRAMES`` (N - 1 of a scan's envelope sweeps)
   * - 0x0009
     - ``TUNE_TIMEOUT``
     - RW
     - 0x000F4240
     - 23:0 clocks, 0 waits for ever
   * - 0x000A
     - ``SETTLE``
     - RW
     - 0x00000400
     - 15:0 clocks
   * - 0x000B
     - ``BASE0``
     - RW
     - 0
     - 23:0 centre of front end 0, units of fs/4096
   * - 0x000C
     - ``BASE1``
     - RW
     - 0
     - 23:0 centre of front end 1
   * - 0x000D
     - ``SPLIT``
     - RW
     - 0
     - 23:0 merge frequency of a scan
   * - 0x000E
     - ``CANDIDATES``
     - R
     - 0
     - 8:0 ``COUNT``, 31:16 ``OVERFLOW``
   * - 0x000F
     - ``FRAME_COUNT``
     - R
     - 0
     - spectra out of the FFT since reset (32 bits, wraps)
   * - 0x0010
     - ``DROP_COUNT``
     - R
     - 0
     - dropped frames since reset (16 bits, holds at 0xFFFF)
   * - 0x0011
     - ``SNAP_FRAMES``
     - R
     - 0
     - ``FRAME_COUNT`` at the last ``SNAPSHOT``
   * - 0x0012
     - ``SNAP_CLOCKS``
     - R
     - 0
     - free-running ``clk`` count at the last ``SNAPSHOT``
   * - 0x0013
     - ``SATURATION``
     - R, W1C
     - 0
     - 7:0 ``COUNT``, 8 ``AVERAGE_SATURATED`` (sticky, W1C) in
       ``bse_eco2``; reserved, reads zero and ignores writes in ``bse`` and
       ``bse_eco1``
   * - 0x1000 - 0x11FF
     - window table
     - RW
     - none
     - word ``a``: row ``a >> 1``, bits 31:0 (``a`` even) or 63:32 (odd)
   * - 0x2000 - 0x20FF
     - twiddle table A
     - RW
     - none
     - row ``a & 0xFF``
   * - 0x2100 - 0x21FF
     - twiddle table B
     - RW
     - none
     - row ``a & 0xFF``
   * - 0x3000 - 0x33FF
     - spectrum
     - R
     - none
     - word ``a >> 2``, lanes ``2*(a & 3)`` (bits 15:0) and ``2*(a & 3)+1``
       (31:16)
   * - 0x4000 - 0x43FF
     - candidates
     - R
     - none
     - entry ``a >> 2``, word ``a & 3``

Other addresses read zero and ignore writes. A write of the even (low) half
of a window row is held in a staging register; the write of the odd half then
writes the whole row with the last even half written, whatever its row. Writes to the spectrum and candidate windows are
ignored.

Register rules
--------------

The registers from ``SWEEP`` to ``SPLIT`` are the configuration. They can be
written only while the engine is idle, which means that no sweep, scan, flush
or search is in progress (``STATUS.BUSY`` reads 0). A configuration write
while busy is dropped and sets ``BUSY_ACCESS``. The engine is busy from the
execution of a ``SWEEP`` or ``SCAN`` write. ``IRQ_ENABLE``, the
write-one-to-clear bits and the commands can be written at any time.

Fields outside their range are stored at the nearest limit and read back that
way: ``POWER_OFFSET`` above 16 as 16, ``AVERAGE_SHIFT`` above 8 as 8,
``SMOOTH`` above 4 as 4 and ``STEP_LIMIT`` 0 as 1. Unused bits read zero.

The reset values give a sweep of front end 0 with N = 4, every FFT stage
scaled, a power offset of 16 and a shift of 2, so a tone does not clip. At
DATA_WIDTH 14 that offset keeps the top 12 of the power's 27 bits, and a
host that wants all 16 sets the offset to 12.
``BASE0``, ``BASE1`` and ``SPLIT`` reset to zero and must be set before a
scan. ``TUNE_TIMEOUT`` resets to 1,000,000 clocks (1 ms).

Commands
~~~~~~~~

A write to ``CONTROL`` acts on the bits that are set:

- ``SWEEP`` starts a sweep of ``SWEEP.FRAMES + 1`` frames. An envelope sweep
  (``ENVELOPE`` set) always takes the channelizer stream, whatever
  ``SOURCE`` holds. ``SOURCE`` 3 acts as 2 in every sweep. A plain sweep
  raises ``SWEEP_DONE`` when its search ends. A continuous sweep keeps its
  command pending, so sweeps of the same source follow each other without
  flush and each one raises ``SWEEP_DONE``, until ``ABORT``.
- ``SCAN`` starts a scan. The sweeps of a scan raise no ``SWEEP_DONE``.
- ``ABORT`` stops any sweep, scan, flush or search at once. It raises no
  event. The configuration, the status and interrupt bits and the counters
  are kept, and a pending tune request stays pending (see below).
  ``CANDIDATES`` is kept too, so the candidates of the last completed search
  stay readable after an ``ABORT`` that ends a continuous sweep before the
  next sweep's search starts, at least 4,096 clocks after ``SWEEP_DONE``.
  After an ``ABORT`` in the middle of a search, ``COUNT`` names only written
  entries: those that the search had written, with older contents above
  them, or, in the line search of a plain envelope sweep, the entries of the
  search before it.
- ``SNAPSHOT`` copies ``FRAME_COUNT`` and the free-running clock count into
  ``SNAP_FRAMES`` and ``SNAP_CLOCKS`` in the same clock.

``SWEEP`` and ``SCAN`` are ignored while the engine is busy and then set
``BUSY_ACCESS``. ``ABORT`` in the same write cancels a ``SWEEP`` or ``SCAN``
bit without setting ``BUSY_ACCESS``, and ``SCAN`` wins over ``SWEEP``.

A plain envelope sweep starts the table afresh: it writes the whole of
entry 0 (F 0, source 2, measured, words 1 and 2 zero, its line in word 3 with
decimation 0) and sets ``COUNT`` to 1 and ``OVERFLOW`` to 0. The search
base is ``BASE1`` for front end 1 and ``BASE0`` for the other sources.

Tables
~~~~~~

The window, twiddle, spectrum and candidate windows are served only while the
engine is idle. An access to any of them while busy reads zero, writes
nothing and sets ``BUSY_ACCESS``, so the host never meets the datapath on a
single-port macro. Writes to the spectrum and candidate windows are ignored
even while idle.

Counters
~~~~~~~~

``FRAME_COUNT`` counts every spectrum that leaves the FFT (bin 0 of any frame,
including flush and discarded frames). ``DROP_COUNT`` counts frames marked
discard by the drop rule. The clock count behind ``SNAP_CLOCKS`` runs from
the end of the ``clk`` reset. All of them are cleared only by ``rst_n``.

Register port
-------------

The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
and holds them until ``reg_ack``, which is high for one ``reg_clk`` clock and
carries ``reg_rdata`` for a read. The host drops ``reg_req`` in the clock
after ``reg_ack`` and may raise it again in the next clock. The bridge never
takes the ``reg_req`` sample of the clock after ``reg_ack``, because its pin
register still holds the old request. Read data of a write are zero.

The bus half on ``reg_clk`` registers every pin, holds the request in its pin
registers for the whole handshake and passes it to the ``clk`` half through a
four-phase request and acknowledge, each level through a ``bse_sync``. The
``clk`` half hands the access to the control unit, keeps the read data in a
hold register and reports back when it is idle again. With ``clk`` at 1 GHz
and ``reg_clk`` at 250 MHz, ``reg_ack`` rises 5 to 7 ``reg_clk`` clocks
after the edge that registers ``reg_req`` for a register and 5 to 9 for a
table, one more when a synchronizer resolves late. Nothing else depends on
that figure.

Interrupt
---------

An event sets its bit in ``IRQ_STATUS`` whether or not it is enabled.
``reg_irq`` is high while any bit of ``IRQ_STATUS`` is set together with its
``IRQ_ENABLE`` bit. The level is registered on ``clk``, passes a
``bse_sync`` and is registered again on ``reg_clk``.

The control unit acknowledges every access one ``clk`` clock after the
interrupt level has taken the effect of that access, and the acknowledge
reaches ``reg_ack`` through the same depth of flip-flops as the level reaches
``reg_irq``. So ``reg_irq`` shows the level as of the access, or a newer one,
no later than the ``reg_ack`` of the access. A handler that writes one to the
last enabled status bit sees ``reg_irq`` low at its ``reg_ack``, unless a new
enabled event has arrived meanwhile.

Tune request
------------

``ch_tune_valid``, ``ch_tune_freq`` and ``ch_tune_decim`` leave flip-flops.
A transfer takes place at a ``clk`` edge at which ``ch_tune_valid`` and
``ch_tune_ready`` are both high. ``ch_tune_ready`` is not registered at its
pin: it goes straight into the next state of ``ch_tune_valid`` (valid and not
ready, or a new request), so a request is taken exactly once, whether ready
is high at once or late. The payload changes only when a request is raised,
and a request is raised only while ``ch_tune_valid`` is low, so the payload
is stable while valid is high.

In a scan each candidate takes its turn: its entry is read, its request is
raised (``ch_tune_freq`` = F, ``ch_tune_decim`` = d of word 2) and the scan
waits for the transfer. The first envelope sample is the first channelizer
sample presented ``SETTLE`` clocks or more after the transfer edge.

The time-out counts the clocks of the candidate's turn in which
``ch_tune_valid`` is high. A transfer of the candidate's own request in one of
the first ``TUNE_TIMEOUT`` such clocks is taken. Otherwise the candidate is
marked timed out (word 0 bit 29, measured bit left clear), ``TUNE_TIMEOUT``
is raised and the scan goes on with the next candidate. ``TUNE_TIMEOUT`` 0
waits for ever.

After a time-out the request stays as it is until it is taken. The next
candidates raise no request meanwhile. Each of them counts its own turn and
times out alike, and when the old request is taken late that transfer starts
no settle and no sweep. The candidate that is waiting then raises its own
request in the next clock. ``STATUS.TUNE_PENDING`` shows ``ch_tune_valid``.

Resets
------

Each domain has its own reset pin, and each pin is synchronized into both
domains by a ``bse_reset_sync``. All four instances are in the top module
``bse``.

.. list-table::
   :header-rows: 1

   * - instance
     - pin
     - clock
     - used by
   * - ``u_rst_clk``
     - ``rst_n``
     - ``clk``
     - every unit (``rst``)
   * - ``u_rst_port_clk``
     - ``reg_rst_n``
     - ``clk``
     - ``clk`` half of the bridge (``port_rst``)
   * - ``u_rst_reg_clk``
     - ``reg_rst_n``
     - ``reg_clk``
     - bus half of the bridge (``reg_rst``)
   * - ``u_rst_logic_reg_clk``
     - ``rst_n``
     - ``reg_clk``
     - bus half of the bridge (``reg_logic_rst``)

``reg_rst_n`` must stay low for at least four ``reg_clk`` periods (16 ns).
The bus half acts on the pin only at the third ``reg_clk`` edge after it
falls, when it drops its request, and the ``clk`` half must still be in reset
when that fall has crossed to ``clk``. A pulse of three ``reg_clk`` periods
less one ``clk`` period (11 ns) is the least that does so, and four periods
leave 5 ns of margin. After a shorter pulse the ``clk`` half can take the old
request again once its own reset ends. It then performs a cut write a second
time and hands the acknowledge of the cut access, with zero data, to the
first access after the reset. A simulation of the bridge at one clock phase
(design review of the revisions) saw both with pulses of up to 8 ns and no
failure from 10 ns. ``rst_n`` needs no such minimum, since its synchronizers
hold the reset for at least two clocks in each domain after any pulse that
clears their first stage.

A ``clk`` reset alone (``rst_n``):

- aborts any sweep or scan, returns every register and counter to its reset
  value, drops ``ch_tune_valid`` and the interrupt level, and leaves the
  memories as they were but undefined to the host;
- takes no input sample and no tune transfer while it lasts;
- makes the bus half hold a pending request. The bus half ignores its
  acknowledge and idle synchronizers while it sees the reset and for three
  ``reg_clk`` clocks after, and raises no ``reg_ack`` meanwhile. The
  ``clk`` half, cleared by the reset, then takes the same request again, so
  an access cut by the reset is performed after it ends and acknowledged
  once. A write may thus take effect twice, which only matters for
  ``CONTROL`` and the write-one-to-clear bits. An access that was completed
  in the few clocks before the bus half saw the reset is acknowledged with
  its own result.

A ``reg_clk`` reset alone (``reg_rst_n``):

- clears the bus half, drops ``reg_ack`` and ``reg_irq`` and forgets a
  pending request, so an access cut by it may or may not have been
  performed, once at most;
- makes the ``clk`` half abandon its handshake. An access already handed to
  the control unit is completed there, and the ``clk`` half hands on no
  further access before it;
- leaves the ``clk`` domain as it is. After the reset the bus half takes a
  new request only when a fresh report from the ``clk`` half says that it is
  idle, so an access in the first clock after the reset is delayed a few
  clocks and then performed normally.

``reg_ack`` is never raised at an edge at which the bus half sees either
reset.

Revisions
---------

The block is delivered in three revisions, which differ only as listed below.
``ID`` reads 0x42534531 in all of them and no register of the block tells
them apart, so the chip must identify the revision of its engine, for example
in its own stepping register.

.. list-table::
   :header-rows: 1

   * - item
     - ``bse``
     - ``bse_eco1``
     - ``bse_eco2``
   * - result of a last frame
     - sum shifted right by ``AVERAGE_SHIFT``, truncated
     - rounded half up, ``2^(AVERAGE_SHIFT - 1)`` added before the shift
     - as ``bse_eco1``
   * - saturated bins
     - clipped to 0xFFFF
     - clipped to 0xFFFF
     - clipped to 0xFFFF, counted and flagged
   * - ``SATURATION`` (0x0013)
     - reads zero, ignores writes
     - reads zero, ignores writes
     - ``COUNT`` and ``AVERAGE_SATURATED``

The exact result, the definition of a saturated bin and the lowest sum that
saturates at each shift are given in the Launeddas-BSE specification, section
Revisions.

Saturation status
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - access
     - reset
     - function
   * - 7:0
     - ``COUNT``
     - R
     - 0
     - saturated bins of the latest complete last frame, stops at 255
   * - 8
     - ``AVERAGE_SATURATED``
     - R, W1C
     - 0
     - set by every complete last frame with a saturated bin, sticky
   * - 31:9
     -
     - R
     - 0
     - read zero

Only the result of a last frame can saturate, so only last frames count. They
include the last frame of every spectrum and envelope sweep, whether plain,
continuous or part of a scan. Flush frames, dropped frames and the earlier
frames of a sweep give no result and count nothing. A bin that bin power
clipped at 0xFFFF is not saturated unless its sum is, so with
``N <= 2^AVERAGE_SHIFT`` (the reset values among them) ``COUNT`` reads zero
even where the spectrum reads 0xFFFF. Clamps inside the FFT show only in
``STATUS.FFT_SATURATED``.

- The saturated bins of a last frame are counted while its pairs pass. When
  the frame's spectrum is complete, two clocks after its last pair, ``COUNT``
  takes that count and ``AVERAGE_SATURATED`` is set if it is not zero.
  ``COUNT`` therefore changes once a last frame and never shows part of one.
  It stops at 255, so 255 means 255 or more.
- ``COUNT`` is final before the sweep's ``SWEEP_DONE`` and holds until the
  next last frame is complete, in a continuous sweep at least 4,096 clocks
  after ``SWEEP_DONE``. After a scan it holds the figure of the scan's latest
  last frame, which is that of an envelope sweep when any candidate was
  measured. The DC bins of an envelope can saturate at a low
  ``POWER_OFFSET``, since an envelope sweep of a scan averages
  ``LINE.FRAMES + 1`` frames.
- ``AVERAGE_SATURATED`` stays set until the host writes one to bit 8. That
  write is taken at any time, busy or not, and touches only the flag. Writes
  never change ``COUNT``.
- ``rst_n`` clears both fields and the count of a frame in progress.
  ``ABORT`` drops the count of a frame in progress and keeps both fields,
  since the cut frame is never complete.

The host reads ``SATURATION`` after ``SWEEP_DONE`` or ``SCAN_DONE``. A read
during a last frame returns the figures of the frame before.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - host access to any table while busy
     - read returns zero, write dropped, ``BUSY_ACCESS`` set; the datapath
       keeps the macro
   * - configuration write while busy
     - dropped, ``BUSY_ACCESS`` set
   * - ``SWEEP`` or ``SCAN`` written while a sweep or scan runs
     - ignored, ``BUSY_ACCESS`` set; the running one goes on
   * - ``ABORT`` during a sweep or scan
     - everything stops at once, no event; a pending tune request stays
   * - status bit cleared in the clock of a new event of that bit
     - the event wins and the bit stays set (also ``BUSY_ACCESS``,
       ``FFT_SATURATED`` and, in ``bse_eco2``,
       ``SATURATION.AVERAGE_SATURATED``)
   * - ``AVERAGE_SATURATED`` cleared in the clock in which ``COUNT`` takes a
       frame (``bse_eco2``)
     - the flag stays set if that frame has a saturated bin, and is cleared
       otherwise
   * - read of ``SATURATION`` executed in the clock in which ``COUNT`` takes
       a frame (``bse_eco2``)
     - the read returns both fields as they stood before that clock, and the
       next read sees the new ones
   * - ``ABORT`` during a last frame (``bse_eco2``)
     - ``SATURATION`` keeps its value, and the next last frame is counted
       from zero
   * - ``rst_n`` during a sweep that saturates (``bse_eco2``)
     - ``COUNT``, ``AVERAGE_SATURATED`` and the count in progress are
       cleared and the sweep is aborted. ``SATURATION`` reads zero after the
       reset until a last frame with a saturated bin is complete.
   * - ``reg_rst_n`` during a sweep that saturates (``bse_eco2``)
     - ``SATURATION`` is not affected and counts the sweep as usual. A write
       of one to ``AVERAGE_SATURATED`` cut by the reset may or may not have
       cleared the flag, so the host reads the register again.
   * - interrupt cleared as a new event arrives
     - the ``reg_ack`` of the clear shows the level after both; ``reg_irq``
       falls before or at ``reg_ack`` only if no enabled event remains
   * - access cut by ``rst_n``
     - performed again after the reset and acknowledged once
   * - access cut by ``reg_rst_n``
     - not acknowledged, performed once or not at all (with the minimum
       pulse of four ``reg_clk`` periods)
   * - access in the first clock after either reset
     - performed normally, a few clocks later after ``reg_rst_n``
   * - tune request against ``rst_n``
     - ``ch_tune_valid`` falls and no transfer is taken during the reset;
       a scan does not resume
   * - tune request pending at ``ABORT`` or after a time-out
     - stays with its payload until taken; that transfer starts nothing
   * - time-out and transfer at the same edge
     - the transfer in the last counted clock is taken, one clock later is
       a time-out
   * - entry port and host candidate window
     - never together, since the host is refused while the scan runs
