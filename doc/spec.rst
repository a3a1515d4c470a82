.. ============================================================================
.. spec.rst
.. Yalu-SEG block specification
.. ============================================================================

=======================
Yalu-SEG specification
=======================

1. Design
=========

Yalu-SEG is the hysteresis defect segmenter of one sensor tap of a darkfield
wafer inspector. It receives four 8-bit difference magnitudes per clock from
the subtraction block, classifies each pixel against the low and high
thresholds of its column, labels 8-connected components of foreground pixels
in a single pass, and keeps one attribute record per component. At each line
end it emits every closed component that holds at least one seed pixel and
meets the minimum area, as a 128-bit record on an AXI4-Stream output. An APB
slave on a separate clock loads the threshold map, sets the minimum area and
reads the counters.

The block is implemented flat as one level, ``yalu_seg``, in IHP SG13G2 with
nine SRAM macros from the PDK. Its main figures are listed below.

=============================  ==============================================
Item                           Value
=============================  ==============================================
Top module, sign-off level     ``yalu_seg``
Core clock ``clk``             115 MHz (8.70 ns)
APB clock ``pclk``             50 MHz (20.0 ns) at most, asynchronous
Scan shift                     25 MHz (40.0 ns) on both clocks
Modes                          ``func`` and ``shift``
Swath                          2,048 columns, 512 beats of four pixels a line
Line period                    576 cycles (512 data, 64 blanking)
Line rate                      199.7 klines/s
Label capacity ``LABELS``      128 (128 to 255 allowed, section 13)
Size                           45,000 instances planned, 47,988
                               synthesized, nine SRAM macros
=============================  ==============================================

The throughput of one line every 576 cycles is sustained on inspection
frames, in which every line meets the limits below with ``rec_tready``
high.

* The line has 512 beats and ``pix_eol`` on beat 511 alone.
* At most 28 of its beats have two possible unions (section 2).
* Its line end closes at most 40 components, and at most
  (564 - ``LABELS``) / 8, rounded down, where that is fewer (39 at
  ``LABELS`` 245 to 252, 38 at 253 to 255).
* In any 16 consecutive beats it makes at most 12 attribute operations
  (section 4), a UNION counting as two.

At full rate a line without foreground takes 518 cycles. A beat with two
possible unions holds S0 to S2 for one cycle and costs the input up to two
cycles: two such beats side by side cost three together, so a line with 28
such beats apart takes 574 cycles and a line with 14 adjacent pairs of them
560. A line end that closes N components starts a sweep of about
``LABELS`` + 8N + 5 cycles (section 3), and beat 511 of the next line waits
for it (section 6), so the next line takes at least ``LABELS`` + 8N + 12
cycles from its first beat. The close limit above keeps that within 576
cycles. At ``LABELS`` 128 a line end that closes 40 components adds no cycle
to a line offered back to back, and one that closes 55 adds 62. At
``LABELS`` 255 a line end that closes 40 components makes the next line take
587 cycles, so at one line every 576 cycles the input falls behind by about
11 cycles a line. These figures were measured with the testbench on the RTL
of commit e907511 (run m1 of the run records, inspection frames at several
label capacities). Dense patterns beyond these limits hold the input longer
(section 6).

2. Units and pipeline
=====================

The RTL has one module per file. SRAMs, clock gates and synchronizers are
instantiated only through the wrappers ``yalu_sram_1p``, ``yalu_sram_2p``,
``yalu_clock_gate`` (one ``sg13g2_slgcp_1``), ``yalu_sync`` and
``yalu_reset_sync``. The nine SRAM wrappers are instantiated in ``yalu_seg``
itself, and the units reach the macro pins through ordinary ports. The units
are listed below.

==================  =====================================================
Module              Function
==================  =====================================================
``yalu_pix_in``     Port registers and ``pix_ready`` register at the west
                    pins, two-entry skid buffer, column counter, marker
                    errors
``yalu_classify``   Four-word threshold prefetch, foreground and seed
                    compare, map writes and reads from APB
``yalu_labeler``    Previous-line prefetch, runs, label choice, union
                    requests, label-line writes, attribute operations,
                    line close
``yalu_equiv``      Root and flags of each label in flops, two lookup
                    ports, one union a cycle, lowest and highest free
                    label
``yalu_attr``       Operation queue, read-merge-write of 128-bit records
                    in two 64-bit slices, line index
``yalu_emit``       Line-end sweep, emit or drop decision, label release
``yalu_rec_fifo``   64-record FIFO, AXI4-Stream output registers
``yalu_apb``        APB registers and map staging in the ``pclk`` domain
``yalu_cdc``        Request and acknowledge handshake between the domains
``yalu_counters``   Eight event counters and their snapshot registers
==================  =====================================================

A beat passes through five ``clk`` stages, which are described below.

=====  ================================================================
Stage  Work
=====  ================================================================
S0     Port registers at the west pins and the skid buffer. The
       threshold word of the beat waits at the head of a four-word
       prefetch buffer. The compare is made as the beat leaves S0, so
       S1 starts from registered foreground and seed bits.
S1     The roots above the beat, looked up in the cycle before, give
       the shape of the neighbourhood, the possible unions and the
       components that need a new label. The next previous-line word is
       looked up in the equivalence table.
S2     Label choice for the four pixels from the six labels above and
       the left neighbour, corrected by the union of the cycle before.
       Up to two new labels are taken (lowest free and highest free),
       and at most one union is chosen a cycle.
S3     The union is written to the table and to every pipeline register
       that holds a label, so the next lookups see it. The four labels
       are written to the label line, and the runs of the beat are
       formed into attribute operations.
