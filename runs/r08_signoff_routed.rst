.. ============================================================================
.. r08_signoff_routed.rst
.. Sign-off run on the routed block of the current RTL
.. ============================================================================

=============================================
r08: sign-off run on the routed current RTL
=============================================

The flow was run on commit 7f34c58 (RTL of 092f5a0) at 8 threads with the
ECO stage off (make THREADS=8 ECO=0 finish), and the whole sign-off run was
made on its final database, netlist and GDS:

::

   signoff run signoff/yalu_seg.toml -j 12 --record

Flow
====

The stage results are listed below.

===========================  ===========  =========  =========
Stage                        Setup (ns)   Hold slow  Hold fast
===========================  ===========  =========  =========
Placement                    +0.517       ideal      ideal
Clock tree                   +0.305       +0.144     +0.096
Global route (estimate)      -0.050       -0.652     -1.000
Finish, extracted            -1.375       +0.016     -0.134
===========================  ===========  =========  =========

Detailed routing ended with no violation and no antenna net after two
antenna rounds. The global-route stage only resized cells and left hold to
the ECO stage (r07), so the routed block keeps one-drive buffers on long
wires. The worst path runs from ``u_attr_unit.read_pointer[0]`` to the
address of ``u_attr2``:

::

   8    0.171    1.080    1.127    5.763 ^ place27519/X (sg13g2_buf_1)
   1    0.194    0.996    0.832   11.005 v place23165/X (sg13g2_buf_1)
                                   -1.375   slack (VIOLATED)

Sign-off
========

The verdict of each check is summarized below. The run found the pending
rows of the unrouted state stale, which is why most checks printed FAIL
with every item of the design passing. The pending list was then narrowed
to what still misses.

=====================================================  ==========================================
Checks                                                 Verdict on the design
=====================================================  ==========================================
lock, design, size, bench, coverage, mutants           pass (16 bench items, 576 cycles a line)
equiv, rtl, structure, crossings, gatesim              pass
placement, macros, grid, routing, antenna              pass
parasitics, corners, sdc, constrained, exceptions      pass
power, ir                                              pass
lvs, drc                                               pass (the SRAMs as the kit's black boxes;
                                                       density not checked by the command)
slack                                                  miss: setup -1.375 ns (1,558 endpoints),
                                                       hold -0.205 ns at the fast corner
electrical                                             miss: 12 pins over slew, 7 over capacitance
clocks                                                 miss: 2 of 6,923 clock pins over 150 ps slew
=====================================================  ==========================================

The run took 63 minutes, most of it in DRC. It recorded 14 figures in
signoff.csv, among them 34.4 mW of workload power and 3.669 m of wire. The
run's lines, and those of a second run of the open checks with the narrowed
pending list (slack, electrical and clocks open, the rest of it passing),
are kept in excerpts/r08_signoff_routed.txt.

Own checks
==========

The project's own scripts were run on the same database.

=====================  ====================================================
Script                 Result
=====================  ====================================================
make scan-sim          pass: 8 chains (949, 950, 948 x4, 949 and 283
                       flops), 6,923 flops; the broken-chain copy fails
make reset-paths       pass: 76 map SRAM pins timed from the core reset,
                       worst setup +3.342 ns, hold +0.827 ns (fast)
make clock-report      pass: utilization 61.0%, clk skew 0.479 ns over
                       6,640 registers, SRAM pins 0.611 ns ahead of the
                       register mean, pixel registers within 0.088 ns
make rc-correlation    miss, see below
=====================  ====================================================

RC correlation
==============

Global-route estimates against extraction at the slow corner, from
rc_correlation.rpt:

==========  =========  =========  =========  ========
Layer       GRT (um)   Est. (pF)  Extr. (pF) Diff (%)
==========  =========  =========  =========  ========
Metal2      1,392,555  235.51     124.65     +88.9
Metal3      1,297,427  237.21     260.28     -8.9
Metal4        602,054  100.21     108.60     -7.7
Metal5        992,498   85.10     200.93     -57.6
TopMetal1      18,338    0.00       2.82     -100.0
Total                  658.04     697.26     -5.6
==========  =========  =========  =========  ========

The 500 worst setup endpoints read on average 1.09 ns better at global
route than at sign-off. The platform's table gives Metal5 about half the
extracted capacitance per micron, and global routing puts 71% more length
on Metal2 than the detailed router does. The capacitance extracted on this
block (pF/um, nominal) is 1.37e-4 on Metal2, 1.75e-4 on Metal3, 1.61e-4 on
Metal4, 1.82e-4 on Metal5 and 1.27e-4 on TopMetal1, with about 4.4e-4
kohm/um on Metal2 to Metal5. The script writes these into a layer RC file
under build/; the flow does not read it yet, because that changes every
stage and needs a new run.

Not done
========

The ECO stage was not run on this block, and the hand-off views were not
written (the finish stage stops on its missed margin, and views follows
it).
