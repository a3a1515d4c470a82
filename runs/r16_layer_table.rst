.. ============================================================================
.. r16_layer_table.rst
.. Layer table per micron of the estimate's own length
.. ============================================================================

==============================================================
r16: the layer table per micron of the estimate's length
==============================================================

1. Run
======

Run r15 missed the RC correlation's layer half on Metal2 (+72.0%), because
the table generator divided Metal2's extracted R and C by its routed
length while the estimate on global routes also gives every pin a stub to
its gcell centre. Commit 2f48d8f divides each layer by the estimate's own
length, stubs included, and keeps R and C a routed micron for the
estimates before global routing, which follow Steiner trees without stubs.
Commit d438668 is the table that it wrote from r15's databases (Metal2
0.0797 fF and 0.250 ohm a micron, against 0.137 fF and 0.432 ohm; the
other layers within 2% of the old table). Both commits are on the branch
``layer-table``, not on main.

The run was started with ``make THREADS=11 signoff SIGNOFF_ARGS=--record``
in a checkout of d438668 on a copy of r15's build (synthesis reused). The
RC correlation was run by hand on its global-routed and routed databases
as soon as routing ended, with r15's sign-off folder for the SPEF units
(excerpt in runs/excerpts/r16_rc_correlation.txt).

2. Result
=========

The layer half is met, and the table read back from r16's extraction
differs from the one that the run used by 1.3% at most, so it is stable.
The endpoint half moved the other way, as the analysis on r14's and r15's
paths predicted, and further.

==========================================  ==========  ==========
Figure (slow corner)                        r15         r16
==========================================  ==========  ==========
Setup after placement (ns)                  +0.472      +0.528
Setup after the clock tree (ns)             +0.313      +0.318
Setup on global routes (ns)                 +0.025      +0.100
Setup, routed, extracted (ns)               +0.156      -0.469
Metal2, estimate against extraction         +72.0%      -0.1%
Other layers, largest difference            1.9%        1.3%
Endpoints, mean difference (ns)             -0.208      +0.290
Endpoints beyond 0.25 ns                    173         263
Largest difference (ns)                     0.399       0.663
==========================================  ==========  ==========

The worst endpoints are again ``u_labeler.window_word`` and
``s2_above``, read up to 0.66 ns fast on global routes. With every layer
at its extracted total, the estimate cannot give the worst paths the
extra capacitance of the dense wiring that they run through, so the
repair on global routes stopped 0.57 ns short of what extraction needed,
and the ECO's first round had to repair -0.469 ns (to +0.199 ns on its
estimate, before routing).

The ECO's first round changed 65 cells and routed them with no marker,
and its second round found setup at +0.165 ns and hold at +0.011 ns on
extraction with nothing left to repair. The hand-off's failure test
missed one case: its copy of the func SDC cut to half its length read
back without an error (``truncated sdc: the read-back passed``), because
the cut fell where the first half is a valid SDC of its own. The
read-back does not compare the commands read with those written, which
is listed as open.

Sign-off (``signoff run signoff/yalu_seg.toml -j 11 --record``) then gave
SIGNOFF PASS with 29 checks passed: setup +0.165 ns, hold +0.011 ns, cell
area 950,910 um2, power 37.121 mW (typical corner, an estimate), 9,338
excepted endpoints. The own checks of ``make signoff`` were still running
at the end of the session and are not recorded. The run is not released,
because its flow is on a branch and the layer table does not bring the
endpoints nearer.

3. Decision
===========

The two halves of the RC correlation cannot both be met with the
estimate on global routes as OpenROAD builds it, because the only free
parameter a layer has is its capacitance a micron. A table that meets the
layer half (r16) reads the worst endpoints 0.29 ns fast, and the table
that reads them closest (r15's, with Metal2 overcounted by the stubs) reads
them 0.21 ns slow and misses the layer half. The flow keeps r15's table,
which leads to a routed block that meets timing without the ECO's repair.
The generator fix stays on its branch until a run from a clean checkout
with it passes sign-off.