S4     The operations are pushed to the attribute queue, at most three
       a cycle. After the last beat of a line, the line closes here.
=====  ================================================================

A beat that is not held has its labels written four cycles after it is
accepted, and five cycles when it may need two unions. The labels are final
after S2 and written in S3.

A beat needs at most two unions, because the beat before has already joined
the left neighbour to the labels above its first two columns. The decision
is made in S1 from the shape of the neighbourhood alone. A beat with two
possible unions takes two S2 cycles, even when the roots turn out to be
equal, and S0 and S1 hold for that cycle.

The previous-line words are prefetched into a four-word buffer. A word holds
the labels of at most two components, so each word is reduced on arrival to
its first and last nonzero labels and a code for each pixel, and two lookup
ports serve a beat. The RTL assertion ``word_labels`` checks that no word
holds a third distinct label.

The column counter counts beats 0 to 511 of a line. A line ends at a beat
with ``pix_eol`` or ``pix_eof``, or at beat 511, whichever comes first. A
frame ends at a beat with ``pix_eof``. A beat that meets any of the
following conditions is a marker error, counted once however many of them
it meets:

* a line end before beat 511 (short line), after which the missing columns
  are background for the lookups of the next line,
* beat 511 without ``pix_eol`` (forced line end), after which the next beat
  starts a new line,
* ``pix_eof`` without ``pix_eol``.

A line closes when its last beat has pushed every operation from S4 and the
sweep of the line end before it has finished. At the close the label lines
swap and the previous-line prefetch restarts on the line just written. The
first beat of the next line waits in S0 until the close. The line index
``y`` counts the lines of a frame from 0 and wraps at 16 bits.

The classifier marks pixel ``p`` of column ``c`` as foreground when
``p >= low[c]`` and as seed when ``p >= high[c]``. Only foreground pixels
are counted as seeds. Map word ``w`` (0 to 511) covers columns ``4w`` to
``4w+3`` in the layout of the Yalu-SEG interface, section 5. The SRAM output
is registered at the macro pins, and the words are read in column order up
to four beats ahead. Map writes and reads from APB wait for a cycle without
a prefetch read. The effect of a map write on the prefetched words is given
in the Yalu-SEG interface, section 6.

3. Labels
=========

Labels are 8 bits wide. Label 0 is background, labels 1 to ``LABELS-1`` are
ordinary, and label ``LABELS`` is the overflow label. The equivalence table
holds, for each label, its root and the seven flags listed below. A label is
a root when it is allocated and its entry points at itself.

==================  ======================================================
Flag                Meaning
==================  ======================================================
allocated           The label is in use
record empty        No attribute operation has named the label since it
                    was allocated
touched, stream     A run of the streaming line was given the label as
                    its root, or a union kept it
touched, finished   The same for the finished line
stored, stream      The label was written to the label line of the
                    streaming line
stored, finished    The same for the finished line
snapshot            The label was allocated at the last line end and has
                    not yet been judged by the sweep
==================  ======================================================

A run with no foreground neighbour above it and no left neighbour takes a
new label. The allocation sets allocated and record empty and points the
entry at itself. A union of roots ``a`` and ``b`` keeps the smaller root,
rewrites every allocated entry that points at the larger one, and marks the
kept root as touched in the streaming line. A lookup is therefore one read.
The lookups and this update form a loop of one cycle, so that a union chosen
in one cycle is seen by the lookups of the next.

At each line close the touched and stored flags of the streaming line move
to the finished-line flags and are cleared, and the snapshot flags are
copied from the allocated flags. The sweep starts when the attribute unit
has applied the line-end operation of that line. It walks every label from 1
to ``LABELS`` in ascending order, one a cycle, while the next line streams.
Labels allocated by the next line are not in the snapshot and are not
judged.

A root of the snapshot whose finished-line touched flag is clear is closed,
because no label of it was stored in the finished line and no later lookup
can reach it. At a line end with ``pix_eof`` every root of the snapshot is
closed, and the previous-line labels are cleared for the next frame. A
closed root stops the walk, its record is read and judged by the rule of
section 5, and then it and every label that points at it are freed and
their entries reset. The walk then resumes at the next label. A non-root
label is freed when neither of its stored flags is set, because no later
lookup can reach it. A sweep therefore takes about ``LABELS`` cycles plus
about eight cycles for each closed component.

When no ordinary label is free, S2 is held while the sweep is busy. Only
with the sweep idle does a run take the overflow label. If label ``LABELS``
is free, it is allocated as a new label. Otherwise the run joins the root of
label ``LABELS``, which is an ordinary root once a union has merged the
overflow label into another component. The overflow label is freed like any
other label, so after the sweep has freed it the next such run starts a new
overflow component. Such a run sets the overflow flag of its record, and the
overflow component is emitted like any other. While ordinary labels remain,
output back-pressure delays labeling but does not change which components
are merged. Once the table is full, the progress of the sweep decides which
labels are free, so the runs that take the overflow label, and the records
that carry its flag, can depend on the timing of the input and the output.

4. Attribute records
====================

The attribute unit keeps one 128-bit record for each label in four two-port
256x32 SRAMs. The statistics slice (bits 63:0) is held in ``u_attr0`` and
``u_attr1``, and the bounding-box slice (bits 127:64) in ``u_attr2`` and
``u_attr3``. The record fields are given below. The output record has the
same layout.

=========  ======  ====================================================
Bits       Width   Field
=========  ======  ====================================================
19:0       20      Area in pixels, saturating at 2^20-1
47:20      28      Intensity sum, saturating at 2^28-1
55:48      8       Peak pixel value
61:56      6       Seed count, saturating at 63
62         1       Overflow, set when a run of the component took the
                   overflow label
