.. ============================================================================
.. r19_macro_diodes.rst
.. Antenna diodes at the SRAM pins and the strict GDS antenna check, release 1.5
.. ============================================================================

=====================================================================
r19: antenna diodes at the SRAM pins, release 1.5
=====================================================================

1. The fault on release 1.4
===========================

The router's ``check_antennas`` found no antenna net on run r18, and
sign-off's DRC passed, but the layout broke the technology LEF's
cumulative ratio of 200 on the GDS. Both judge a net from the SRAM
abstracts and count a net as protected at every layer once a driver or
diode joins it at any layer. On the GDS, with the gates and the wire
inside the macros, a driver or diode protects a gate only from the layer
on which the metal joins it, and the SRAM LEFs give each input up to 82.4
of the ratio inside the macro (``ANTENNAMAXAREACAR``, 41% of the limit).

``make gds-antenna`` (``flow/reports/gds_antenna.py``) now measures this:
it runs a run-time copy of the kit's KLayout antenna deck, changed so that
a diode or driver counts only from the layer that joins it, names each
flagged gate from the final database, and fails any metal ratio over 220
or any item of another rule (a ratio between 200 and 220 stands, as the
deck approximates). On run r18's database, rebuilt from e907511
(final.odb sha256 4e29620b..., the same as release 1.4), it found one net
over the bound, gates inside u_lbl1's macro at 225.1 on Metal3, and one
standing at 205.4, also inside u_lbl1 (runs/excerpts/r18_gds_antenna.txt).
The check names the instance that holds a gate, not the pin by which the
net enters the macro. The deck took 13 minutes at two threads.

``make gds-antenna-cases`` (in CI) builds four structures from the kit's
cells (``tests/cases/antenna/make_cases.py``, GDS under build/) and
requires the check to fail a bare 150 um Metal3 wire on an inverter input
(ratio 311.8) and the same wire with a diode joined only through Metal4,
which the kit's own deck passes, to pass the diode joined on Metal2, to let
a ratio of 210.5 stand, and to fail on a missing GDS. On its first run on
r19's GDS the check could not save its report, because KLayout resolved
the relative report path against the GDS's folder; it failed on the
missing report, and the work folder is now made absolute (commit d737255).

2. Flow
=======

Every SRAM signal input and every cell input that an SRAM output drives
gets a diode of its own (``flow/lib/macro_diodes.tcl``, commits 8f3767e
and 7908afb):

- The place stage fixes the diodes in the free slots nearest the pins
  right after the pin registers, so the registers keep the slots in front
  of their pins (946 registers, 72.7 um worst, as in r18). Clock pins get
  theirs on the tree's nets in the clock-tree stage, so that no diode is
  left on the clock port's net.
- Each later stage matches pins with diodes on their nets within reach
  (the halo and 80 um for a macro pin, 20 um for a cell). A diode that
  repair cut off from its pin by a buffer moves to the pin's new net where
  it stands; otherwise a diode is added on the nearest free site, or on the
  nearest site clear of fixed cells with the cells under it placed again.
  The stage stops if a pin is left without one. The reach of a macro pin
  was first the halo and 40 um; placement then left 24 pins without one,
  the last pins of u_fifo1 by the record corner among them, whose nearest
  site clear of fixed cells lies about 105 um from the pin.
- The ECO stage adds diodes only, and a round that lacks only diodes
  repairs nothing. Its first version let a new diode for u_fifo1
  A_DIN[63] be legalized out of reach and then ran repair_design in a
  second round for that alone, which stopped at RSZ-0074 on over 50 nets.

3. Run r19
==========

Run r19 ran at eight threads (ten for the ECO and finish stages) from the
floorplan of the same synthesis as r18 (the RTL and constraints did not
change). It ran from the working tree of commits 8f3767e and 7908afb. A
comment in ``flow/lib/macro_diodes.tcl`` was edited while the clock-tree
stage ran, and the stage stamps from link to route were then written
again by hand, so that make kept those databases; no command changed.

=======================================  ==========  ==========
Figure (slow corner)                     r18         r19
=======================================  ==========  ==========
Setup after placement (ns)               +0.525      +0.505
Setup after the clock tree (ns)          +0.304      +0.351
Hold after the clock tree, slow, fast    +0.188      +0.240
(ns)                                     +0.098      +0.099
Setup on global routes (ns)              +0.055      +0.024
Global-route overflow                    0           0
Setup, routed, extracted, before the     +0.051      -0.153
ECO (ns)
Hold, routed, extracted, before the      +0.021      +0.057
ECO (ns)
ECO cells added, resized or moved        0           70
Setup and hold after the ECO (flow)      n/a         +0.200, +0.057
Diodes at the SRAM pins                  0           2,762
Other antenna diodes (repair_antennas)   n/a         69
=======================================  ==========  ==========

Placement fixed 2,732 diodes beside the SRAM inputs and the pin
registers that SRAM outputs drive; the clock-tree stage added 26 on the
tree's nets. Repair buffered 427 protected nets at placement and 322 on
global routes; each time the diode moved to the pin's new net. After the
ECO, 2,758 pins have a diode within reach, the farthest 112.6 um from its
pin (a macro pin by the record corner), and four diodes stand on nets whose
pin took a new one. Detailed routing ended with no violation, and the
antenna rounds found 34 nets and then none.

