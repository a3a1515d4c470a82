.. ============================================================================
.. r13_gate_groups_and_correlation.rst
.. Clock gate groups, leaf repeaters for gates, RC correlation before the ECO
.. ============================================================================

==============================================================
r13: clock gate groups, gate repeaters and the RC reference
==============================================================

1. Run
======

The flow was run from an empty ``build/`` in a clean checkout at twelve
threads, ``make THREADS=12 signoff SIGNOFF_ARGS=--record``, from commit
c0653a1. The route stage's slew repair (6919963), the RC correlation
failure test and its make target (bac46bc), the clock report failure
test's work folder (39ed4d5) and the port path and power generators
(c023804, 22d07e8) were committed while synthesis and placement ran, and
the checkout was moved to each of them before the first stage that reads
its change began. No stage that had run was changed by them.

The route stage routed clean, and its antenna rounds took the antenna
nets from 45 to 7, 1 and 0. It then stopped at the placement check:

::

   [WARNING DPL-0005] Overlap check failed (1).
    u_rec_fifo.hold_record\[33\]$_DFF_P_ (sg13g2_sdfrbpq_2) overlaps
    u_rec_fifo.hold_record\[32\]$_DFF_P_ (sg13g2_sdfrbpq_2)
   [ERROR DPL-0033] detailed placement checks failed.

Both are pin registers, which stand FIXED at their pins. The overlap is
already in the global-route database: the repair on global routes sized
one of them up in place, and legalization cannot move a fixed cell. The
route stage of fab5fa4 hands a failed placement check to the ECO stage
when that runs, and the ECO's first round legalizes the cells of each
overlapping fixed pair with its own changed cells, fixes them again and
routes their nets. Only the part of the route stage after its routing
checkpoint changed, so that part was run from the checkpoint
(``route.drt.odb``) at fab5fa4, the route stamp was brought to fab5fa4,
and make went on from there. The sign-off steps of ``make signoff`` ran in
order, and the own checks were also started by hand beside the sign-off
run, each as its make target, once the inputs they read existed.

Against r12 it changes the clock gate copies and leaf repeaters (section
2), the slew repair on global routes (section 3), the layer RC table and
the RC correlation's reference (section 4).

2. Clock tree
=============

The r12 clock-pin slew (189.7 ps at five registers, typical corner) was
read in r12's clock-tree database: the registers hung on leaves of
``u_run_gate`` copies whose subtrees crossed the attribute macro row or
wrapped round its corner, up to 501 um from a leaf buffer (copies 1, 7 and
8), and the repeater rule had skipped them, since a repeater slid along
the straight line towards the driver stayed on the macro.