63         1       Saturated, set when a true total of area, sum or seed
                   count exceeded its field
74:64      11      ``x_min``, first column
79:75      5       Zero
90:80      11      ``x_max``, last column
95:91      5       Zero
111:96     16      ``y_min``, first line index in the frame
127:112    16      ``y_max``, last line index in the frame
=========  ======  ====================================================

The labeler pushes the operations of a beat from S4 in program order, at
most three a cycle, into a 16-entry queue. A beat that does not end a line
has at most three operations (a UNION and two RUN operations), so it leaves
S4 in one cycle when the queue has room for them. The last beat of a line
can have five, with the close of the run before it and LINE_END, and then
takes two cycles. If the queue has no room for the operations, the labeler
holds S4 and the stages behind it. The operation fields are listed below (95
bits in total).

===========  ====  ===================  ===================  ===========
Field        Bits  RUN (kind 0)         UNION (kind 1)       LINE_END
                                                             (kind 2)
===========  ====  ===================  ===================  ===========
kind         2     0                    1                    2
label_a      8     Label of the run     Kept root (smaller)  0
label_b      8     0                    Merged root          0
fresh_a      1     Record of label_a    Same                 0
                   is empty
fresh_b      1     0                    Record of label_b    0
                                        is empty
x_min        11    First column         0                    0
x_max        11    Last column          0                    0
area         12    Pixels (1 to 2,048)  0                    0
sum          19    Sum of pixels        0                    0
peak         8     Largest pixel        0                    0
seeds        12    Seed pixels          0                    0
overflow     1     Run took label       0                    0
                   ``LABELS``
eof          1     0                    0                    Line ended
                                                             its frame
===========  ====  ===================  ===================  ===========

The first operation that names a newly allocated label carries its fresh bit
set and clears the record-empty flag. The attribute unit then starts from
the empty record instead of the SRAM word, which still holds the record of
the last owner. The empty record has ``x_min`` 0x7FF, ``y_min`` 0xFFFF,
``x_max`` and ``y_max`` 0, and zero statistics and flags.

The attribute unit issues one operation a cycle. A RUN takes one cycle. A
UNION takes two, reading the merged root first and then the kept root, to
which the merge is written. The issue choice is registered at the macro
pins, and the operation then passes through the stages below, counted in
cycles after its issue.

======  =====  ==========================================================
Stage   Cycle  Work
======  =====  ==========================================================
Port    1      Port registers drive the read address and enable of each
               macro, and the run fields are read from the popped queue
               entry
Read    2      SRAM access, words taken by the capture registers
Merge   3      Newest copy of the record merged with the operand
Write   4      Merge result at the write port of each macro
Held    5      Record written last, kept for forwarding
======  =====  ==========================================================

A read takes the record from the three operations before it when they name
the same label, because a read in the cycle of a write to the same word
returns the old word. The popped queue entry is still intact in the port
stage, because the free count that the labeler reads is a register.

The merge adds area, sum and seed count with saturation, takes the maximum
of the peaks and the minimum and maximum of the bounding box, and joins the
overflow and saturated flags. The saturated flag is set only when a true
total exceeds its field. The attribute unit keeps the line index ``y``
itself. It starts at 0, counts up after each LINE_END and returns to 0 after
a LINE_END with ``eof``. A RUN is given the current ``y``.

When the unit applies a LINE_END, it signals the emitter, and all earlier
operations are then visible to the emitter's record reads. An emitter read
is granted (``rd_gnt``) ahead of any queue operation, and the record follows
four cycles later with ``rd_valid``. A read is delayed by one cycle only
when it meets the second slot of a UNION.

The RTL assertions of the pipeline are listed below.

=======================  ==================================================
Assertion                Checks
=======================  ==================================================
``read_port_in_step``    The read port registers of all four macros carry
                         the operation of the port stage
``write_port_in_step``   The write port registers carry the operation of
                         the write stage
``same_word_forwarded``  A read that meets a write to its word at the
                         macro pins is not merged from the SRAM word
``popped_entry_kept``    No push writes the queue entry of a RUN at its pop
``merge_saturates``      Totals saturate instead of wrapping
=======================  ==================================================

5. Emission
===========

A closed root is emitted when its seed count is at least 1 and its area is
at least ``MIN_AREA``. Otherwise it is dropped and counted. A component is
closed in the sweep of the line end after its last line, or of its last
line when that line ends the frame.

All records of one line end leave before any record of a later line end.
Inside one line end the order follows the label numbers of the roots, which
depend on timing, so it is free. The record FIFO holds 64 records in
``u_fifo0`` (bits 63:0) and ``u_fifo1`` (bits 127:64) with one shared
address. A cycle either writes one record or reads one. A read is made
whenever the output stage is empty, and the emitter writes in the other
cycles. A record leaves in two beats, so reads need at most every second
cycle. When the FIFO is full, the sweep waits.

6. Stalls
=========

The causes that can hold the input or a stage are listed below, with the
counter that counts them (section 7). The first five occur in normal
operation.

=============================  ===============================  =======
Cause                          Effect                           Counter
=============================  ===============================  =======
Beat with two possible unions  S0 to S2 held one cycle,         None
                               ``pix_ready`` low while the
                               beat is in S1
Line end                       ``pix_ready`` low until the      None
                               cycle after the line close,
                               first beat of the next line
                               waits in S0
Start of a line                ``pix_ready`` low while the      None
                               first previous-line words are
                               fetched
