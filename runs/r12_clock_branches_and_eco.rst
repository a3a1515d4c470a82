.. ============================================================================
.. r12_clock_branches_and_eco.rst
.. Clock leaves, record branch, ECO rounds and sign-off
.. ============================================================================

=====================================================
r12: clock leaves, record branch and the ECO rounds
=====================================================

1. Run
======

The flow was run from an empty ``build/`` in a clean checkout of commit
87b9678 at eight threads, ``make THREADS=8 signoff SIGNOFF_ARGS=--record``.
Against r11 it changes the clock tree (section 2), the ECO stage (section
3) and the capacitance margin of the repair on global routes. The route
stage ended with five antenna nets after its three rounds and stopped
(section 4). Its tail from the checkpoint that it writes before the
routing checks was then run with the route stage of commit b5bb3f4, which
hands such nets to the ECO stage, and the flow went on from there at
commit b5bb3f4 in the same checkout. Everything before that checkpoint is
the same in both commits.

2. Clock tree
=============

Two causes of the r11 clock misses were read in its routed database.

* The 368.9 ps clock slew came from leaves of small gated subtrees (copies
  of ``u_run_gate`` and ``u_emit_gate``) that ran up to 724 um from a leaf
  buffer to six registers. Any clock net that drives a register farther
  than 300 um from its driver now gets a repeater for each group of far
  loads, set within 225 um of every member and slid off the macros. A
  first version that repeated trunk nets too built chains of 15 buffers
  around the macro rows and moved the record registers to 1.0 ns after the
  mean, so trunks are left alone.
* ``u_rec_fifo.dout_full`` arrived 0.53 ns after the mean because its leaf
  hung on a level-6 net that ran 1.7 mm from ``clkbuf_6_10_0_clk_regs`` to
  the record port corner (0.476 pF, 0.695 ns on the leaf buffer at the slow
  corner). The record port logic now hangs on a branch of its own from the
  clock pin, built as a clock of its own and delayed to the register mean
  (six buffers, as for the SRAM branch).

The figures below are from the clock report on the r11 placement with the
new tree (placement parasitics, an estimate) against r11's routed figures.

=================================  ==================  ==================
Figure                             r11 (routed)        r12 tree (estimate)
=================================  ==================  ==================
Clock pin slew, typical (ps)       368.9 at 14 pins    84.6, none over
Record registers from the mean     0.530 (slow)        0.338 (slow)
Pixel registers from the mean      0.076 (slow)        0.087 (slow)
Free-branch skew, typical (ns)     0.459               0.129
=================================  ==================  ==================

3. ECO stage
============

The ECO stage was tried on r11's routed database before this run.

* Round 1 with padding: new and resized cells are legalized with a free
  site on either side, and cells under a marker move off by one more site.
  The Metal1 markers of r11 did not come back, and routing ended with no
  marker on its first attempt. Hold went from -0.284 to +0.020 ns at
  sign-off, but setup came back at -0.076 ns: the repair reached +0.037 ns
  before routing, and routing took back 0.11 ns.
* ``repair_design`` on extraction left the 5 pins over capacitance,
  because it sizes by the global-route estimate of a wire, which reads
  nets across the macro rows short. Sizing each such driver to the next
  strength of its function cleared all six pins in one session, and the
  repair on global routes now keeps a 20% capacitance margin.
* Rounds: each round extracts the layout that the round before routed. On
  the r11 trial a second and a third round repaired to +0.05 ns and routing
  took back 0.12 and 0.16 ns, so setup repair now aims 0.2 ns past the
  margin, in two rounds at most.

4. Routing and antennas
=======================

Detailed routing ended with no violation. The antenna rounds went from 56
nets to 5, 1 and 5, trading nets back and forth, so the route stage now
leaves the last nets to the ECO stage when that runs, and the ECO stage
fails if any remains.

5. Results
==========

The stage results are listed below against r11.

