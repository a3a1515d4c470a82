.. ============================================================================
.. design_review.rst
.. Yalu-SEG design review findings and their tests
.. ============================================================================

======================
Yalu-SEG design review
======================

1. Review of the architecture
=============================

The architecture of Yalu-SEG was reviewed before design work, against the
block requirements alone. The review worked concrete cases through it
(ordinary operation, limits with errors and mode changes, and the budgets)
and reported only faults that it could show. The findings are listed below,
each with the change now in the Yalu-SEG specification and the testbench run
or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - Root 100 is touched at column 1,800 of line N and continues at column
       1,800 of line N+1. The sweep of line N reaches it about 40 cycles into
       line N+1, finds its touched flag clear, emits a one-line record and
       frees the label, which line N+1 then looks up at beat 450. Labels
       taken early in line N+1 were judged by the same rule.
     - High
     - Touched and stored flags are kept for the streaming and the finished
       line and move at the line end. The sweep judges only the snapshot of
       allocated labels, and freed entries are reset (Yalu-SEG specification,
       section 3).
     - Bench run long_components, with over 64 live labels and components
       that start in the first beats of a line.
   * - 2
     - Label 3 holds a 40-pixel defect with two seeds and is freed at line
       10. A 2-pixel speck below the high threshold takes label 3 at line
       12, reads area 40 and seeds 2, and is emitted at line 13 as a
       42-pixel defect.
     - High
     - A record-empty flag is set on allocation, and the first operation
       that names the label starts from a zero record (Yalu-SEG specification,
       section 4).
     - Bench run reuse, with more components than labels in one frame.
   * - 3
     - Line L-1 is background at columns 99 to 104, and line L has 1, 0, 1,
       0 at columns 100 to 103. Both runs need a new label in one S2 cycle,
       and the architecture took one.
     - High
     - S2 takes up to two new labels a cycle, the lowest and the highest
       free.
     - Bench run specks, two isolated specks in one beat at each offset.
   * - 4
     - Line N-1 has one-pixel teeth at every odd column from 1 to 19 and
       line N is solid over columns 0 to 19. Beats 1 to 4 each need two
       unions, the registered ``pix_ready`` lets four beats in, and the
       labels of the last are written 8 cycles after entry.
     - High
     - Labels are written in S3, and ``pix_ready`` falls while the beat in
       S1 may need a second union. A beat needs at most two unions. Labels
       are written four cycles after acceptance, five with two unions
       (Yalu-SEG specification, section 2).
     - Bench run comb, with the RTL assertion ``label_latency`` on every
       beat, on short and longer combs.
   * - 5
     - With 180 labels live and 120 closing, ``rec_tready`` low for 1,000
       cycles fills the FIFO and stops the sweep with 76 labels held. The
       100 particles of the next line run out of labels, and 24 merge into
       the overflow label, although the same frame without back-pressure
       gives 100 records.
     - High
     - With no free label and the sweep still holding labels to free, S2
       is held. The overflow label is used only with the sweep idle.
     - Bench run backpressure, which expects the same records as without
       back-pressure.
   * - 6
     - Both flops of each reset synchronizer are scan flops. The first 0
       shifted into the second stage asserts the internal reset and clears
       chains 0 to 6, and chain 7 through the ``presetn`` synchronizer, in
       mid-shift.
     - High
     - ``yalu_reset_sync`` passes the reset pin straight through while
       ``scan_mode`` is high.
     - Scan shift simulation through all chains on the final netlist.
   * - 7
     - ``rst_n`` is low for 20 cycles while the source holds beat 200 of
       line 37. After release, columns 800 to 803 are taken as columns 0 to
       3, ``pix_eol`` comes 312 beats early, and stale label-line words join
       unrelated defects in line 38.
     - High
     - After a ``clk`` reset, beats are accepted and discarded up to and
       including the next ``pix_eof``, and labeling restarts with the next
       frame.
     - Bench run clk_reset, with ``rst_n`` asserted in mid-line and
       mid-frame and a transfer in the first cycle after release.
   * - 8
     - ``u_tmap`` clock to output is 6.42 to 6.56 ns at 1.08 V and 125 C,
       6.74 ns with 5% OCV, so the threshold compare behind it had +0.03 to
       +0.3 ns against margins of +0.45 and +0.25 ns. Macro input hold of
       0.85 to 1.05 ns needed about 0.7 ns of padding on about 500 inputs.
     - Medium
     - Each macro read is registered at the pins with no logic between.
       The threshold words are prefetched into a four-word buffer, and the
       compare is made from flops as the beat leaves S0. The macro clock
       pins hang on an early branch of about 0.5 ns (Yalu-SEG
       specification, section 10).
     - Placed timing at the slow corner, hold at both corners after clock
       tree synthesis, and routed timing with extracted parasitics.
   * - 9
     - When a line follows the previous one without blanking, the last label
       writes of line N and the prefetch of line N+1 need the same
       single-port macro for about four cycles.
     - Medium
     - The first beat of a line waits in S0 until the previous line
       closes, which is after its last label write. The prefetch then
       restarts on the line just written.
     - Bench run back_to_back, with lines sent without blanking.
   * - 10
     - A ``presetn`` reset can change the held data while the ``clk`` side
       captures it, and an access applied on the ``clk`` side when its reset
       lands has taken effect although ``apb_pslverr`` reports it.
     - Medium
     - The held data has no reset, the handshake returns to idle on either
       reset, and the Yalu-SEG interface, section 7, states the outcome of a
       transfer in flight at each reset.
     - Bench runs clk_reset and apb_reset, each resetting one domain in
       mid-transfer with an access in the first cycle after the reset ends.
   * - 11
     - Sign-off allows 1.5 times the cell figure, so a planned size taken
       as a ceiling lets a netlist half again as large pass.
     - Medium
     - Changed. The estimate of 30,000 instances cannot be reached at any
       allowed ``LABELS`` (row 16), so the planned size is corrected to
       45,000, the count at the smallest label capacity. Sign-off reports
       the count against 45,000 and allows 1.5 times it, 67,500, which
       synthesis also enforces (Yalu-SEG specification, section 13).
     - Instance count of the synthesis run.