Map write before the first     Threshold prefetch restarts,     None
beat of a line                 ``pix_ready`` low in that
                               cycle, first beat waits in S0
                               up to two cycles
Next beat can be beat 511      ``pix_ready`` high for that      None
                               beat alone, and low while the
                               sweep is busy
Short line, sweep busy         Line close waits for the sweep   6
Attribute queue without room   S4 and the stages behind it      5
for the operations of a beat   held
No free ordinary label while   S2 and the stages behind it      6
the sweep is busy              held
Record FIFO full               Sweep waits, which can cause     None
                               the holds above
``rst_n`` asserted             ``pix_ready`` and                None
                               ``rec_tvalid`` low
=============================  ===============================  =======

A held stage keeps the beats behind it, so no lookup reads a label-line word
before it is written. The seven-cycle label-write limit of the block
requirements holds for every beat except in four cases: a full attribute
queue, a line close waiting for the sweep, an S2 hold for a free label, and
the beat accepted right after a line that ends before beat 511. The
assertion ``label_latency`` in the labeler checks the limit and excuses these
cases. Each of them is a row of the Yalu-SEG design review, section 2.

The queue stays near empty on inspection frames, but dense patterns can fill
it. A line of one-pixel teeth at every odd column pushes two RUN operations
a beat against one taken a cycle. The solid line under it takes two cycles a
beat and pushes two unions, each of which takes two cycles. Either fills the
16 entries after about 16 beats (64 columns).

7. Counters
===========

The eight counters are 32 bits wide, wrap, and count in the ``clk`` domain.
Beats discarded after a ``clk`` reset are not counted. The counters are
listed below.

=====  ==============================================================
Index  Counts
=====  ==============================================================
0      Frames labeled
1      Lines labeled
2      Records emitted, counted when written to the record FIFO
3      Components dropped
4      Runs of a line given the overflow label, each counted once
5      Cycles in which S4 was held by a full attribute queue
6      Cycles in which S2 waited for a free label or a line close
       waited for the sweep
7      Beats with a marker error
=====  ==============================================================

Counter 6 does not count the cycles in which ``pix_ready`` holds back beat
511 for a busy sweep. During traffic a snapshot of counter 2 can lead the
output by the records still in the FIFO.

8. Registers
============

The APB registers are 32 bits wide at word addresses. The map is summarized
below. Fields, access rules and error cases are given in the Yalu-SEG
interface, section 5.

===============  ============  ==========================================
Offset           Name          Function
===============  ============  ==========================================
0x000            ID            Identification and ``LABELS``
0x004            MIN_AREA      Minimum area to emit
0x008            MAP_ADDR      Map word pointer
0x00C            MAP_WDATA_LO  Low half of the map word to write
0x010            MAP_WDATA_HI  High half, and map write
0x014            MAP_READ      Map read command
0x018            MAP_RDATA_LO  Low half of the word read
0x01C            MAP_RDATA_HI  High half of the word read
0x020            STATUS        ``clk`` domain in reset
0x024            COUNT_SNAP    Counter snapshot command
0x040 to 0x05C   COUNT0 to 7   Counter snapshots
===============  ============  ==========================================

9. Clocks, resets and test
==========================

The clocks and the registers they drive are listed below.

=============  ===========  ======  ======================================
Clock          Period (ns)  Mode    Registers
=============  ===========  ======  ======================================
``clk``        8.70         func    Everything except the APB slave
``pclk``       20.0         func    APB slave and its side of the
                                    handshake
both           40.0         shift   Chains 0 to 6 on ``clk``, chain 7 on
                                    ``pclk``
=============  ===========  ======  ======================================

Configuration, map writes and reads, and counter snapshots cross between the
domains in ``yalu_cdc`` as held data qualified by a four-phase request and
acknowledge through ``yalu_sync``. The held data has no reset, so that a
reset of one side cannot change it while the other side captures it. The
``pclk`` side raises a request only while the synchronized acknowledge is
low. Nothing else crosses, apart from the ``clk`` reset indicator and the
counter snapshot registers, which are read only while they are stable.

Each domain has a separate reset, which passes through ``yalu_reset_sync``.
``presetn`` is asserted asynchronously and released after two ``pclk``
edges. ``rst_n`` is sampled by the two flops of its synchronizer, so the
``clk`` reset is asserted at the second rising ``clk`` edge after ``rst_n``
falls and ends at the second rising edge after it rises. ``rst_n`` must be
held low for at least three ``clk`` cycles with ``clk`` running, whatever
the ``pclk`` period, because the ``clk`` side keeps its reset indicator
until the ``pclk`` side has seen it. The flops
that drive the map SRAM then change only after a ``clk`` edge, and their
paths from the reset are timed against the macro's 0.85 ns address hold like
any other path. An asynchronous assertion could move the address of a map
write inside that window and disturb another word. In shift mode both pins
drive their resets directly. A reset of one domain alone has the following
effect.

* A ``clk`` reset empties the pipeline, the tables, the queue and the FIFO,
  clears the counters, and returns ``MIN_AREA`` on the ``clk`` side to 1.
  The snapshots keep their values during the reset and are cleared once the
  ``clk`` side learns that the ``pclk`` side has seen it, while the ``pclk``
  side refuses COUNTn reads. It holds ``pix_ready`` and ``rec_tvalid`` low and keeps
  the threshold map. The ``clk`` side takes no command until the ``pclk``
  side has seen the reset, and the ``pclk`` side then sends ``MIN_AREA``
  again by itself before any waiting access. After the reset ends, beats are
  accepted and discarded up to and including the first beat with
  ``pix_eof`` that arrives once ``MIN_AREA`` has been received again,
  because the column count and the label lines are no longer aligned with
  the stream and no root may be judged with the reset value. Labeling starts
  with the beat after it. If the resent value arrives after the first frame
  end, the next frame is discarded too.
