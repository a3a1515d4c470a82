.. ============================================================================
.. r14_estimate_density.rst
.. What the global-route estimate gets wrong on r14's block
.. ============================================================================

==============================================================
r14: the global-route estimate against extraction, net by net
==============================================================

1. Run
======

No new layout. The sessions below read the databases of run r14 (grt.odb
and route.odb of its build, RTL and flow of release 1.2) with the scripts
in ``runs/r14_estimate/``, at two threads:

::

   ANALYSIS=ext openroad -exit runs/r14_estimate/sessions.tcl
   python3 runs/r14_estimate/compare.py pairs
   ANALYSIS=grt openroad -exit runs/r14_estimate/sessions.tcl
   python3 runs/r14_estimate/compare.py paths
   python3 runs/r14_estimate/compare.py nets

The ``ext`` session extracts route.odb as the RC correlation does (the
slow corner, capacitance times 1.12) and reports the 500 worst setup paths.
The ``grt`` session estimates grt.odb on its global routes with the flow's
layer table and times the same start and end points, so that each path is
compared with itself; the RC correlation instead compares each endpoint's
worst path, so its figures differ (mean +0.122 ns and 97 endpoints beyond
0.25 ns, against +0.184 ns and 154 here).

2. The layer half judged the wrong figure
=========================================

The estimate on global routes gives every pin a stub from the pin to the
centre of its 7.2 um gcell, on the lowest signal layer, at that layer's
wire R and C. The stubs add 694,711 um to Metal2's 688,738 um of route
segments (3.7 um a cell pin). The RC correlation put a modelled pin access
wire of 0.663 um a pin in their place, and so judged a figure that the
estimate does not use. The estimate's own net capacitance (its SPEF,
789.96 pF) equals the lengths with stubs times the table to 0.1 pF.
Judged on those lengths (commit 3dbb25a, excerpt
``runs/excerpts/r14_rc_correlation_stubs.txt``):

==========  ==========  ==========  =========  =======
Layer       Est. (pF)   Extr. (pF)  Diff (%)   Verdict
==========  ==========  ==========  =========  =======
Metal2          212.42      123.48      +72.0  missed
Metal3          255.59      254.04       +0.6  met
Metal4          112.72      116.08       -2.9  met
Metal5          203.46      207.83       -2.1  met
TopMetal1         5.83        5.95       -2.1  met
Total           790.02      707.37      +11.7
==========  ==========  ==========  =========  =======

The layer half of the RC correlation is therefore missed on Metal2 in
r14 (and in r12 and r13, whose table and routing are the same), not met
within 2.9% as recorded before.

3. Where the endpoint offset comes from
=======================================

Same start and end points, the 500 worst setup paths on extraction, global
route less extraction (ns):

=================================  ======  =====  =====================================
Part                               Mean    SD     Quantiles 5, 25, 45, 65, 85%
=================================  ======  =====  =====================================
Slack                              +0.184  0.130  (largest 0.453, 154 beyond 0.25)
Capture less launch clock          -0.004  0.051  -0.136 -0.008 +0.004 +0.015 +0.031
Data arrival                       -0.188  0.140  -0.411 -0.286 -0.208 -0.141 -0.066
=================================  ======  =====  =====================================

The clock tree reads slow on global routes at launch and capture alike
(on ``u_labeler.window_word[23]``'s path the clock port's net 0.29 ns
against 0.19 ns, its buffers 3 to 20% slow), so it cancels on average; the
offset lies in the data paths, which global routes read 0.19 ns fast on
average.

Data stages of the 314 paths whose points match, by their output slew on
global routes (a stage is the cell arc and the wire after it):