The strict check passed on r19's GDS (runs/excerpts/r19_gds_antenna.txt):
no gate over 220, and two nets stand over 200, at the inputs of
``_68772_`` (sg13g2_mux2_1, 201.9 on Metal4) and ``_75868_``
(sg13g2_o21ai_1, 200.7 on Metal5), which ``check_antennas`` passes. No
gate inside a macro is flagged.

4. Sign-off
===========

Sign-off ran on r19's database with ``make THREADS=12 signoff
SIGNOFF_ARGS=--record`` in the same build folder, so that the stages
were kept (runs/excerpts/r19_signoff.txt). It gave SIGNOFF PASS with 29
checks passed: setup +0.200 ns and hold +0.057 ns on extraction, cell
area 1,002,754 um2, power 36.96 mW (typical corner, an estimate), wire
length 3.997 m, 9,334 excepted endpoints, and sign-off's own antenna
check passed. The stage margins, the hand-off read-backs and their
failure tests (9 of 9), scan shift (7,012 flops on 8 chains, three
broken copies caught), four-state (22,165 checks), the clock reports
(``clk`` skew 0.429 ns, mean insertion 2.255 ns, SRAM branch 0.562 ns
early at the slow corner; worst clock pin slew 46.7 ps at the typical
corner), the reset paths (76 pins, +1.336 ns setup, +0.551 ns hold) and
check-floorplan (42 of 42) passed. The RC correlation read Metal2
+70.5%, Metal4 -6.3% and TopMetal1 +5.5% on its layer half.

The machine that held r19's build folder was replaced before the rest of
the own checks (the endpoint half of the RC correlation, port paths,
power by part) had been read, and before the record was committed. The
stage stamps that r19 had written by hand and its two thread counts
cannot be repeated by ``make``, so r19 is not a release; run r20
(section 5) builds the same committed flow from an empty build folder at
one thread count.

5. Run r20, release 1.5
=======================

Run r20 ran ``make THREADS=12 signoff SIGNOFF_ARGS=--record`` from
commit d737255 with an empty build folder, so every stage from synthesis
on ran at twelve threads. Every stage figure came out as in r19, the thread
count changing none of them:

=======================================  ==========  ==========
Figure (slow corner)                     r19         r20
=======================================  ==========  ==========
Setup after placement (ns)               +0.505      +0.505
Setup after the clock tree (ns)          +0.351      +0.351
Setup on global routes (ns)              +0.024      +0.024
Setup, routed, before the ECO (ns)       -0.153      -0.153
ECO rounds                               2           2
Setup and hold, sign-off (ns)            +0.200      +0.200
                                         +0.057      +0.057
Cell area, sign-off (um2)                1,002,754   1,002,754
Diodes at the SRAM pins                  2,762       2,762
=======================================  ==========  ==========

Sign-off gave SIGNOFF PASS with 29 checks passed and wrote
``runs/signoff.csv`` (runs/excerpts/r20_signoff.txt). The final database
has sha256 67fec23c...65219a. The own checks that ``make signoff`` runs
after the command were read on r20:

=====================  ======================================================
Check                  Result
=====================  ======================================================
Stage margins          met at placement, clock tree and finish
Hand-off read-backs    pass, failure tests 9 of 9; Liberty model against the
                       flat block +1.633 ns setup at ``rst_n`` (slow), +0.221
                       ns hold at ``rec_tready``
Scan shift             7,012 flops on 8 chains, 2,921 cycles, no error; three
                       broken copies caught
Four-state             22,165 checks, none unknown; a missing reset caught
Clock report           ``clk`` skew 0.429 ns, mean 2.255 ns, SRAM branch
                       0.562 ns early (slow); pixel registers within 0.039 ns
                       (slow) and 0.029 ns (typical); 46.7 ps worst clock pin
                       slew (typical)
Reset paths            76 pins, setup +1.336 ns (slow), hold +0.551 ns (fast)
check-floorplan        42 of 42 on the final database
RC correlation         missed: Metal2 +70.5%, Metal4 -6.3%, TopMetal1 +5.5%;
                       1 of 500 endpoints beyond 0.25 ns (0.381 ns)
                       (runs/excerpts/r20_rc_correlation.txt)
Port paths, power      tables written, failure tests pass
Strict GDS antenna     pass, none over 220; two nets stand at 201.9 (Metal4)
                       and 200.7 (Metal5); the cases fail and pass as
                       they must (runs/excerpts/r20_gds_antenna.txt)
=====================  ======================================================

The endpoint half of the RC correlation came closer than in r18 (1
beyond 0.25 ns, against 15), and the estimate's mean offset on the worst
endpoints moved from 0.120 ns slow to 0.054 ns fast. The cause of that
shift was not analysed. The layer half still misses on the Metal2 pin
stubs, and TopMetal1, with 52 mm of signal wire, reads +5.5%. The layer
table was not changed and stays r15's.

Two comments of ``flow/stages/eco.tcl`` were reworded after r20 (commit
763883f, no command changed). The ECO stage, run again on r20's routed
database with the new file at twelve threads, repaired the same 70 cells
in its first round and wrote ``eco.odb`` with sha256 67fec23c...65219a,
the same as r20's final database, so the finish stage was kept.
