.. ============================================================================
.. interface.rst
.. Yalu-SEG ports, registers and ordering rules
.. ============================================================================

==================
Yalu-SEG interface
==================

1. Ports
========

Yalu-SEG has a pixel input on the west edge, a record output on the east
edge, and an APB slave and the scan ports on the south edge. The ports of
``yalu_seg`` are listed below. The port timing budgets are given in the
Yalu-SEG specification, section 11.

===============  ===  =====  =========  ===================================
Port             Dir  Width  Clock      Function
===============  ===  =====  =========  ===================================
``clk``          in   1                 Core clock, 115 MHz
``rst_n``        in   1      ``clk``    Reset of the ``clk`` domain, active
                                        low, sampled by a synchronizer
``pix_valid``    in   1      ``clk``    Beat offered
``pix_ready``    out  1      ``clk``    Beat can be accepted
``pix_data``     in   32     ``clk``    Four pixels, pixel 0 (lowest
                                        column) in bits 7:0
``pix_eol``      in   1      ``clk``    Last beat of a line
``pix_eof``      in   1      ``clk``    Last beat of a frame
``rec_tvalid``   out  1      ``clk``    Record beat offered
``rec_tready``   in   1      ``clk``    Record beat can be taken
``rec_tdata``    out  64     ``clk``    Record beat
``rec_tlast``    out  1      ``clk``    Second beat of a record
``pclk``         in   1                 APB clock, 50 MHz or lower,
                                        asynchronous
``presetn``      in   1      async      Reset of the ``pclk`` domain,
                                        active low
``apb_psel``     in   1      ``pclk``   Select
``apb_penable``  in   1      ``pclk``   Access phase
``apb_pwrite``   in   1      ``pclk``   Write when high
``apb_paddr``    in   12     ``pclk``   Byte address, bits 1:0 ignored
``apb_pwdata``   in   32     ``pclk``   Write data
``apb_prdata``   out  32     ``pclk``   Read data
``apb_pready``   out  1      ``pclk``   Transfer complete
``apb_pslverr``  out  1      ``pclk``   Transfer failed
``scan_en``      in   1                 Scan shift enable
``scan_mode``    in   1                 Scan test mode
``scan_in``      in   8                 Chain heads 0 to 7
``scan_out``     out  8                 Chain tails 0 to 7, low outside
                                        shift
===============  ===  =====  =========  ===================================

``pclk`` may run at any frequency up to 50 MHz, and it may stop while no
APB transfer is in progress. Labeling runs without it. After a ``clk``
reset, labeling starts only once ``pclk`` runs again, because the ``pclk``
side sends MIN_AREA again (section 7).

In functional mode ``scan_en`` and ``scan_mode`` are low. In scan shift both
are high, the clock gates are open, and the reset synchronizers pass
``rst_n`` and ``presetn`` straight through. Chains 0 to 6 are clocked by
``clk`` and chain 7 by ``pclk``.

2. Pixel input
==============

A beat is transferred at a rising edge of ``clk`` at which ``pix_valid`` and
``pix_ready`` are both high. The following rules apply.

* ``pix_ready`` comes straight from a flop and does not depend on
  ``pix_valid`` in the same cycle. It can fall while ``pix_valid`` is high.
* Once ``pix_valid`` is high, the source holds it and the beat
  (``pix_data``, ``pix_eol``, ``pix_eof``) stable until the beat is
  transferred.
* ``pix_eol`` and ``pix_eof`` are sampled only with a transferred beat.

Pixel ``i`` of a beat (bits ``8i+7`` to ``8i``) lies in column ``4b+i``,
where ``b`` is the beat count in the line. The line and frame ends and the
marker errors follow the Yalu-SEG specification, section 2. While lines are
labeled, ``pix_ready`` is low in the cases listed in the Yalu-SEG
specification, section 6. In normal operation these are a cycle for a beat
that may need two unions, the few cycles from a line end to the close of
that line, and the first cycles of a line. Beat 511 is let in alone.

The end of a short line is seen only with its last beat, so the beat offered
right after it can be accepted before ``pix_ready`` falls. That beat waits
in S0 until the short line closes.

``rst_n`` is sampled on ``clk``. ``pix_ready`` falls at the second ``clk``
edge after ``rst_n`` falls, and rises at the third ``clk`` edge after
``rst_n`` rises. ``rst_n`` must stay low for at least three ``clk`` cycles
with ``clk`` running. Beats are then accepted and discarded, with
``pix_ready`` high, up to and including the first beat with ``pix_eof`` that
arrives after the ``pclk`` side has sent MIN_AREA again (a few ``pclk``
cycles after STATUS[0] clears). This applies after power-up too. Labeling
starts with the beat after it. Discarded beats produce no record and are not
counted.