===========  ======  ==================  =========  =================  ========
Slew (ns)    Stages  Load (pF)           Ext. over  Delay (ns)         Diff
===========  ======  ==================  =========  =================  ========
under 0.3       988  0.0175 / 0.0167        -4%     0.320 / 0.312      +0.008
0.3 to 0.5       88  0.0493 / 0.0520        +6%     0.720 / 0.746      -0.026
0.5 to 0.8       34  0.0854 / 0.0931        +9%     1.121 / 1.189      -0.068
0.8 or more       9  0.0781 / 0.0943       +21%     1.248 / 1.417      -0.169
===========  ======  ==================  =========  =================  ========

Fast stages read slightly slow on global routes (the Metal2 stubs), slow
stages read fast, and a slow stage's error is 10 to 20 times a fast one's,
since a weak driver turns each percent of its net's capacitance into delay.
The worst stage seen, ``_39204_`` (sg13g2_nand3_1) on
``u_labeler.window_word[23]``, drives 0.069 pF on global routes and
0.086 pF extracted (1.08 ns against 0.87 ns); its net is 320 um, mostly
Metal5, in the densest part of the block.

4. Net capacitance against the layer table
==========================================

By the length of global route (stubs included), extracted over estimated
wire capacitance: 0.56 under 20 um (21,945 nets), 0.70 under 50 um, 0.84
under 100 um, 0.91 under 200 um, 0.97 under 400 um and 1.00 beyond
(1,538 nets). A fit of the extracted capacitance of 55,193 signal nets on
their routed length a layer and their pin count gives 0.111, 0.167, 0.162,
0.185 and 0.110 fF a routed micron on Metal2 to TopMetal1 and 0.29 fF a
pin. Nets over 200 um scatter about that fit: extracted over fitted 0.72,
0.92, 1.03, 1.13 and 1.24 at 5, 25, 50, 75 and 95%. By the 300 um tile of
their mean route point (north up, west left):

::

   0.83  0.83  0.84  0.98  1.09  1.08  1.00     -
   0.87  0.92  0.90  0.99  1.10  1.11  1.00     -
   0.89  1.00  0.94  1.00  1.04  0.95     -     -
   0.85  1.00  0.82  0.94  1.02  0.94  0.77     -

Across the 27 tiles the ratio follows the routed wire a square micron
(correlation 0.66): coupling to neighbours, which a table per layer cannot
see, moves a long net's capacitance by -23% to +11% by region and by -28%
to +24% net by net. All 500 worst endpoints on extraction lie in the
northern half (423 of them in ``u_equiv``), 160 of them in the two tiles
at 1.08 to 1.11, and being chosen by their extracted slack, they favour
the nets that the table reads short.

5. A table true to the estimate's Metal2 length
===============================================

A table whose Metal2 R and C are 0.581 times the flow's (``compare.py
metal2 0.581``), which brings the estimate's Metal2 to 123.4 pF against
123.5 pF extracted and so meets the layer half, was timed on the same
paths (``ANALYSIS=grt`` with ``LAYER_RC`` set to that copy):

=================================  ======  =====  =====================
Part                               Mean    SD     Beyond 0.25 ns
=================================  ======  =====  =====================
Slack                              +0.467  0.143  476 (largest 0.773)
Capture less launch clock          -0.001  0.057
Data arrival                       -0.467  0.148
=================================  ======  =====  =====================

Fast stages then read 0.008 ns fast on average instead of 0.008 ns slow,
and the stages over 0.3 ns read 0.061 to 0.208 ns fast instead of 0.026 to
0.169 ns.

6. Decision
===========

The two halves of the RC correlation pull apart under this estimate. A
layer table that gives each layer its extracted total reads the worst
paths faster still, because those paths run where coupling is highest;
the flow's table reads them less fast only because its Metal2 stubs add
capacitance to every net. Neither half is met on r14, and the endpoint half
cannot be met by a per-layer table while coupling moves long nets by
-28% to +24%. Run r15 takes the other lever: slew is held to 0.5 ns at
placement, after the tree and on global routes, so that no stage on the
worst paths is slow enough to turn its capacitance error into 0.1 ns or
more. The table and the generator are left as they are, and the RC
correlation's row in the pending list names both halves.