2. Weaknesses and changes found since
=====================================

Working further cases through the RTL as built showed the weaknesses and
changes listed below. Rows 12 to 15 are the cases in which the seven-cycle
label-write limit of the block requirements is not held. The RTL assertion
``label_latency`` checks that limit on every beat and excuses exactly these
cases. None of the rows changes which components are merged.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 12
     - A line of one-pixel teeth at every odd column pushes two RUN
       operations a beat against one taken a cycle. The solid line under it
       pushes two unions every two cycles, and each takes two cycles.
       Either fills the 16-entry attribute queue after about 16 beats. S4
       then holds, and the beats behind it have their labels written later
       than seven cycles after acceptance.
     - Medium
     - No change. The hold keeps the labels correct, because no lookup
       reads a label-line word before it is written. The queue stays empty
       on inspection frames. The held cycles are counted in counter 5.
     - Bench run comb, where counter 5 is nonzero, and the workload run,
       where it is 0.
   * - 13
     - With the 127 ordinary labels in use and the sweep busy, a run that
       needs a new label holds S2 until the sweep frees one. Under output
       back-pressure the sweep waits on the record FIFO, so the hold lasts
       as long as ``rec_tready`` is low.
     - Medium
     - No change. The hold is the fix of row 5, which keeps components
       that fit the table separate. The held cycles are counted in counter
       6.
     - Bench runs overflow and backpressure, where counter 6 is nonzero.
   * - 14
     - A line ends with ``pix_eol`` at beat 20, right after a line end that
       closed 40 components. At ``LABELS`` 128 the sweep of that line end
       takes about 128 + 8 x 40 = 448 cycles, and the short line closes
       only when it ends. The beat accepted right after the short line waits in S0 for
       the close.
     - Low
     - No change. A short line is a marker error. A line of 512 beats never
       waits at its close, because ``pix_ready`` holds back beat 511 while
       the sweep is busy (row 18). The wait is counted in counter 6.
     - Bench run markers, where counters 6 and 7 are nonzero.
   * - 15
     - A line ends with ``pix_eol`` before beat 511 while ``pix_ready`` is
       high, so the next beat is accepted in the following cycle. It waits
       in S0 until the short line has left S4 and the first words above
       the new line are fetched, which is longer than seven cycles even
       with the sweep idle.
     - Low
     - No change. The end of a short line is seen only with its last beat.
       Beat 511 is let in alone for this reason, so lines of 512 beats are
       not affected. The short line is counted in counter 7.
     - Bench run markers.
   * - 16
     - The first synthesis gave 54,816 instances at ``LABELS`` of 192 and
       46,283 at 128, against the estimate of 30,000 in the block
       requirements. The equivalence table costs about 118 cells a label
       instead of 80, and synthesis adds about 4,600 tie cells.
     - Medium
     - ``LABELS`` is set to 128, the smallest capacity allowed and the
       value nearest the estimate. No capacity in the allowed range reaches
       30,000 (Yalu-SEG specification, section 13), so the planned size is
       corrected to 45,000 with a sign-off ceiling of 67,500 (row 11).
     - Instance count of the synthesis run, 47,988 on the current RTL
       (run r18).
   * - 17
     - Line N-2 is solid, line N-1 has one-pixel teeth at every odd column
       and line N is solid. Every beat of line N has two possible unions
       whose roots are already equal, yet takes two S2 cycles, so the line
       takes about 1,024 cycles to enter.
     - Low
     - No change. The hold is decided in S1 from the shape of the
       neighbourhood, so that ``pix_ready`` does not depend on the root
       compare of S2. Inspection frames keep the line period (Yalu-SEG
       specification, section 13).
     - Bench run comb (solid, teeth, solid), and the workload run for
       ``bench_line_cycles``.
   * - 18
     - At ``LABELS`` 128, a line end that closes 80 components starts a
       sweep of about 128 + 8 x 80 = 768 cycles, and ``pix_ready`` holds
       back beat 511 of the next line for about 250 cycles. Counter 6 does not count these
       cycles, so the counters do not show the hold.
     - Low
     - Changed. The hold is made at the input port, not in a stage, and is
       stated with the counters (Yalu-SEG specification, sections 6 and
       7). Forcing the case showed that the RTL admitted beat 511 while
       the sweep was busy, because with ``pix_ready`` high the hold was
       decided one beat late, and the line close waited instead. Beat 511
       is now held from column 510 on (Yalu-SEG specification, section
       15).
     - Bench run back_to_back, with a line end that closes 80 specks
       before a line sent without blanking. The check requires that beat
       511 waits and the line close does not; it failed on the earlier
       RTL (175 cycles of close wait).
   * - 19
     - A map write of word 301 is applied while beat 298 waits in S0.
       Words 298 to 301 are already in the prefetch buffer, so beat 301 is
       classified with its old thresholds, although it is accepted after
       the write.
     - Low
     - No change. A write before the first beat of a line restarts the
       prefetch, and the rule for a write later in a line is stated
       (Yalu-SEG interface, section 6). A map that must hold for a whole
       frame is loaded while the input is idle.
     - Bench run apb rewrites map words with their own values while lines
       stream, so a changed threshold in mid-line is not checked.
   * - 20
     - A map write or read while lines stream waits for a cycle without a
       prefetch read, which can take one line, so ``apb_pready`` stays low
       for about 230 ``pclk`` cycles.
     - Low
     - No change. The map is loaded between frames, and the wait states
       are stated (Yalu-SEG interface, section 4).
     - Bench runs apb and apb_reset, which write map words while lines
       stream.
   * - 21
     - The emitter's record reads take priority over queue operations. A
       line end that closes many components takes one queue cycle for
       each, so a next line that pushes an operation every cycle fills the
       queue sooner.
     - Low
     - No change. A sweep reads one record about every nine cycles and at
       most ``LABELS`` records a line end. The resulting hold is counted in
       counter 5.
     - Bench run comb, with a line that pushes one RUN a beat right after
       a line end that closes 100 specks. Counter 5 counts about 24 held
       cycles there and none after an empty line end.
   * - 22
     - After a ``clk`` reset, MIN_AREA on the ``clk`` side is 1 until the
       value sent again from the ``pclk`` side is applied, a few ``pclk``
       cycles after STATUS[0] clears. A frame that ends within those cycles
       after the discard window is judged with 1.
     - Low
     - No change. It needs a frame of one short line right after the flush
       beat, and the outcome is stated (Yalu-SEG interface, section 7).
     - Bench run clk_reset, whose first frame after release is longer.
   * - 23
     - After a ``presetn`` reset alone, MIN_AREA reads 1 while labeling
       uses the last value received. A later ``clk`` reset then sends 1 to
       the ``clk`` side.
     - Low
     - No change. The outcome is stated, and software writes MIN_AREA
       again after a ``presetn`` reset (Yalu-SEG interface, section 7).
     - Bench run apb_reset.
   * - 24
     - A ``clk`` reset between the two beats of a record drops
       ``rec_tvalid`` after beat 0. A receiver that is not reset would take
       beat 0 of the next record as the second beat.
     - Medium
     - No change to the block. The receiver shares ``rst_n`` or drops the
       partial record (Yalu-SEG interface, section 7).
     - Bench run clk_reset, with ``rst_n`` asserted while the second
       beat of a record waits, ``rec_tvalid`` low in the reset, and the
       next record received whole after it.
   * - 25
     - A crossing write waits when a short ``clk`` reset lands. The
       ``pclk`` side reports ``apb_pslverr`` once STATUS[0] rises, but the
       ``clk`` side could leave reset while the request is still high and
       apply the command once more.
     - Low
     - After its reset the ``clk`` side takes no request until the
       ``pclk`` side has seen the reset and dropped its request. The
       ``pclk`` side raises a request only while the synchronized
       acknowledge is low, so a stale acknowledge cannot complete the next
       access.
     - Bench run clk_reset, with a MIN_AREA write waiting when ``rst_n``
       is asserted and a map write refused during the reset and read back
       after it.
   * - 26
     - The line index is 16 bits and wraps. A component that crosses line
       65,535 of a frame reports ``y_max`` below ``y_min``.
     - Low
     - No change. The record format gives the line index 16 bits, and the
       wrap shows as ``y_max`` below ``y_min``.
     - Not covered. A case needs 65,536 lines, and every line end starts
       a sweep of at least 128 cycles, so even one-beat lines take about
       8.5 million cycles. That is minutes of simulation, against 40 s for
       all bench runs together.
   * - 27
     - The mutant that holds ``scan_mode`` at 0 in the clock gates' test
       enable survived the bench, because no run raised ``scan_mode`` and
       no port behaviour was specified for scan capture (``scan_mode``
       high, ``scan_en`` low).
     - Low
     - No change to the RTL. The specification now states that every
       gated clock runs while ``scan_mode`` is high (Yalu-SEG
       specification, section 9).
     - Bench run apb, which holds ``scan_mode`` high with the bus idle and
       checks that ``apb_prdata``, the counter snapshot and the map
       staging registers load with no transfer. The sign-off mutant run
       catches the mutant there.
   * - 28
     - The mutant that makes ``yalu_classify`` reload its held command data
       on every command survives. The held data cannot change between a
       map command being taken and its write, so only the map SRAM's data
       pins change while no write takes place.
     - Low
     - No change. Bench run apb checks that MIN_AREA and COUNT_SNAP writes
       leave the map unchanged, which fails on a copy that takes every
       command as a map command.
     - Sign-off mutant run (survivor), bench run apb.
   * - 29
     - No case forced review finding 5 exactly: labels running out while
       the sweep is held by a full record FIFO.
     - Medium
     - No change, because the fix of row 5 applies. With 128 labels the
       case needs 100 components closing at one line end while
       ``rec_tready`` is low, 20 continuing and a line of 100 new ones,
       which is more than the FIFO lets the sweep free.
     - Bench run backpressure. The input is held at beat 139 of the new
       line for free labels (counter 6), no run takes the overflow label,
       and the records are unchanged.