===============================  ==========  ==========  ==================
Figure                           r11         r12         Stage margin
===============================  ==========  ==========  ==================
Placement setup (ns)             +0.506      +0.506      +0.45, met
Clock tree setup (ns)            +0.309      +0.306      +0.25, met
Clock tree hold, slow/fast (ns)  +0.193 and  +0.232 and  none
                                 +0.095      +0.100
Global route setup (ns)          +0.069      -0.009      none
Global route hold, slow (ns)     -0.373      -0.964      none (estimate)
Detailed route violations        0           0           0
Antenna nets after routing       0           5           0 after the ECO
Routed setup, extracted (ns)     -0.223      -0.161      none
Routed hold, extracted (ns)      -0.284      -0.667      none
Finish setup, extracted (ns)     -0.223      +0.012      0, met
===============================  ==========  ==========  ==================

The hold estimate at global route fell because the trunk leaves that cross
the macro rows to the gate copies (``clknet_leaf_25_clk``,
``clknet_leaf_26_clk``) read up to 0.45 pF on global routes, which set
copies of ``u_run_gate`` 1.7 ns apart in the estimate. Extraction read
-0.667 ns, and the ECO's first round repaired it with 192 cells (mostly
hold buffers) together with setup, so that its second round found setup
+0.012 ns, hold +0.027 ns, no pin over capacitance and no antenna net on
the extraction of the routed result, and stopped.

Sign-off (``signoff run signoff/yalu_seg.toml -j 10 --record``, excerpt in
excerpts/r12_signoff.txt, figures in signoff.csv) gave SIGNOFF OPEN with
28 checks passed and clocks open: setup +0.012 ns and hold +0.027 ns at the
worst corner and mode, no electrical violation, DRC and LVS clean, power
36.7 mW (an estimate), cell area 930,450 um2, and 30 of 30 mutants of the
full draw caught. An earlier sign-off run on the same build failed slack
and electrical only because their pending rows held nothing, and was
stopped. ``signoff run --release`` was not run on this build, since the
open clock check fails it.

The clock report on sign-off's parasitics gives the figures below.

==================================  ==================  ==================
Figure                              r11                 r12
==================================  ==================  ==================
Clock pin slew, typical (ps)        368.9 at 14 pins    189.7 at 5 pins
Record registers from the mean      0.530 (slow)        0.132 (slow)
Pixel registers from the mean       0.076 (slow)        0.023 (slow)
SRAM lead, slow (ns)                0.542               0.497
clk skew, slow (ns)                 0.809               1.187
==================================  ==================  ==================

The skew grew with the latest registers on the gate copies fed across the
macro rows (``u_emit_gate`` and ``u_run_gate`` copies, up to 3.05 ns
against a mean of 2.10 ns at the slow corner). Their clock pins see 426 ps
of slew at the typical corner, because the repeater rule counts only
registers as leaf loads, and five registers behind them stay over 150 ps.
Counting clock gates as leaf loads and shortening the reach to the tree
builder's 200 um are the next changes, to be judged at the clock-tree
stage.

The RC correlation (excerpts/r12_rc_correlation.txt) met Metal2 to Metal5
within 4.8% and missed TopMetal1 at -12.3%. Its endpoint half compares the
global routes before the ECO with sign-off after it, so the -0.143 ns mean
difference and the 83 endpoints beyond 0.25 ns include the ECO's own
repair, and the comparison must move to the extraction of the routed
database before the ECO.

The project's own checks on the same build passed: stage margins at
placement, clock tree and finish, scan shift through all 8 chains (and a
broken chain caught), four-state (22,168 checks, and a missing reset
caught), reset paths to the map SRAM (76 pins, setup +3.947 ns slow, hold
+0.575 ns fast), the clock report at the slow and typical corners with its
failure tests, and every hand-off view read back with 8 of 8 damaged copies
failing. The typical clock report's failure tests first ran beside the
slow one and collided on their shared work folder (one of three failed
with STA-1670); run alone they passed 3 of 3.
