.. ============================================================================
.. index.rst
.. Yalu-SEG implementation runs
.. ============================================================================

=====================
Yalu-SEG runs
=====================

1. Runs
=======

Every run that decided something is listed below, with the stage it reached.
Slacks are at the slow corner (1.08 V, 125 C) with 5% OCV and 0.26 ns setup
uncertainty. Before the clock tree the clocks are ideal, so the hold figures
of those runs are not judged, and the hold figures at global route are the
multi-corner estimates of the flow. Areas are standard-cell areas from the
run's own report or sign-off.

=====  ===========================  ==========  ========  ========  ========  ==========  =====  ===============
Run    Purpose                      Stage       WNS (ns)  TNS       Hold WNS  Overflow    DRC    Cell area (um2)
=====  ===========================  ==========  ========  ========  ========  ==========  =====  ===============
r01    First synthesis, LABELS 192  synthesis   n/a       n/a       n/a       n/a         n/a    787,786
r02    Synthesis, LABELS 128        synthesis   n/a       n/a       n/a       n/a         n/a    672,938
r03    Trial placement              placement   +0.466    0.000     -0.636    n/a         n/a    807,945
r04    Clock tree, frozen RTL       clock tree  +0.328    0.000     +0.097    n/a         n/a    882,466
r04    Global route, frozen RTL     global rt.  +0.004    0.000     +0.051    0           n/a    n/a
r05    Detailed route, frozen RTL   (lost)      n/a       n/a       n/a       0           0      n/a
r06    Sign-off, clock-tree stage   clock tree  n/a       n/a       n/a       n/a         n/a    882,466
r07    Routed block, ECO bring-up   det. route  -0.879    -88.638   +0.034    0           0      n/a
r08    Sign-off, RTL 092f5a0        det. route  -1.375    -384.198  -0.205    0           0      918,553
r09    Block RC table on r08        global rt.  -1.118    n/a       n/a       0           n/a    n/a
r10    Block RC table, old RTL      global rt.  -0.373    -40.942   -1.701    0           n/a    n/a
r11    Release 1.0, RTL ee1f59d     det. route  -0.223    -2.347    -0.284    0           0      924,976
r12    Clock branches, ECO rounds   ECO         +0.012    0.000     +0.027    0           0      930,450
r13    Gate groups, RC reference    ECO         -0.222    -2.601    +0.037    0           0      936,025
r14    ECO read-back, sign-off      ECO         +0.064    0.000     +0.033    0           0      937,009
r15    Slew 0.5 ns, sign-off        ECO         +0.156    0.000     +0.052    0           0      954,532
r16    Table per estimate length    ECO         +0.165    0.000     +0.011    0           0      950,910
r17    RTL of f1141a2, empty build  global rt.  +0.040    0.000     +0.020    0           n/a    n/a
r18    Release 1.4, RTL e907511     ECO         +0.051    0.000     +0.021    0           0      981,788
r19    Diodes at the SRAM pins      ECO         +0.200    0.000     +0.057    0           0      1,002,754
r20    Release 1.5, flow d737255    ECO         +0.200    0.000     +0.057    0           0      1,002,754
=====  ===========================  ==========  ========  ========  ========  ==========  =====  ===============

2. Records
==========

The records below give the cause and the fix of each decision.

* r01_first_synthesis.rst: first synthesis and the label capacity (r01, r02)
* r03_trial_placement.rst: trial placement
* r04_clock_tree_and_route.rst: clock tree and global routing of the frozen RTL
* r05_route_script_error.rst: routing run lost to a script error
* r06_signoff_clock_tree.rst: sign-off run on the clock-tree database
* r07_routed_block_and_eco.rst: first routed block, layer RC and the ECO stage
* r08_signoff_routed.rst: sign-off run on the routed block of the RTL of 092f5a0
* r09_layer_rc_table.rst: the block's layer RC table, tried on the r08 global routes
* r10_block_table_old_rtl.rst: the block's table on the RTL of 092f5a0, stopped at global route
* r11_release_signoff.rst: release run with the registered SRAM inputs, ECO trials and sign-off
* r12_clock_branches_and_eco.rst: clock leaves and record branch, ECO rounds tried on r11, release run
* r13_gate_groups_and_correlation.rst: clock gate groups and gate repeaters, the RC reference before the ECO, setup lost in the ECO
* r14_eco_read_back.rst: the ECO's setup repair read back on extraction, fixed pin registers kept clear, release 1.2 at SIGNOFF PASS
* r14_estimate_density.rst: the global-route estimate against extraction on r14's databases, the layer half judged on the estimate's own lengths (Metal2 +72%), and coupling by region as the cause of the endpoint offset (scripts in r14_estimate/)
* r15_slew_limit.rst: slew held to 0.5 ns before routing and legalization beside fixed pin registers, setup met on extraction without the ECO's repair, release 1.3 at SIGNOFF PASS, the RC correlation's endpoint offset moved from +0.122 to -0.208 ns
* r16_layer_table.rst: the layer table per micron of the estimate's own length (branch layer-table), layer half met, endpoints read 0.29 ns fast, the ECO repaired -0.469 ns, SIGNOFF PASS, not released
* r18_label_latency.rst: the label-latency and snapshot RTL, run r17 stopped when a probe found the prefetch restart hold, run r18 from an empty build, release 1.4 at SIGNOFF PASS; r18 rebuilt with the same figures, its own checks read and its sign-off figures recorded
* r19_macro_diodes.rst: antenna diodes at the SRAM pins and the strict antenna check of the GDS (release 1.4's GDS fails it at 225.1), run r19 and its sign-off, run r20 from an empty build folder, release 1.5 at SIGNOFF PASS
* m1_inspection_frames.rst: measurement m1, line periods of inspection frames at ``LABELS`` 128 to 255 with the testbench (script in frames/), the close limit (564 - ``LABELS``) / 8 and the cost of adjacent beats with two possible unions