* A ``presetn`` reset returns the APB registers to their defaults. Labeling
  keeps running with the last ``MIN_AREA`` that the ``clk`` side received.

The outcome of a transfer in flight at each reset, and of an access in the
first cycle after each reset, is given in the Yalu-SEG interface, section 7.

Clock gates are instantiated by hand for each enable group: equivalence
table, attribute slices, emitter, counters, map load staging and APB
registers. They are forced open by ``scan_en`` or ``scan_mode``. While
``scan_mode`` is high every gated clock runs whatever its enable, so gated
registers load on every edge with no transfer (the counter snapshots follow
the counters, ``apb_prdata`` follows the register that ``apb_paddr``
selects while ``apb_pwrite`` is low, and MAP_WDATA_LO and MAP_WDATA_HI
follow ``apb_pwdata``). All flops
are scan flops. The eight chains are stitched by placement, do not mix
clocks and do not end on the first stage of a synchronizer. While
``scan_mode`` is high, ``yalu_reset_sync`` passes the reset pin straight
through, so that shifting does not reset the chains.

10. Memories
============

Each macro is the PDK cell of the specified size. The instances, which the
floorplan scripts find by name, are listed below. Inside each wrapper the
macro instance is ``u_macro``.

========================  ===================================  =============
Instance                  PDK macro                            Size (um)
========================  ===================================  =============
``u_tmap``                ``RM_IHPSG13_1P_512x64_c2_bm_bist``  784.5 x 191.3
``u_lbl0``, ``u_lbl1``    ``RM_IHPSG13_1P_512x32_c2_bm_bist``  416.6 x 191.3
``u_attr0`` to ``3``      ``RM_IHPSG13_2P_256x32_c2_bm_bist``  702.8 x 137.0
``u_fifo0``, ``u_fifo1``  ``RM_IHPSG13_1P_64x64_c2_bm_bist``   784.5 x 64.4
========================  ===================================  =============

The nine macros cover 0.796 mm2. The threshold map holds four columns of
(high, low) a word. The label lines hold four labels a word and swap at each
line close. The attribute macros hold bits 31:0 to 127:96 of a record in
that order, and the FIFO macros bits 63:0 and 127:64. BIST inputs are tied
inactive, bit masks are all ones, and ``A_DLY`` and ``B_DLY`` are tied to 1.

Each macro read is registered at the macro pins with no logic in between.
Every address, enable and write-data pin of the attribute macros is driven
straight from a flop, with a copy of the address and enable registers for
each macro (``attr0_rd_addr_q`` to ``attr3_wr_men_q``), because the upper
and lower pairs face opposite bands of logic. The copies are kept apart in
synthesis. The inputs of the threshold map, label-line and FIFO macros pass
through logic, which leaves them at least 2.0 ns of setup slack on the
routed block.

The macro clock pins hang on a separate branch of the ``clk`` tree, about
0.5 ns ahead of the registers. The read paths are derived below from the
Liberty figures at 1.08 V and 125 C, with the clock to output raised by the
5% OCV derate. The time left is what remains of the 8.70 ns period after the
0.26 ns setup uncertainty, before the setup of the capturing flop.

=================  ===============  ================  =========================
Macro              Clock to output  With 5% OCV (ns)  Left (ns), balanced and
                   (ns)                               with 0.5 ns early clock
=================  ===============  ================  =========================
512x64, 512x32     6.38 to 6.56     6.89              1.55, 2.05
2P 256x32          5.25 to 5.39     5.66              2.78, 3.28
64x64              5.15 to 5.29     5.55              2.89, 3.39
=================  ===============  ================  =========================

The macro input hold is 0.85 ns on the address and 0.91 to 1.05 ns on the
data at the slow corner. The early macro clock covers 0.5 ns of it, which
would otherwise need hold buffers on about 500 macro inputs.

The record port logic also hangs on a branch of its own from the clock
pin: the ungated registers (``rec_tvalid``, ``rec_tlast``, ``dout_full`` and
``hold_count``) and the output and hold clock gates of the record FIFO with
their registers. The branch is delayed until the mean arrival at its clock
pins meets the register mean. The record ports lie at the far corner from
the clock pin, below the macro rows, and on the register tree
``dout_full`` arrived 0.53 ns after the mean at the slow corner, against
the sign-off limit of 0.5 ns for port registers.

11. Timing budgets
==================

The port budgets are counted from the mean clock arrival at the registers, at
the slow corner with 5% OCV. The internal part of each port path is the
period less the outside delay and the setup uncertainty, as derived below.
The minimum input and output delays are 0, so hold is met inside the block
against any upstream register.

=================================  ===========  ============  ===========  ===========
Path                               Period (ns)  Outside (ns)  Uncertainty  Inside (ns)
=================================  ===========  ============  ===========  ===========
``pix_*`` inputs to S0             8.70         5.65          0.26         2.79
S0 to ``pix_ready``                8.70         5.65          0.26         2.79
``rec_tready`` and ``rec_*``       8.70         3.90          0.26         4.54
outputs
``apb_*``                          20.0         10.0          0.26         9.74
Scan ports in shift                40.0         10.0          0.26         29.74
=================================  ===========  ============  ===========  ===========

The pixel and ready registers have no logic on the port side and are placed
at the west pins. Their clock arrival must stay within 0.15 ns of the mean.
Of the 2.79 ns, that leaves 2.64 ns at sign-off and 2.19 ns against the
placement margin of 0.45 ns, for the input buffer, the wire and the setup of
the scan flop.