3. Second review of the plan
============================

A second reading of the plan against the block requirements gave the six
cases below. Each was checked on the design as built, by a bench run, an RTL
assertion or a timing check, and the design was changed only where the case
failed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 30
     - The sweep closes root 3 and frees its member 150. Runs of the next
       line take 3 and 150 again before the sweep reaches 150, which then
       reads as an untouched root of the snapshot and is closed while in
       use.
     - High
     - No change. Freeing a label clears its snapshot flag in the same
       cycle, for every label of the closed component, so a label taken
       again is not judged until the next line end.
     - RTL assertion ``taken_unjudged`` on every allocation. Case
       label_reuse (six member labels taken again ahead of the sweep at an
       ordinary line end and six at ``pix_eof``).
   * - 31
     - ``rst_n`` asserted 0.3 ns after a ``clk`` edge clears the map
       address and enable flops inside the macro's 0.85 ns hold window, so
       a map write can disturb another word. Static timing did not check the
       asynchronous assertion, and zero-delay simulation shows nothing.
     - High
     - Fixed. ``rst_n`` is sampled by the two flops of its synchronizer, so
       the ``clk`` reset is asserted and released on a ``clk`` edge, and its
       paths through the clear pins to the map SRAM are timed (Yalu-SEG
       specification, section 9).
     - Flow check reset-paths (76 timed map pins at each corner, and a
       failure on a copy whose clear pins are driven from the pin). Bench
       run clk_reset with the reset dropped 0.3 ns after an edge during
       map writes.
   * - 32
     - Word 0 is prefetched after the last beat of a frame. A map load in
       the gap between frames changes the SRAM but not the held word, so
       columns 0 to 3 of the next frame's first beat use old thresholds.
     - Medium
     - No change. A map write before the first beat of a line restarts
       the prefetch from column 0 (Yalu-SEG interface, section 6).
     - Bench run apb, with a map reload between frames and a write in the
       line blanking, each with a pixel that only one of the maps makes a
       seed.
   * - 33
     - Overflow run X takes label ``LABELS`` and is merged into root 5. A
       later isolated overflow run Y either updates a record that is never
       emitted or joins component 5.
     - Medium
     - No change to the RTL. Y joins the root of the overflow label, so
       its pixels are counted in record 5, which carries the overflow flag.
       Once the sweep has freed the merged overflow label, the next overflow
       run starts a new flagged component. The specification now states
       both, and the reference model, which kept joining the old component,
       was corrected to the specification.
     - Cases overflow_merged (24 runs joining the merged overflow label) and
       overflow_freed (the overflow label freed and taken again five
       times).
   * - 34
     - After a ``clk`` reset alone, ``MIN_AREA`` on the ``clk`` side returns
       to 1 while the APB register still reads 20, and a frame ending soon
       after the reset is judged with 1.
     - Medium
     - Fixed. The ``pclk`` side already sent ``MIN_AREA`` again after the
       reset. The discard window now stays open until that value has been
       received, so no root is judged with the reset value.
     - Bench run clk_reset, with a frame end right after the reset and
       components of area 10 and 30 at a minimum of 20.
   * - 35
     - A component of 65,536 bright seed pixels overflows a 16-bit area or
       seed count, which wraps to 0 and drops the largest defect.
     - Medium
     - No change. The record fields are 20 bits of area, 28 of sum and 6 of
       seed count, each saturating in every run and merge and setting the
       saturated flag (Yalu-SEG specification, section 4).
     - RTL assertion ``merge_saturates`` on every merge. Bench run
       long_components, with a frame of 520 full lines of bright seeds
       (area, sum and seed count saturated) and components of 63 and 64
       seeds, one of them joined by a union.

