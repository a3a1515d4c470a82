.. ============================================================================
.. r15_slew_limit.rst
.. Slew held to 0.5 ns, release 1.3 at SIGNOFF PASS
.. ============================================================================

==============================================================
r15: slew held to 0.5 ns, release 1.3
==============================================================

1. Run
======

The analysis of r14's databases (run record r14 estimate analysis) found
that the stages of the worst paths that switched slower than 0.5 ns on
global routes carried most of the endpoint offset against extraction, up
to 0.17 ns a stage. Commit 0599d01 holds slew to 0.5 ns, 80% under
Liberty's 2.5 ns, in the electrical repair at placement, after the clock
tree and on global routes (r14 repaired to 2.5 ns before routing and to
1.0 ns on global routes). The ECO stage keeps 1.0 ns on extraction.

The run was started with ``make THREADS=12 signoff SIGNOFF_ARGS=--record``
in a checkout of 0599d01 on a copy of r14's build, so that synthesis was
reused (its inputs had not changed). Placement stopped at its own check:

::

   [WARNING DPL-0005] Overlap check failed (3).
    u_labeler.lbl1_word\[19\]$_DFF_PN0_ (sg13g2_sdfrbpq_1) overlaps u_labeler.lbl1_word\[18\]$_DFF_PN0_ (sg13g2_sdfrbpq_2)
    u_labeler.lbl1_word\[28\]$_DFF_PN0_ (sg13g2_sdfrbpq_2) overlaps u_labeler.lbl1_word\[26\]$_DFF_PN0_ (sg13g2_sdfrbpq_2)
    u_rec_fifo.hold_record\[33\]$_DFF_P_ (sg13g2_sdfrbpq_2) overlaps u_rec_fifo.hold_record\[32\]$_DFF_P_ (sg13g2_sdfrbpq_2)
   [ERROR DPL-0033] detailed placement checks failed.

The repair had sized fixed pin registers up in place over their fixed
neighbours, as the ECO's repair did in r14. Commit 174309d moves the ECO's
search for such overlaps into the flow's common procedures and legalizes
every repair with it (``legalize_placement``): the cells over a fixed cell
are freed, placed and fixed again where they land. The run was started
again from 174309d. While it ran, the checkout moved to 892c0a6, which
changes only own checks (the RC correlation, check-floorplan) and the list
of own checks in the Makefile, which the running make had already read.

2. Stages
=========

The repair at placement found 2,367 slew violations at 0.5 ns (7 at
2.5 ns in r14), resized 1,631 cells and inserted 1,249 buffers (+1.2%
area). On global routes it found 489 (584 at 1.0 ns in r14).
``legalize_placement`` freed 12 cells at placement, 2 after the tree and 8
on global routes.

The stage figures of both runs are compared below (slow corner; routed
figures on extraction before the ECO stage).

=======================================  ==========  ==========
Figure                                   r14         r15
=======================================  ==========  ==========
Setup after placement (ns)               +0.494      +0.472
Setup after the clock tree (ns)          +0.305      +0.313
Hold after the clock tree, slow, fast    +0.202      +0.183
(ns)                                     +0.099      +0.098
Setup on global routes (ns)              +0.011      +0.025
Setup, routed, extracted (ns)            -0.289      +0.156
Hold, routed, extracted (ns)             -0.011      +0.052
ECO cells                                175         0
Antenna nets over the repair rounds      45, 7, 1    24, 1, 1,
                                         (ECO: 0)    0
Cell area, sign-off (um2)                937,009     954,532
Wire length, sign-off (um)               3,701,200   3,729,930
=======================================  ==========  ==========

Setup was met on extraction straight from routing, so the ECO stage found
nothing to repair in its first round and left the routed block unchanged.

3. Sign-off
===========

``signoff run signoff/yalu_seg.toml -j 12 --record`` (excerpt in
runs/excerpts/r15_signoff.txt) gave SIGNOFF PASS with 29 checks passed and
none open: setup +0.156 ns and hold +0.052 ns on extraction, cell area
954,532 um2, power 37.543 mW (typical corner, an estimate), DRC in
2,498 s, mutants 30 of 30 and 19 of 20 in control logic (survivor 109, as
in r14).

4. Own checks
=============

Stage margins met (+0.472, +0.313 and +0.156 ns). Scan shift through all 8
chains (7,013 flops, 16,467 bits) and its broken-chain test. Four-state
with 22,168 checks and its missing-reset test. The clock report at both
corners and its failure tests: skew 0.455 ns and mean insertion 2.190 ns
over 6,730 registers, SRAM lead 0.488 ns (slow) and 0.323 ns (typical),
pixel registers within 0.078 ns, record registers within 0.183 ns, worst
register clock pin 51.8 ps at the typical corner. Reset paths to the map
SRAM: 76 pins, setup +3.912 ns, hold +0.439 ns. check-floorplan on the
final database (run by hand, since the running make had read the Makefile
before the step was added): 42 of 42, pin registers 72.7 um worst.

The RC correlation (excerpt in runs/excerpts/r15_rc_correlation.txt)
misses both halves. The layers, judged on the lengths that the estimate
uses, are within 1.9% of extraction except Metal2, +72.0% from the pin
stubs (214.37 pF against 124.67 pF), as in r14. On the 500 worst setup
endpoints before the ECO the estimate now reads slow: mean -0.208 ns
(+0.122 ns in r14), largest 0.399 ns, 173 beyond 0.25 ns (97 in r14), the
largest on ``u_classify.buffer`` in the sparse north-west of the block.

The analysis scripts of r14 (``runs/r14_estimate/``) timed r15's paths
against themselves, with the flow's table and with Metal2 at 0.581 times
it, which gives the layer totals of extraction:

==============================  ==============  ==============
Figure (same paths)             Flow's table    Metal2 x 0.581
==============================  ==============  ==============
Slack, mean (ns)                -0.199          +0.188
Slack, SD (ns)                  0.090           0.070
Beyond 0.25 ns                  170             74
Data arrival, mean (ns)         +0.236          -0.145
Capture less launch (ns)        +0.036          +0.042
==============================  ==============  ==============

No stage of those paths switches slower than 0.5 ns on global routes any
more, so the error that the slow stages carried in r14 is gone, and what
is left is the Metal2 stubs' extra capacitance on every fast stage (about
+0.009 ns a stage). With the stubs corrected, the paths read 0.19 ns fast,
because most of them run north of the centre, where the wiring is densest
and coupling adds capacitance that a table per layer cannot see (run
record r14 estimate analysis, section 4).

5. Result
=========

Release 1.3 is this block. Holding slew to 0.5 ns cost 1.9% of cell area
and made the routed block meet setup on extraction without the ECO's
repair (+0.156 ns against -0.289 ns), and the route stage now closes its
antennas and its placement check by itself. It did not bring the estimate
within 0.25 ns of extraction: it moved the offset from +0.122 to
-0.208 ns. This is the fourth attempt at the endpoint half. A layer table
per micron of the estimate's own length would meet the layer half and,
on r15's paths, leave 74 beyond 0.25 ns; the generator divides Metal2 by
the routed length instead, and changing it needs a full run, which is the
next step. The endpoint half stays in the pending list with r15's
figures.