The setup slack must be at least +0.45 ns after placement, +0.25 ns after
clock tree synthesis and 0 after routing with extracted parasitics. Hold is
checked at the slow and fast corners with 50 ps uncertainty. Inside the
block the tightest paths are the macro reads of section 10 and the
equivalence-table loop (lookup, union choice, broadcast compare and
rewrite), which must close in one 8.70 ns cycle.

The constraints of the two modes contain 22 timing exceptions. Each of them
is listed below with the number of endpoints it covered at the slow corner
in sign-off run r14. Sign-off of run r20 (the RTL of commit e907511, with
antenna diodes at the SRAM pins) gives 9,334 excepted endpoints in all, 2
more than run r14, and its rows were not counted again.

======  =========================  ============  =========  ==============================
Mode    Exception                  Paths         Endpoints  Reason
======  =========================  ============  =========  ==============================
func    ``set_case_analysis 0``    Constant      Not        Scan shift is off in normal
        on ``scan_en``                           counted    operation
func    ``set_case_analysis 0``    Constant      Not        The reset bypass is off and
        on ``scan_mode``                         counted    the clock gates are not
                                                            forced open
func    ``set_max_delay 8.70``     Port to       8          The idle scan inputs still
        from ``scan_in``           ``clk`` and              reach the ``SCD`` pin of the
                                   ``pclk``                 first flop of each chain, and
                                                            are bounded to one ``clk``
                                                            period
func    ``set_false_path -hold``   Port to       8          The pins have no launching
        from ``scan_in``           ``clk`` and              clock to hold against
                                   ``pclk``
func    ``set_max_delay 8.70``     Port to       2          The pin is sampled by the
        from ``rst_n``             ``clk``                  two flops of its
                                                            synchronizer, bounded to one
                                                            ``clk`` period
func    ``set_false_path -hold``   Port to       2          The pin is asynchronous, and
        from ``rst_n``             ``clk``                  its synchronizer resolves a
                                                            change at any time
func    ``set_max_delay 20.0``     Port to       3          The pin asserts
        from ``presetn``           ``pclk``                 asynchronously and is
                                                            released through its
                                                            synchronizer, bounded to one
                                                            ``pclk`` period
func    ``set_false_path -hold``   Port to       3          The pin is asynchronous, and
        from ``presetn``           ``pclk``                 its synchronizer resolves the
                                                            release
func    ``set_max_delay 8.70``     ``clk`` to    98         Held data under the
        without clock latency      ``pclk``                 synchronized handshake must
                                                            settle within one ``clk``
                                                            period
func    ``set_max_delay 8.70``     ``pclk`` to   103        As above
        without clock latency      ``clk``
func    ``set_false_path -hold``   ``clk`` to    98         The clocks are unrelated, so
                                   ``pclk``                 hold has no meaning
func    ``set_false_path -hold``   ``pclk`` to   103        As above
                                   ``clk``
shift   ``set_case_analysis 1``    Constant      Not        Every flop takes its scan
        on ``scan_en``                           counted    input
shift   ``set_case_analysis 1``    Constant      Not        The clock gates are open and
        on ``scan_mode``                         counted    the reset pins bypass their
                                                            synchronizers
shift   ``set_max_delay 40.0``     Port to       4,045      The pin reaches every reset
        from ``rst_n``             ``clk``                  flop of its domain directly
                                                            and is held inactive while
                                                            shifting, bounded to one
                                                            shift period
shift   ``set_false_path -hold``   Port to       4,045      Held inactive while shifting
        from ``rst_n``             ``clk``
shift   ``set_max_delay 40.0``     Port to       206        As for ``rst_n``
        from ``presetn``           ``pclk``
shift   ``set_false_path -hold``   Port to       206        As for ``rst_n``
        from ``presetn``           ``pclk``
shift   ``set_max_delay 40.0``     ``clk`` to    98         No chain mixes the clocks,
        without clock latency      ``pclk``                 and the functional paths
                                                            carry held data, bounded to
                                                            one shift period
shift   ``set_max_delay 40.0``     ``pclk`` to   103        As above
        without clock latency      ``clk``
shift   ``set_false_path -hold``   ``clk`` to    98         The clocks are unrelated, so
                                   ``pclk``                 hold has no meaning
shift   ``set_false_path -hold``   ``pclk`` to   103        As above
                                   ``clk``
======  =========================  ============  =========  ==============================

Sign-off counts the case analysis settings as exceptions but gives them no
endpoint count. A bound and its hold exception cover the same endpoints, so
the 9,332 excepted endpoints of run r14 count each of them twice (214
distinct endpoints in func and 4,452 in shift; 9,196, 216 and 4,382 in run
r08, whose count held two antenna diodes on ``scan_in``). In func the pin
exceptions reach only the reset synchronizers, their bypass multiplexers
and the first flop of each chain. Run r08 ran the RTL of commit 092f5a0,
before the registered SRAM inputs; the differences in the counts were not
traced further.

There is no multicycle path, and no exception relaxes a path that starts
and ends on one clock. Every exception starts at a pin without a clock or
crosses between ``clk`` and ``pclk``, so none of them needs an assertion or
a formal proof. The crossings are held by the handshake of section 9.

12. Floorplan
=============

The core is sized from the starting utilization of 52%, counted as
synthesized cell area plus macro area over core area, with a width of 1.6
times the height. The steps are listed below.