4. Review of the attribute port stage
=====================================

The port stage of the attribute unit (Yalu-SEG specification, section 4)
registers every address and enable of the attribute macros and makes an
operation, an emitter read and the stop of the sweep at a closed root one
cycle longer. The review worked the cases below through the new pipeline
cycle by cycle. A RUN or UNION slot issued in cycle T has its address at
the macro pins in T+1, its merge in T+3 and its write at the pins in T+4,
so a read issued three cycles after a write to the same word meets it at
the pins and gets the old word.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 36
     - A UNION of roots 5 and 9 reads 9 in cycle T and 5 in T+1, and the
       record of 9 must be in stage 3 when 5 merges in T+4. Unions follow
       each other on chained labels (the second reads the root kept by the
       first in the next slot), and a UNION follows a RUN on its kept root
       two cycles later.
     - None
     - No change. The second slot is issued in the cycle after the first,
       because an emitter read is not granted in it, so the record of 9 is
       the stage-3 record in T+4. A read one cycle after a write to its word
       takes stage 3, and a read two cycles after takes the copy held from
       stage 3.
     - Bench run comb, whose solid lines under teeth push two unions a
       beat and fill the queue.
   * - 37
     - Root X is named by RUNs issued three cycles apart, with idle
       cycles or RUNs on two new labels between. The second RUN on X reads
       its word in the cycle of the first one's write and gets the old
       word, so only the record held in stage 4 is newer. No bench run
       reached this case, because every read that met a write at the pins
       also matched stage 2 or 3, so RTL with the stage-4 compare removed
       passed every run.
     - Medium
     - No change to the RTL, whose stage-4 path is correct. A label with
       its fresh bit starts from the empty record whatever the stage
       compares give. It is never named within three cycles of a write to
       the same word, because a label is freed only after the sweep has
       read its record.
     - Bench run long_components, task test_held_record: lines with
       pixels at columns 0 to 15, then 0 and 12, then 0, 4, 8 and 12, and
       a record of area 20 expected for X. Without the stage-4 compare the
       run fails with area 18. RTL assertion ``same_word_forwarded``.
   * - 38
     - A RUN of 2,048 pixels and 2,048 seeds joins a record of area
       1,047,000, and a UNION joins two records of 40 seeds each, with the
       base record taken from stages 3 or 4 instead of the SRAM word.
     - None
     - No change. Area, sum and seed count saturate in the merge, where
       the 12-bit seed count of a RUN clips the 6-bit field, and the
       saturated flag travels with the forwarded record.
     - RTL assertion ``merge_saturates`` on every merge. Bench run
       long_components (row 35).
   * - 39
     - The sweep stops at a closed root for eight cycles, because the
       record read returns four cycles after ``rd_gnt``: nine cycles pass
       from judging a closed root to judging the next label, against one
       for a label that stays. A line end closing N components takes
       about ``LABELS`` + 8N + 5 cycles, at ``LABELS`` 128 about 453 for 40
       (row 14) and 773 for 80 (row 18), and the sweep reads a record about
       every nine cycles (row 21). At ``LABELS`` 128 a line end that closes
       60 components emits its last record 552 cycles after the line end,
       and one that closes one component after 21. Beat 511 of the next
       line waits for the sweep, so that line takes at least
       ``LABELS`` + 8N + 12 cycles, and at one line every 576 cycles a line
       end may close at most (564 - ``LABELS``) / 8 components, rounded
       down: 54 at ``LABELS`` 128, 40 at 244 and 38 at 255. The
       inspection-frame limit of the Yalu-SEG specification, section 1, is
       40 and that bound where it is fewer. The committed cases are the same with a close cost of six or seven cycles in the
       reference model, so no test checks the four-cycle latency.
     - Low
     - No change. Inspection frames close a few components a line, and
       the longer sweep only lengthens the holds of rows 14 and 18. A
       record read never meets a write to its own label, because a closed
       root is not named after its line end. A read that did would take
       the forwarded record like any other read.
     - Bench runs back_to_back and comb (rows 18 and 21). Proposed check
       for run comb: every ``rd_gnt`` of ``u_attr_unit`` is followed by
       ``rd_valid`` exactly four cycles later.
   * - 40
     - A RUN is popped in cycle T with the queue full, and the labeler
       pushes into the freed entry in T+1, while the port stage reads the
       RUN's fields from that entry in T+1. ``rst_n`` is asserted with
       operations in every stage.
     - None
     - No change. ``op_free`` is a register, so the entry counts as free
       only from T+1, and the push writes it at the edge at which stage 1
       takes the fields. The reset clears the pointers, the stage flags and
       the port registers. Writes cut by it only touch labels that are
       allocated again with the fresh bit after the reset.
     - Bench run comb, where the queue fills and freed entries are written
       in the cycle after their pop. RTL assertion ``popped_entry_kept``.
       Bench run clk_reset.