3. Record output
================

The record output is an AXI4-Stream source without ``TKEEP``, ``TSTRB``,
``TID``, ``TDEST`` and ``TUSER``. A beat is transferred at a rising edge of
``clk`` at which ``rec_tvalid`` and ``rec_tready`` are both high. The
following rules apply.

* ``rec_tvalid`` does not depend on ``rec_tready`` in the same cycle.
* Once ``rec_tvalid`` is high, it stays high, and ``rec_tdata`` and
  ``rec_tlast`` stay stable, until the beat is transferred.
* A record is two beats. Beat 0 carries record bits 63:0 with ``rec_tlast``
  low, and beat 1 carries bits 127:64 with ``rec_tlast`` high. Beat 1 is
  offered in the cycle after beat 0 is transferred.
* With ``rec_tready`` held high, one record leaves every two cycles.
* ``rec_tready`` can be low for any time. The record FIFO and then the sweep
  wait, which can hold the pixel input, but the records are the same as
  without back-pressure while ordinary labels remain. Once the label table
  is full, the timing decides which runs take the overflow label (Yalu-SEG
  specification, section 3).

The record layout is given in the Yalu-SEG specification, section 4, and the
emission rule and order in section 5 of that document.

4. APB slave
============

The slave follows the AMBA 3 APB protocol with ``apb_pready`` and
``apb_pslverr``. Registers are 32 bits wide at word addresses.
``apb_paddr[1:0]`` is ignored, and bits 11:2 are decoded in full, so no
register has an alias. A transfer completes in the access phase
(``apb_psel`` and ``apb_penable`` high) in the cycle in which
``apb_pready`` is high. ``apb_prdata`` is valid in that cycle of a read, and
``apb_pslverr`` is valid in that cycle of any transfer and low otherwise.
``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` come straight from flops.

Local registers, STATUS and COUNTn answer in the first access cycle,
without wait states. The crossing accesses (writes of MIN_AREA,
MAP_WDATA_HI, MAP_READ and COUNT_SNAP) hold ``apb_pready`` low until the
``clk`` side has applied the command, which takes about six ``pclk`` cycles for MIN_AREA and
COUNT_SNAP. A crossing access also waits while the previous one finishes its
handshake. Map writes and reads wait in addition for a ``clk`` cycle without
a threshold prefetch read. While lines stream this can take up to one line
(about 520 ``clk`` cycles, or 230 ``pclk`` cycles). The number of wait
states is not fixed, and a test must not depend on it.

The cases in which a transfer completes with ``apb_pslverr`` high are listed
below. Such a transfer changes no register. Apart from the last case, it
also has no effect on the ``clk`` side.

=========================================  ===================================
Access                                     Outcome
=========================================  ===================================
Read or write of an unmapped address       Read returns 0, write is ignored
Crossing write while STATUS[0] is 1        Completes without wait states
Read of COUNTn while STATUS[0] is 1        Returns 0, no wait states
Crossing write waiting when the ``clk``    Completes once STATUS[0] is 1,
domain enters reset                        see section 7
=========================================  ===================================

A write to a read-only register is ignored, and a read of a write-only
register returns 0. Both complete without wait states and without
``apb_pslverr``.

5. Registers
============

The register map is listed below. Offsets not listed are unmapped.

==============  ============  ======  ==============  ============================
Offset          Name          Access  Reset           Function
==============  ============  ======  ==============  ============================
0x000           ID            RO      0x5953_0180     Identification
0x004           MIN_AREA      RW      0x0000_0001     Minimum area to emit
0x008           MAP_ADDR      RW      0x0000_0000     Map word pointer
0x00C           MAP_WDATA_LO  RW      0x0000_0000     Map word to write, bits 31:0
0x010           MAP_WDATA_HI  RW      0x0000_0000     Map word to write, bits
                                                      63:32, and map write
0x014           MAP_READ      WO                      Map read command
0x018           MAP_RDATA_LO  RO      0x0000_0000     Map word read, bits 31:0
0x01C           MAP_RDATA_HI  RO      0x0000_0000     Map word read, bits 63:32
0x020           STATUS        RO                      Domain status
0x024           COUNT_SNAP    WO                      Counter snapshot command
0x040 + 4n      COUNTn        RO      0x0000_0000     Snapshot of counter n,
                                                      n from 0 to 7
==============  ============  ======  ==============  ============================

The fields of each register are described below.

ID
   Bits 31:16 hold 0x5953, bits 15:8 the version 0x01, and bits 7:0 the
   label capacity ``LABELS``, which is 128 (0x80).

MIN_AREA
   Bits 19:0 hold the minimum area of an emitted component. Bits 31:20 are
   read as 0 and ignored on writes. A write crosses to the ``clk`` side and
   completes when it has been applied there. A read returns the value of
   the last write that completed without an error.

MAP_ADDR
   Bits 8:0 hold the map word (0 to 511) that the next map write or read
   uses. It is incremented after each map write or read that completes
   without an error, and wraps from 511 to 0.

MAP_WDATA_LO, MAP_WDATA_HI
   Hold the map word to write. A write of MAP_WDATA_HI writes
   {MAP_WDATA_HI, MAP_WDATA_LO} to word MAP_ADDR of the threshold map, with
   the HI value of that write. The 64 bits are written in one cycle.
   MAP_WDATA_HI takes the written value only when the map write completes
   without an error.

MAP_READ
   A write, with any data, reads word MAP_ADDR of the threshold map into
   MAP_RDATA_HI and MAP_RDATA_LO.

MAP_RDATA_LO, MAP_RDATA_HI
   Hold the word of the last completed map read.

STATUS
   Bit 0 is 1 from the second ``pclk`` edge after a ``clk`` reset starts,
   because the ``pclk`` side learns of the reset through a two-flop
   synchronizer, until the ``pclk`` side has seen that reset end, which
   takes a few cycles of both clocks after the ``clk`` domain leaves reset.
   A ``clk`` reset that ends while ``presetn`` is low is seen only after
   ``presetn`` rises, so bit 0 then reads 1 until a few cycles after that.
   While bit 0 is 1, crossing writes and COUNTn reads complete at once with
   ``apb_pslverr``. A COUNTn read in the cycles before bit 0 rises returns
   the last snapshot without an error. Bits 31:1 are 0.

COUNT_SNAP
   A write, with any data, copies the eight counters to COUNT0 to COUNT7 in
   one ``clk`` cycle.

COUNTn
   The snapshot of counter ``n`` from the last COUNT_SNAP. A ``clk`` reset
   clears the snapshots while STATUS[0] reads 1. The counters are listed in
   the Yalu-SEG specification, section 7.

A map word ``w`` holds the thresholds of columns ``4w`` to ``4w+3``. Bits
``16i+7`` to ``16i`` are the low threshold of column ``4w+i``, and bits
``16i+15`` to ``16i+8`` its high threshold, so MAP_WDATA_LO carries columns
``4w`` and ``4w+1``, and MAP_WDATA_HI columns ``4w+2`` and ``4w+3``.

6. Shared resources and order
=============================

Where two requests can meet on one address or resource, the outcome is given
below. Where the order is free, a test must accept each outcome listed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - APB map write and threshold prefetch of the same map word
     - The write is applied in a ``clk`` cycle without a prefetch read.
       Words are prefetched up to four beats ahead of the beat in S0. A
       write applied before the first beat of a line reaches S0 restarts
       the prefetch, so the whole line uses the new word. While the first
       beat waits in S0, a write waits until it leaves. A write applied later
       in a line is seen by the beats whose word is fetched after it, and
       the words already fetched keep their old thresholds. A beat is
       classified with either the old or the new word, never a mix. A map
       that must hold for a whole frame is loaded while the input is idle.
   * - APB map read and threshold prefetch
     - The map read waits for a cycle without a prefetch read and returns
       the word as stored.
   * - Map read after a map write of the same word
     - Returns the new word, because the write completes only after it has
       been applied.
   * - MIN_AREA write and the sweep of a line end
     - The new value applies from the ``clk`` cycle in which it is applied.
       A root judged in the sweep under way can use the old or the new
       value, and the order is free.
   * - Counter read while the counters count
     - COUNTn returns the snapshot, which changes only at a COUNT_SNAP. The
       eight snapshots are taken at one ``clk`` edge and are consistent
       with each other. An event in the cycle of that edge is counted in
       the next snapshot.
   * - Record FIFO read and write
     - The FIFO makes one access a cycle, either a record write from the
       emitter or a record read for the output. Records leave in the order
       in which they were written, and none is lost. The choice of access
       in one cycle only delays the other.
   * - Emitter record read and queued attribute operations
     - The emitter reads first. Its reads see all operations queued before
       the LINE_END of the line it sweeps.
   * - Queued attribute operations and a union
     - Operations are applied in queue order. A RUN queued before a UNION is
       added to the record of its root, and the UNION then merges that
       record into the kept root. A RUN queued after the UNION names the kept
       root. Each pixel is counted once.
   * - First operations on a newly allocated label
     - The first operation that names the label, RUN or UNION, carries its
       fresh bit and starts from the empty record of the Yalu-SEG
       specification, section 4. Later operations read the stored record.
   * - Two unions of one beat
     - They are applied in two consecutive cycles while S0 to S2 hold, and
       the second sees the result of the first. When the roots of a pair
       are already equal, its union is left out, but the beat still takes
       both cycles.
   * - Records of one line end
     - They leave in ascending label order of their roots, which depends on
       timing, so the order inside one line end is free. All records of a
       line end leave before any record of a later line end.
   * - Label freed by the sweep and a new label taken in S2
     - A label is free for allocation from the cycle after the sweep frees
       it. Which free label a run receives is free.

7. Resets
=========

A reset of one domain alone follows the Yalu-SEG specification, section 9.
The outcome of a transfer in flight when each reset is asserted is given
below.

.. list-table::
   :header-rows: 1
   :widths: 12 33 55

   * - Reset
     - Transfer in flight
     - Outcome
   * - ``rst_n``
     - Pixel beat offered and not yet transferred
     - Accepted as usual in the two ``clk`` cycles before the reset is
       asserted, and then lost with the reset. Not accepted during the
       reset. After it, the beat is accepted and discarded, and it ends the
       discard window if it carries ``pix_eof`` and MIN_AREA has been
       received again.
   * - ``rst_n``
     - Beats accepted and not yet labeled, records in the sweep or the FIFO
     - Lost, with no record and no count.
   * - ``rst_n``
     - Record with beat 0 transferred and beat 1 not
     - ``rec_tvalid`` falls and beat 1 is not sent. The receiver must drop
       the partial record, which it does when it shares ``rst_n``.
   * - ``rst_n``
     - Crossing APB write waiting for the ``clk`` side
     - Completes with ``apb_pslverr`` once STATUS[0] is 1. The command may
       already have been applied before the reset, and a map write that
       reached the SRAM keeps its effect. After the reset the ``clk`` side
       takes no request until the ``pclk`` side has seen the reset and
       dropped its request, so the command is never applied after the
       reset. MAP_ADDR is not incremented, and MIN_AREA and MAP_WDATA_HI
       keep their values.
   * - ``rst_n``
     - APB access to a local register
     - Completes normally.
   * - ``presetn``
     - Crossing APB write waiting for the ``clk`` side
     - The access is abandoned with the master. The ``clk`` side applies the
       command or not, and in either case returns its handshake to idle.
       A map write writes the whole held word or nothing, and a snapshot is
       taken or not. The held data has no reset, so no reset value is ever
       applied in place of the command.
   * - ``presetn``
     - MIN_AREA sent again by the ``pclk`` side after a ``clk`` reset
     - The resend is cancelled, unless the ``clk`` side has already taken
       it, so the discard window stays open until software writes
       MIN_AREA. The MIN_AREA write that software makes after a ``presetn``
       reset then also restarts labeling.
   * - ``presetn``
     - Labeling and records
     - Not affected. The ``clk`` side keeps the last MIN_AREA it received.

The outcome of an access in the first cycle after each reset ends is given
below.

.. list-table::
   :header-rows: 1
   :widths: 12 33 55

   * - Reset
     - Access
     - Outcome
   * - ``rst_n``
     - Pixel beat offered in the first cycle after ``rst_n`` rises
     - Waits for ``pix_ready``, which rises at the third ``clk`` edge after
       ``rst_n`` rises. The beat is then accepted and discarded up to the
       first ``pix_eof`` after MIN_AREA has been received again.
   * - ``rst_n``
     - Record output
     - ``rec_tvalid`` stays low until the first record of the next labeled
       frame.
   * - ``rst_n``
     - APB crossing write or COUNTn read in the first ``pclk`` cycle after
       ``rst_n`` rises
     - Completes with ``apb_pslverr`` while STATUS[0] still reads 1 (section
       5). After STATUS[0] clears, the ``pclk`` side sends MIN_AREA again
       before any waiting access, so a crossing write then gets more wait
       states and completes normally.
   * - ``rst_n``
     - Frame end soon after the reset
     - MIN_AREA on the ``clk`` side is 1 from the reset until the value sent
       again is applied, a few ``pclk`` cycles after STATUS[0] clears. The
       discard window stays open until then, so no root is judged with the
       reset value. A frame end that arrives earlier is discarded, and the
       next frame is discarded too.
   * - ``presetn``
     - APB access in the first cycle after ``presetn`` rises
     - Gets wait states for the two cycles in which the reset synchronizer
       releases. A local register then answers as usual with the reset
       values of section 5. A read of STATUS or COUNTn and a crossing write
       wait at least four more ``pclk`` cycles, until the handshake has
       settled.
   * - ``presetn``
     - Read of MIN_AREA
     - Returns the reset value 1, although labeling still uses the last value
       received. Software writes MIN_AREA again after a ``presetn`` reset.
       Otherwise a later ``clk`` reset restores 1 on the ``clk`` side too.
