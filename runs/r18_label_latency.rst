.. ============================================================================
.. r18_label_latency.rst
.. Label-write latency and snapshot repairs, release 1.4
.. ============================================================================

==============================================================
r17 and r18: the label-latency RTL, release 1.4
==============================================================

1. RTL
======

Two defects of the RTL were repaired in one change (Yalu-SEG
specification, section 15). The labeler wrote the labels of some beats of
legal lines eight or nine cycles after their transfer, because an S4
entry of three operations held S3 and S2 while the queue had room, and
because the first beat of a line waited in S1 for the first previous-line
word while ``pix_ready`` let two more beats in behind it. The counter
snapshots were cleared by the ``clk`` reset itself, before the ``pclk``
side refused COUNTn reads. Commit f1141a2 pushes three operations a cycle
from S4, raises ``pix_ready`` one cycle after a line close and clears the
snapshots once the ``pclk`` side has seen the reset.

Bench run back_to_back gained the cases ``latency_unions``,
``latency_line_start`` and ``latency_one_union`` from the defect report,
and run clk_reset a COUNT1 read at 20 phases of ``rst_n`` against
``pclk``. Each failed on the RTL before f1141a2 (``label_latency``, and
COUNT1 returning 0 without ``apb_pslverr`` after a snapshot of 1) and
passes on it.

2. Run r17
==========

Run r17 was started with ``make THREADS=12 signoff SIGNOFF_ARGS=--record``
in a fresh clone of f1141a2 with an empty build folder. It reached
placement at +0.514 ns, the clock tree at +0.303 ns and global routing at
+0.040 ns with no overflow. While it routed, a probe of the latency limit
found one more hold: a map write applied in the cycle before the first
beat of a line reached the port registers restarted the threshold
prefetch with ``pix_ready`` still high, so the second beat entered behind
the waiting first one and took eight cycles when both had two possible
unions. Commit e907511 lowers ``pix_ready`` in the cycle of a restart and
holds a map write while the first beat waits in S0, and run back_to_back
sweeps a map write over 40 offsets around a line start (it stops at
``label_latency`` on the RTL of c565d8b). Run r17 was stopped in the
antenna rounds of detailed routing, because its RTL was superseded.

3. Run r18
==========

Run r18 was started the same way in a fresh clone of e907511 with an
empty build folder, so every stage from synthesis on ran, at twelve
threads. Synthesis gave 47,988 instances (47,979 cells, 9 macros) and
7,012 flops, against 45,155 instances before, mainly from the third write
port of the 16-entry queue.

=======================================  ==========  ==========
Figure (slow corner)                     r15         r18
=======================================  ==========  ==========
Synthesized cell area (mm2)              0.665       0.690
Setup after placement (ns)               +0.472      +0.525
Setup after the clock tree (ns)          +0.313      +0.304
Hold after the clock tree, slow, fast    +0.183      +0.188
(ns)                                     +0.098      +0.098
Setup on global routes (ns)              +0.025      +0.055
Global-route overflow                    0           0
Setup, routed, extracted (ns)            +0.156      +0.051
Hold, routed, extracted (ns)             +0.052      +0.021
ECO cells                                0           0
=======================================  ==========  ==========

The repair at placement found 309 slew violations at 0.5 ns and inserted
7,776 buffers. Detailed routing ended with no violation, and the antenna
rounds found 36, 1 and 0 nets. The ECO stage found setup, hold,
capacitance and antennas met on extraction in its first round and changed
nothing. The hand-off read-backs passed, and ``make handoff-fails`` caught
9 of 9 damaged copies, among them the SDC cut at a command boundary that
r16's read-back had accepted (the hand-off SDC now ends with a line that
counts its command lines).

4. Rebuild, own checks and recorded figures
===========================================

The build folder of run r18 did not survive a change of machine. The run
was repeated with the same command, ``make THREADS=12 signoff``, in a
fresh clone of e907511 with an empty build folder, but without
``SIGNOFF_ARGS=--record``. Every stage figure came out the same as in the
table above (placement +0.525 ns, clock tree +0.304 ns with hold +0.188 and
+0.098 ns, global routes +0.055 ns, extracted +0.051 ns and +0.021 ns, ECO
with nothing to repair), and so did the RC correlation (Metal2 +73.3%,
Metal4 -6.0%, 15 endpoints beyond 0.25 ns, largest 0.422 ns). The final
database has sha256 4e29620b...2980c2. The figures of the README and of the
integration notes are read from this rebuild.

Sign-off without ``--record`` passed all 29 checks and failed the record
check: ``runs/signoff.csv`` still held the figures of run r15, because the
file that r18's ``--record`` wrote in its clone had not been committed
(synthesized cells 47,979 against 45,146, cell area 981,788 against
954,532 um2, power 35.93 against 37.54 mW, wire length 3.92 against
3.73 m, excepted endpoints 9,352 against 9,332). A sign-off run with
``--record`` on the rebuilt database (``signoff run signoff/yalu_seg.toml
-j 12 --record --out build/signoff_record``) gave SIGNOFF PASS with 29
checks passed (runs/excerpts/r18_signoff_record.txt) and wrote the file
again, and it is committed with this record.

The own checks that ``make signoff`` runs after the command were read on
the rebuild:

=====================  ======================================================
Check                  Result
=====================  ======================================================
Stage margins          met: +0.525, +0.304 and +0.051 ns
Hand-off read-backs    12 of 12 files read back; ``make handoff-fails`` 9
                       of 9
Scan shift             7,012 flops on 8 chains, 2,921 cycles, 0 errors;
                       3 of 3 broken copies caught
Four-state             22,165 checks, none unknown; the copy with a missing
                       reset caught
Clock report, slow     ``clk`` skew 0.444 ns, mean 2.279 ns over 6,729
                       registers, SRAM lead 0.605 ns; pixel registers within
                       0.011 ns; failure tests 3 of 3
Clock report, typical  worst clock pin 53.8 ps, none over 150 ps; SRAM lead
                       0.397 ns; pixel registers within 0.015 ns; failure
                       tests 3 of 3
Reset paths            76 pins; setup +1.506 ns (slow), hold +0.516 ns
                       (fast); failure tests 2 of 2
Check-floorplan        42 of 42 on the final database; 946 pin registers,
                       worst 72.7 um from the pin
RC correlation         missed (above); failure tests 2 of 2
Port paths             every port path met; failure tests 10 of 10
Power parts            parts sum to 35.931 mW, sign-off's total; failure
                       tests 17 of 17
=====================  ======================================================

``make integration-tables INTEGRATION_RUN=r18`` wrote the tables of the
integration notes from the same database. The twelve bench runs took
25.5 s of simulation wall time together (Verilator's own count), within
the 40 s that sign-off's guide gives for all runs together.
