.. ============================================================================
.. r14_eco_read_back.rst
.. ECO setup repair read back on extraction, third round
.. ============================================================================

==============================================================
r14: the ECO's setup repair read back on extraction
==============================================================

1. Run
======

The flow was run from an empty ``build/`` in a clean checkout at twelve
threads, ``make THREADS=12 signoff SIGNOFF_ARGS=--record``, from commit
3f1305c, on a machine on which no build folder of r13 was left. Against
r13 only the ECO stage changed (commits a40660d, b11a754 and a46cbe4, the
last committed while synthesis ran), so the stages up to routing repeated
r13's at the same thread count: placement +0.494 ns, clock tree +0.305 ns
(hold +0.202 and +0.099 ns), global route +0.011 ns, antenna rounds 45,
7, 1 and 0 nets, and the route stage's placement check again stopped on
the pin registers ``u_rec_fifo.hold_record[32]`` and ``[33]``, which it
hands to the ECO stage.

The ECO stage of a46cbe4 repaired, routed clean and found setup met at
its second round's start (+0.047 ns), and then stopped at its own
placement check:

::

   [WARNING DPL-0005] Overlap check failed (2).
    u_rec_fifo.hold_record\[59\]$_DFF_P_ (sg13g2_sdfrbpq_2) overlaps hold29014 (sg13g2_dlygate4sd3_1)
    u_rec_fifo.hold_record\[60\]$_DFF_P_ (sg13g2_sdfrbpq_2) overlaps hold29891 (sg13g2_dlygate4sd3_1)
   [ERROR DPL-0033] detailed placement checks failed.

In ``route.odb`` both registers are ``sg13g2_sdfrbpq_1`` and the hold
buffers stand legally beside them; the first round's repair sized the two
fixed registers up in place, and the legalization locks every unchanged
cell and moves no fixed one, so nothing gave way. Commit 48e95c4 finds
every overlap that involves a fixed cell after the repair too, moves the
placed cell of each pair (both cells of a fixed pair), keeps the fixed
register at its pin, and stops the stage if an overlap is left after
legalization. Tried on the first attempt's round-1 database, it moved
both hold buffers and left no overlap. The same commit took the setup row
out of ``signoff/pending``. ``make`` was started again in the same
checkout at 48e95c4, and the content stamps redid the ECO stage and
everything after it. Sign-off's first start found no locked limits beside
the checkout (``lock`` not applicable), so it was stopped after four
minutes, the limits were put in place, and ``make`` was started once more;
it went straight to the hand-off views and sign-off, which then compared
the lock.

2. Where r13's ECO lost its setup
=================================

r13's ECO rounds each repaired on extraction to about +0.2 ns on the
resizer's estimate, and routing took back 0.41 and 0.42 ns (final
-0.222 ns). The second round was run again on r13's first-round database
with the extraction that r13's second round made of it (-0.245 ns at its
start), and the extraction was read back after the repair
(excerpts/r14_eco_readback.txt):

* The repair's +0.200 ns read -0.199 ns once the same extraction was read
  back, about what routing then gave. The resizer estimates again every
  net of a cell that it sizes or whose inputs it swaps, from a Steiner
  tree, and a Steiner tree reads a detoured wire short: the net of
  ``_38499_/Y`` (``sg13g2_o21ai_1``) read 0.050 pF against 0.071 pF
  extracted, that of ``_39065_/Y`` (``sg13g2_nand3_1``) 0.053 pF against
  0.088 pF. So most of the loss was in the estimate, before routing.
* Without input swaps (``-skip_pin_swap``) the same repair read back
  +0.025 ns; with changed nets estimated from their global routes,
  +0.070 ns after one pass; with the extraction read back after each pass
  and the repair run again, +0.117 and +0.200 ns after the second and
  third passes.
* ``read_spef`` drops every parasitic that it does not hold: a new
  buffer's output net read no wire once the extraction was read back, and
  the net that it split kept its whole extracted wire. Estimating the
  nets of every new cell from their global routes after each read-back
  gave +0.199 ns against +0.200 ns on the estimate.

3. Changes
==========

* a40660d: each round starts from the global-route estimate with the
  extraction read over it; ``repair_design`` holds slew to 1.0 ns
  (``-slew_margin 60``) as on global routes; setup repair swaps no inputs
  and runs in passes, with the extraction read back after each.
* b11a754: after each read-back the nets of the cells added since the
  round began are estimated from their global routes.
* a46cbe4: a pass stops once the read-back is within 0.01 ns of the
  target (it stopped 0.05 ns short before), and the stage has up to three
  rounds. A round ends the stage at its start when the extraction of the
  round before meets every limit, so the third round costs one
  extraction where the second closes.
* 48e95c4: cells over fixed cells after the repair are placed again
  (section 1).

4. Results
==========

The ECO stage's lines (excerpts/r14_eco.txt) are given below for the run
of 48e95c4.

::

   eco: round 1, setup -0.289 ns, hold -0.011 ns, 0 pins over capacitance, 0 antenna nets on extraction
   eco: round 1, setup repair pass 1, 0.177 ns on the estimate, 0.182 ns on the extraction read again (115 nets of new cells estimated)
   eco: round 1, setup repair pass 2, 0.201 ns on the estimate, 0.201 ns on the extraction read again (115 nets of new cells estimated)
   eco: 175 cells added, resized or moved, 2475 beside them, 4945 nets routed again
   eco: routing attempt 1 left 0 markers
   eco: round 2, setup 0.064 ns, hold 0.033 ns, 0 pins over capacitance, 0 antenna nets on extraction