===============  ==========================================================
Quantity         Rule
===============  ==========================================================
Macro area       0.796 mm2 (section 10)
Cell area        Standard-cell area of the synthesized netlist
Core area        (cell area + macro area) / 0.52
Core width       sqrt(1.6 x core area), rounded up to the site width
Core height      Core width / 1.6, rounded up to the row height
Die              Core with a margin of 21 sites at the sides and 3 rows at
                 the top and bottom
===============  ==========================================================

The outline is to be computed from the synthesis of the frozen RTL (section
15). The macros stand in four rows. Each macro has its pins on its bottom
edge (Metal2), and each row faces its pins toward a band of logic. The rows
are listed below.

=============  ==========================  ======  ===============================
Row            Macros                      Orient  Position
=============  ==========================  ======  ===============================
North edge     ``u_tmap``, ``u_lbl0``,     R0      Flush with the north edge,
               ``u_lbl1``                          ``u_tmap`` at the west corner
Spine, upper   ``u_attr2``, ``u_attr3``    MX      Back to back with the lower
                                                   spine, centred in x
Spine, lower   ``u_attr0``, ``u_attr1``    R0      Below the upper spine
South edge     ``u_fifo0``, ``u_fifo1``    MX      Flush with the south and east
                                                   edges
=============  ==========================  ======  ===============================

The north row is 1,618 um wide, the spine 1,406 um and the south row
1,569 um. In height the macro rows take 529.7 um (191.3 um north, 274.0 um
of spine and 64.4 um south), and the two bands of logic share the rest of
the core height.

The north band holds the pixel input at the west pins, the classifier under
the threshold map, the labeler under the label lines, the equivalence table
in the middle, and the bounding-box slice above the upper spine. The south
band holds the statistics slice, the emitter, the FIFO logic with the record
pins at its east end, and the APB slave in the south-west corner beside its
pins. The bands meet through the openings at both ends of the spine. The
attribute queue and the emitter's release path use the east opening, and map
writes use the west one. Macro rows abut or leave at least 40 um, and soft
placement blockages keep cells out of narrow gaps.

The pins are placed by edge: ``clk``, ``rst_n`` and ``pix_*`` on the west,
``rec_*`` on the east, and ``pclk``, ``presetn``, ``apb_*`` and ``scan_*``
on the south. The power grid uses Metal1 rails, Metal5 straps that also cross
the SRAM supply pins on Metal4, and TopMetal1 straps that are the supply pins
of the block. TopMetal2 belongs to the chip and is not used. Signals route
on Metal1 to TopMetal1. Static IR drop stays within 3% on each rail.

13. Size
========

``LABELS`` is 128, the smallest capacity allowed. The first synthesis was
run at two capacities, and the current RTL at the chosen one. The counts are
listed below.

==========================  ======  =========  ==========================
Netlist                     LABELS  Instances  Note
==========================  ======  =========  ==========================
First synthesis             192     54,816     Planned capacity
First synthesis             128     46,283     Nearest the estimate
Current RTL                 128     47,988     7,012 flops, 9 macros,
                                               cell area 0.690 mm2
Estimate of the block                          30,000
requirements
Planned size                                   45,000
Sign-off ceiling                               67,500
==========================  ======  =========  ==========================

In the first synthesis the equivalence table costs about 118 cells a
label, against 80 in the plan, and the rest of the design is a fixed part
of about 31,000 cells. The
fixed part includes about 4,600 tie cells, because synthesis gives every
constant pin its own tie cell (``RESET_B`` of flops without reset, and the
BIST, mask and delay pins of the SRAMs). No capacity in the allowed range
reaches 30,000, so the estimate of the block requirements is corrected to
the count at the smallest label capacity. The planned size is 45,000
instances, and sign-off allows 1.5 times the planned size, which gives the
ceiling of 67,500 that synthesis also enforces.

The sustained throughput is measured by the workload run of the testbench as
``bench_line_cycles``, the mean interval between the first beats of
consecutive lines when a line is offered every 576 cycles. It must not
exceed 576, and the workload run gives 576. The workload run and the
committed cases run at ``LABELS`` 128 only. A larger capacity lengthens the
line-end sweep by one cycle a label, so above ``LABELS`` 244 the close limit
of inspection frames falls below 40 components (section 1).

14. Verification
================

The testbench ``yalu_seg_tb`` checks every record against the reference
model and the counters against the counts that the model predicts. It
has twelve runs, listed below. Every run passes on the current RTL.

===================  =====================================================
Run                  Contents
===================  =====================================================
``workload``         Inspection frames offered at one line every 576
                     cycles, measures ``bench_line_cycles``
``long_components``  Components crossing many lines at high columns with
                     over 64 labels live, components in the first beats,
                     a frame of 520 full lines of seeds (area, sum and
                     seed count saturated), seed counts of 63 and 64, a
                     record merged from the copy held in stage 4
``reuse``            Many small components over many lines, label reuse,
                     source gaps, member labels taken again ahead of the
                     sweep (case ``label_reuse``)
``specks``           Two isolated specks in one beat at every offset,
                     labels that differ in one bit closed at different
                     line ends (case ``neighbour_labels``)
``comb``             Combs of one-pixel and two-line teeth over solid
                     lines, latency assertion, full attribute queue,
                     sweep reads behind a busy sweep
``backpressure``     Long ``rec_tready`` low periods, same records as
                     without back-pressure
``clk_reset``        ``rst_n`` in mid-line, between lines and during an
                     APB crossing write, access after release, ``rst_n``
                     dropped 0.3 ns after an edge during map writes with
                     the whole map read back, a frame end right after the
                     reset with ``MIN_AREA`` 20
``back_to_back``     Lines sent without blanking, beat 511 held for a busy
                     sweep
