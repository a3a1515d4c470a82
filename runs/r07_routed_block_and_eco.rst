.. ============================================================================
.. r07_routed_block_and_eco.rst
.. First routed block and the ECO stage
.. ============================================================================

======================================
r07: first routed block and ECO stage
======================================

The flow was run from synthesis to detailed routing on commit c7bd2fd at 8
threads (make THREADS=8 finish), with the RTL frozen at 366788a. It served
to bring up the routing and ECO stages, and its netlist predates the RTL
changes of 092f5a0, so its figures are not the block's sign-off figures.

Layer RC
========

With the kit LEF's layer RC, placement met its margin with room to spare
(+1.27 ns in a trial). The same placement timed with the platform's
correlated table gave +0.339 ns, below the +0.45 ns margin:

::

   flow: place: setup slack 0.339 ns at the slow corner, margin 0.450 ns, missed

The worst path ran from ``u_attr_unit.s2_union_second`` through a chain of
one-drive inverters and buffers into the 28-bit merge. The flow now reads
the platform's table until this block's own extraction replaces it, and the
placement and clock tree stages repair setup a second time on the legal
placement. Placement then reached +0.495 ns.

Routing
=======

Global routing ended without overflow. Detailed routing ended with no
violation after two antenna rounds (0 antenna nets, 85,709 fill cells). The
slacks at each stage are listed below.

=========================  =========  =========  =========
Stage                      Setup (ns) Hold slow  Hold fast
=========================  =========  =========  =========
Placement                  +0.495     ideal      ideal
Clock tree                 +0.301     +0.213     +0.095
Global route (estimate)    -0.131     +0.170     -0.005
Detailed route, extracted  -0.879     +0.181     +0.034
=========================  =========  =========  =========

Extraction read 0.75 ns worse than the global-route estimate. The worst
paths run from ``u_labeler.s4_pending[0]`` into the attribute queue entries
(``u_attr_unit.g_entry[*].entry_data``), through one-drive gates that drive
0.12 pF of routed wire (0.59 ns for an inverter, 0.82 ns for a buffer).

ECO stage
=========

Repair on the routed database needed three workarounds, each found in a
scripted trial on this database:

* An extraction in the same session left the resizer with EST-0104
  (inconsistent parasitics state). The ECO stage extracts in a session of
  its own and reads the SPEF back.
* The resizer stopped with RSZ-0074 on net ``_08407_``, whose global route
  reached one of its three pins. Such a net is held with set_dont_touch and
  the repair goes on.
* Buffer removal crashed (signal 11 in ``estimateSlewsAfterBufferRemoval``),
  so the ECO stage skips it.

With these the repair reached +0.045 ns on extraction before routing, with
104 cells added or resized and 261 nets routed again. Rebuffering on global
routes later ran for over an hour without a step on the netlist of
092f5a0, so the global-route stage now only resizes, and the ECO stage
repairs setup on extraction.

The ECO's detailed routing did not end clean. The table below gives the
router's violation count in each trial.

==============================================  ==========  ================
Nets routed again                               Iterations  Violations left
==============================================  ==========  ================
261, the nets of the changed cells              about 40    8
2,971, also those of 1,397 cells within 5 um    about 12    9
==============================================  ==========  ================

Both trials were stopped. The new cells sit where fill was, and the
remaining markers were not read, because the router writes its report only
at the end. The ECO stage is therefore off by default (make ECO=1 turns it
on), and setup after routing stands in the pending list.