The read-back now gives the repair's own estimate to 0.005 ns after the
first pass and exactly after the second, and routing took back 0.137 ns
(0.154 ns in the first attempt, whose round 2 started at +0.047 ns),
against 0.41 and 0.42 ns a round in r13 and 0.12 to 0.16 ns in r12. The
second round found every limit met, so the stage ended there and the
third round was not needed.

======================================  ==========  ==========  ==================
Figure                                  r13         r14         Stage margin
======================================  ==========  ==========  ==================
Placement setup (ns)                    +0.494      +0.494      +0.45, met
Clock tree setup (ns)                   +0.305      +0.305      +0.25, met
Global route setup (ns)                 +0.011      +0.011      none
Routed setup, extracted (ns)            -0.289      -0.289      none
ECO round 1, repaired (ns)              +0.168      +0.201      none
ECO round 1, routed and extracted (ns)  -0.245      +0.064      none
Finish setup, extracted (ns)            -0.222      +0.064      0, met
Finish hold, worst corner (ns)          +0.037      +0.033      none
Clock pin slew, typical (ps)            57.8        58.4        150, met
clk skew, slow (ns)                     0.516       0.473       none
Cell area (um2)                         936,025     937,009     none
Power, workload (mW, estimate)          37.6        37.6        none
======================================  ==========  ==========  ==================

Sign-off (``signoff run signoff/yalu_seg.toml -j 12 --record``, excerpt in
excerpts/r14_signoff.txt, figures in signoff.csv) gave SIGNOFF PASS with
29 checks passed: setup +0.064 ns at the slow corner in func mode, hold
+0.033 ns at the fast corner in both modes, clocks 16 of 16, electrical 19
of 19, DRC (42 minutes), LVS, IR drop (0.10% on VDD, 0.07% on VSS), power
(37.6 mW at the typical corner, an estimate), the mutants (30 of 30,
control 19 of 20, survivor 109) and the lock. Sign-off counted 22
exceptions and 9,332 excepted endpoints (9,196 in r08), and the
specification's timing section now gives r14's count for each.

The own checks of ``make signoff`` ran after sign-off in the same run.
They were also run as their make targets beside sign-off's DRC, once their
inputs existed, with the same results. Stage margins are met at every
stage. Scan shift passed through all 8 chains (7,013 flops, 16,467 bits)
and caught its three faults. Four-state passed 22,168 checks with no
unknown output and caught the missing reset. Reset paths to the map SRAM:
76 pins, setup +4.085 ns, hold +0.446 ns. The clock report gives pixel
registers within 0.065 ns of the mean (slow), record registers within
0.199 ns, an SRAM lead of 0.486 ns and 58.4 ps at the worst clock pin at
the typical corner. ``make check-floorplan`` on the placed database passed
41 of 41 (946 pin registers, 72.7 um at worst); on the final database its
chain trace stops at the buffers that repair put into chains, which it
does not follow.

The RC correlation (excerpts/r14_rc_correlation.txt) is r13's, since the
routed block before the ECO is the same: every layer within 2.9%, and 97
of the 500 worst endpoints before the ECO beyond 0.25 ns (mean +0.122 ns,
largest 0.447 ns). Its endpoint half stays pending after three attempts
(r11, r12, r13). The timing of the final database reproduced sign-off's
slack on its 500 worst endpoints exactly. Its failure tests passed 2 of 2.

5. Clock nets with a non-default rule
=====================================

The endpoint half reads each clock-tree stage 5 to 10% slow on global
routes. The tree builder gives 322 of the 1,970 clock nets a non-default
rule with wider spacing, and the estimate takes every wire at the layer
table's average (Metal2 to Metal5: 0.137, 0.182, 0.157 and 0.178 fF/um).
Extraction of r14's ``route.odb`` with one resistor a wire shape (nominal
corner), split by net class, gives the capacitance per micron below.

======  ==============  =============  ===================  =========
Layer   Signal (fF/um)  Clock (fF/um)  Clock, rule (fF/um)  Rule (um)
======  ==============  =============  ===================  =========
Metal2  0.137           0.135          0.111                11,479
Metal3  0.176           0.177          0.120                29,078
Metal4  0.164           0.150          0.124                4,333
Metal5  0.185           0.173          0.121                1,519
======  ==============  =============  ===================  =========

Nets under the rule carry 19 to 34% less capacitance per micron than the
table gives them, at the same resistance.

Their effect on the endpoint half was tried on r14's ``grt.odb``: the
global-route estimate was written as SPEF, the clock nets' parasitics were
replaced by those of the extraction of ``route.odb`` (slow corner), and
the 500 worst endpoints were timed again. The estimate read back from its
own SPEF did not reproduce the flow's estimate (mean difference +0.356 ns
against +0.122 ns, 388 endpoints beyond 0.25 ns), so only the change is
read from it: the extracted clock moved single endpoints by -0.103 to
+0.157 ns, with a mean of +0.003 ns (393 beyond 0.25 ns). The rule's
clock nets thus spread the endpoints but do not make the mean offset,
which lies in the data nets. Re-estimating the data nets one at a time
after reading the clock's SPEF (``est::estimate_parasitic_net``) was also
tried and gave +0.745 ns with no clock change at all, so that route was
dropped. The next attempt on the endpoint half starts from the data
stages that switch in 0.8 ns or more (section 4 of the r13 record) and
needs a new run from placement on, which did not fit in this one.

6. Not run
==========

The third ECO round was not exercised, since the second round found
nothing to repair. No ECO trial ran beside the run. The RC correlation's
endpoint half was not attempted again in this run.