``apb_reset``        ``presetn`` during a map write and a snapshot while
                     lines stream, access after release
``overflow``         More live components than labels, overflow label
                     merged, joined, freed and taken again (cases
                     ``overflow_merged`` and ``overflow_freed``)
``markers``          Short lines, forced line ends and ``pix_eof`` without
                     ``pix_eol``
``apb``              Register reset values, unmapped addresses, map
                     read-back, snapshots and map writes while lines
                     stream, ``MIN_AREA`` at a record's area, map reloads
                     between frames and in the line blanking
===================  =====================================================

Counters 5 and 6 depend on timing. The testbench compares them only in
the directed checks of runs ``comb``, ``back_to_back`` and
``backpressure``, where their direction is known.

15. RTL freeze and outline
==========================

RTL freeze is declared at commit 366788a (the commit that matched the top's
lookup buses to the two-port table). From then on an RTL change needs a
reason from a report, a review or a failing test, and coverage runs in CI.

The outline was computed from the synthesis of the frozen RTL by the rule of
section 12. The figures below come from the flow's floorplan run of that
netlist (make floorplan).

=============================  ===========================
Item                           Value
=============================  ===========================
``LABELS``                     128
Instances                      45,043 (45,034 cells, 9 macros)
Flip-flops                     6,922
Cell area                      0.661 mm2
Macro area                     0.796 mm2
Starting utilization           51.9%
Core                           2,117.76 x 1,326.78 um
Die                            2,137.92 x 1,349.46 um
Die area                       2,885,038 um2
=============================  ===========================

The outline is fixed from here on. A later synthesis with more cells raises
the utilization instead of moving the outline.

The RTL changes made after the freeze are listed below, each with its
reason. The first three are in commit 092f5a0, which also adds the
assertions ``taken_unjudged`` and ``merge_saturates`` (design review, rows
30 and 35) without a change of logic. Synthesis of that commit gives 44,936
instances (44,927 cells, 9 macros), 6,923 flip-flops and 0.660 mm2 of cell
area.

The fourth change registers every address and enable of the attribute
macros in a flop of its own for each macro. It adds the port stage of
section 4, so an attribute operation, an emitter read and the stop of the
sweep at a closed root each take one cycle more. The fifth change moves the
beat-511 hold of section 6 one beat earlier and adds no flop. Synthesis of
commit ee1f59d, which holds both (run r11), gives 45,155 instances (45,146
cells, 9 macros), 7,013 flip-flops (90 more) and 0.665 mm2 of cell area.
The starting utilization rises to 52.0%, so the outline holds.

The sixth change lets S4 push three attribute operations a cycle, through a
third write port of the queue, the seventh raises ``pix_ready`` one cycle
after a line close instead of in it, and the eighth lowers it in the cycle
in which a map write restarts the threshold prefetch, which no longer
happens while the first beat of a line waits in S0. With these, every beat
outside the four cases of section 6 has its labels written within seven
cycles. The ninth change clears the counter snapshots only once the
``pclk`` side has seen a ``clk`` reset. Synthesis of commit e907511, which
holds the four (run r18), gives 47,988 instances (47,979 cells, 9 macros),
7,012 flip-flops and 0.690 mm2 of cell area. The starting utilization rises
to 52.9%, so the outline holds.

===========================  ==============================================
Change                       Reason
===========================  ==============================================
``rst_n`` sampled by the     Design review, row 31: an asynchronous
two flops of its             assertion could move the map SRAM's address
synchronizer                 inside its hold window during a write
Discard window held until    Design review, row 34: a frame ending right
``MIN_AREA`` is received     after a ``clk`` reset was judged with the
again                        reset value
History of the assertion     Bench run ``clk_reset`` failed on a reset of
``label_latency`` starts     three cycles, which the specification allows,
five cycles after a reset    because older counts stayed in the history
Attribute macro inputs       Run r08: setup missed by 1.375 ns at the slow
driven by one flop for each  corner from ``u_attr_unit.read_pointer``
macro, pipeline one cycle    through the queue and issue multiplexers to
longer                       ``A_ADDR`` of ``u_attr2``. One address fanned
                             out to both macro pairs across the die through
                             one-drive buffers on 0.17 to 0.19 pF, and the
                             write address ``s3_label`` the same way
Beat 511 held for a busy     Design review, row 18, and its bench check in
sweep from column 510 on     run ``back_to_back``: with ``pix_ready`` high
                             beat 511 was admitted while the sweep was
                             busy, and the line close waited instead
S4 pushes up to three        Bench run back_to_back, cases latency_unions
operations a cycle           and latency_one_union: an entry of three
                             operations held S4, S3 and S2 for a cycle
                             while the queue had room, and labels were
                             written up to nine cycles after entry
``pix_ready`` rises one      Bench run back_to_back, case
cycle after a line close     latency_line_start: the first beat of a line
                             waited in S1 for the first previous-line word,
                             and with two-union holds in it and the two
                             beats behind it the third beat took eight
                             cycles
``pix_ready`` low in the      Bench run back_to_back, map writes around a
cycle of a prefetch restart  line start: a write applied just before the
                             first beat restarted the prefetch while
                             ``pix_ready`` was high, and the second beat,
                             let in behind the waiting first, took eight
                             cycles
Counter snapshots cleared    Bench run clk_reset: a COUNTn read at the
once the ``pclk`` side has   start of a ``clk`` reset returned 0 without
seen a ``clk`` reset         ``apb_pslverr`` after the last snapshot was
                             1, because the reset itself cleared the
                             snapshots before the ``pclk`` side refused
                             reads
===========================  ==============================================