The clock report on r12's own global routes gives 192.6 ps at the same
five pins, against 189.7 ps at sign-off, so the candidates were judged on
r12's placement by the clock-tree stage, a global route of its result and
the clock report at the typical corner on those routes (each CTS trial at
four to six threads, which is not the release's count).

=====  ================================================  =========  ====  =========
Trial  Change against r12                                Slew (ps)  Over  Skew (ns)
=====  ================================================  =========  ====  =========
r12    (its own global routes)                           192.6      5     1.126
C      gates counted as leaf loads, staircase repeater    307.4      5     1.176
       placement, reach 300 um
B      gate groups cut at gaps over 150 um, gates         57.9       0     0.359
       counted, reach 200 um
E      as B with staircase placement, reach 300 um       57.9       0     0.362
F      as B with staircase placement, reach 200 um       59.1       0     0.358
=====  ================================================  =========  ====  =========

The cut at gaps decides it: a gate's registers are split at the widest
empty stretch along either axis wherever that is wider than 150 um,
before the groups are halved down to the 500 um gate span, so no copy
serves both sides of a macro row. The number of copies stayed 93. F's
clock-tree stage gave B's slack and hold to the picosecond, and the run
takes F: the staircase placement of repeaters costs nothing where
it is not needed, and the 200 um reach equals the tree builder's buffer
distance. The clock-tree stage margin stayed met (+0.302 ns on r12's
placement, +0.306 ns in r12).

3. Slew on global routes
========================

In r12, 17 of the 500 worst setup endpoints differed from extraction of
the routed database by more than 0.25 ns (section 4). Their paths, read
stage by stage on global routes and on extraction, carry most of the
difference on stages with slews of 0.8 to 1.5 ns, each 0.12 to 0.20 ns
slower on extraction, while stages under 0.3 ns differ by a few
picoseconds. A stage's error grows with its delay, so the repair on global
routes now holds slew to 1.0 ns (``repair_design -slew_margin 60``, 60%
under Liberty's 2.5 ns). On r12's global routes 365 drivers exceeded
1.0 ns; the repair added 206 buffers and resized 307 cells there.

4. RC correlation
=================

Two changes follow r12's record.

* The endpoint half compares the global-route estimate with extraction of
  the routed database before the ECO stage (``route.odb``), the netlist
  that global routing led to, timed in a session of its own with
  sign-off's extraction (same rules and settings, each corner scaled
  through its SPEF units). The same timing of the final database must
  reproduce sign-off's slack within 0.010 ns on sign-off's 500 worst
  endpoints. On r12 it reproduced them to 0.000 ns; against the extraction
  before the ECO the mean difference was +0.019 ns and 17 endpoints lay
  beyond 0.25 ns (largest 0.340 ns), against -0.143 ns and 83 when
  compared with sign-off after the ECO.
* The layer table gives R and C per micron of global route: each layer's
  extracted R and C divided by the length that the estimate gives it. In
  r12 the detailed router ran 6.1% longer than global routing on
  TopMetal1 and 4.0% on Metal3, and 1.8% and 2.1% shorter on Metal4 and
  Metal5, so a table per routed micron read TopMetal1 12.3% short. The
  table was regenerated from r12 (``route.odb`` against ``grt.odb``);
  whether it holds is what this run's correlation shows.

The correlation's failure test had not run since the correlation first
failed, because the make target stopped at its first command, and its
doubled table left the per-corner lines (which the slow corner reads)
alone, so it doubled nothing that was judged. Both are fixed; on r12's
build it then caught all five layers, the 500 shifted endpoints and the
shifted sign-off table, and the missing sign-off tables.

5. Results
==========

The stage results are listed below against r12.

================================  ==========  ==========  ==================
Figure                            r12         r13         Stage margin
================================  ==========  ==========  ==================
Placement setup (ns)              +0.506      +0.494      +0.45, met
Clock tree setup (ns)             +0.306      +0.305      +0.25, met
Clock tree hold, slow/fast (ns)   +0.232 and  +0.202 and  none
                                  +0.100      +0.099
Global route setup (ns)           -0.009      +0.011      none
Global route hold, slow/fast      -0.964      +0.191 and  none (estimate)
(ns)                                          +0.021
Detailed route violations         0           0           0
Antenna nets after routing        5           0           0
Routed setup, extracted (ns)      -0.161      -0.289      none
Routed hold, extracted (ns)       -0.667      -0.011      none
Finish setup, extracted (ns)      +0.012      -0.222      0, missed
Finish hold, worst corner (ns)    +0.027      +0.037      none
================================  ==========  ==========  ==================

The hold estimate on global routes no longer falls apart, since no gated
subtree crosses a macro row: hold on extraction before the ECO was
-0.011 ns, against -0.667 ns in r12.

Setup is missed. The ECO's first round repaired -0.289 ns on extraction to
+0.168 ns on its estimate (63 cells, with the two pin registers moved), and
its second round found -0.245 ns on extraction of the result, repaired to
+0.200 ns (23 cells), and left -0.222 ns after routing. Routing took back
0.41 and 0.42 ns, where it took back 0.12 to 0.16 ns a round in r12. The
worst path after the first round runs from ``u_labeler.raw_buffer[82]``
to ``u_labeler.s2_above[47]`` through two ``sg13g2_nand3_1`` that drive
90 and 86 fF with 1.24 and 1.18 ns of slew (1.03 and 1.10 ns of delay),
the kind of stage that the repair on global routes now holds to 1.0 ns.
The ECO's own ``repair_design`` holds slew only to Liberty's 2.5 ns, so
the rounds repair such paths by sizing elsewhere, on estimates that
routing then misses. A third round with the same slew limit as on global
routes was tried on r13's ECO result (section 6).

The clock report on sign-off's parasitics gives the figures below.

==================================  ==================  ==================
Figure                              r12                 r13
==================================  ==================  ==================
Clock pin slew, typical (ps)        189.7 at 5 pins     57.8, none over
Record registers from the mean      0.132 (slow)        0.186 (slow)
Pixel registers from the mean       0.023 (slow)        0.064 (slow)
SRAM lead, slow (ns)                0.497               0.488
clk skew, slow (ns)                 1.187               0.516
==================================  ==================  ==================

Sign-off (``signoff run signoff/yalu_seg.toml -j 12 --record``, excerpt in
excerpts/r13_signoff.txt) gave SIGNOFF OPEN with 28 checks passed and
slack open: setup -0.222 ns at the slow corner in func mode on 32 of
14,647 endpoints (TNS -2.601 ns), held by the pending row
``yalu_seg:slack``. Clocks passed 16 of 16 items, and electrical, DRC (82
minutes), LVS, IR drop (0.10%), power (37.6 mW, an estimate), the mutants
(30 of 30, control 19 of 20) and the rest passed. Hold is +0.037 ns at the
fast corner. The own checks of ``make signoff`` were run as their make
targets on the same build: stage margins (placement and clock tree met,
routing missed), scan shift (8 chains, a broken chain caught), four-state
(a missing reset caught), reset paths (76 pins, setup +4.085 ns, hold
+0.446 ns), the clock report at both corners side by side (3 of 3 failure
cases each), the port path and power tables (10 of 10 and 17 of 17 cases).
The make run itself was stopped after sign-off, before it ran them a
second time.

The RC correlation (excerpts/r13_rc_correlation.txt) met every layer
within 2.9%, and the table regenerated from r12 held within 3.0% of this
run's extraction on every layer. Its endpoint half missed: 97 of the 500
worst endpoints before the ECO lay more than 0.25 ns from extraction (mean
+0.122 ns, largest 0.447 ns, ``u_labeler.window_word``). Read stage by
stage, the estimate on global routes takes each clock-tree stage 5 to 10%
slower than extraction (the net from the ``clk`` pin to the first buffer
0.32 ns against 0.21 ns, with 442 ps of slew against 279 ps), so
registers at the ends of deep and of short branches shift apart, and data
stages that switch in 0.8 ns or more still differ by 0.1 to 0.2 ns each.
This is the third attempt on the endpoint half (r11 with the block's
table, r12 against extraction before the ECO, r13 with slew held on global
routes), so it stays pending with these figures. The same timing of the
final database gave sign-off's slack on its 500 worst endpoints exactly
(largest difference 0.000 ns).

The correlation's failure test overwrote the correlation's report folder
with its doubled-capacitance case, so the correlation was run again from
the slack tables of its first pass for the record, and the report folder
is now settable (``RC_REPORTS``), which the failure test uses.

6. ECO trial with the slew limit
================================

The ECO stage with ``repair_design -slew_margin 60`` in its rounds was
started on a copy of r13's ECO result (four threads). Its first round
repaired -0.222 ns on extraction to +0.205 ns on its estimate with 122
cells, and routed the 3,512 nets that they and their neighbours touch
with no violation. Its second round, whose extraction shows what routing
took back, had not ended at the time of this record, so the trial decides
nothing yet.
