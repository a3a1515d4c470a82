.. ============================================================================
.. integration.rst
.. Yalu-SEG integration notes for the chip
.. ============================================================================

===========================
Yalu-SEG integration notes
===========================

1. Block
========

Yalu-SEG is placed in the chip as one hard block, ``yalu_seg``, built flat in
IHP SG13G2 with nine SRAM macros of the PDK. It runs its core on ``clk`` at
115 MHz and its APB slave on ``pclk`` at 50 MHz, and the two clocks are
asynchronous. The ports, registers and ordering rules are given in the
Yalu-SEG interface, and the design in the Yalu-SEG specification.

The figures of these notes come from run r20, the build of release 1.5
(commit d737255), and from its sign-off run. Sign-off of run r20 gave
SIGNOFF PASS, with all 29 checks passed and none open. The block is not
signed off, because the block's own RC correlation check misses both its
halves. The open items are listed in section 9. The tables of the outline,
the signal pins, the supply straps and pins, the clock insertion delay and
the scan chains were written by ``flow/reports/integration_tables.tcl`` from
the final database of run r20 (sha256 67fec23c...65219a), and the worst port
paths and the power by part by ``flow/reports/port_paths.py`` and
``flow/reports/power_parts.py`` from its sign-off folder. They are pasted
here unchanged and are written again for a later run with the following
commands, from the repository root:

::

   make integration-tables INTEGRATION_RUN=rNN
   make port-paths power-parts

A figure marked as an estimate rests on the typical corner alone or on an
abstract view.

The hand-off views are written by ``make handoff`` and read back once each
by the tool that will use them. They are listed below with the read-back
result of run r20.

======================  =============================================  =========
View                    File under ``build/yalu_seg/handoff``          Run r20
======================  =============================================  =========
Layout                  ``yalu_seg.gds``                               Read back
Abstract                ``yalu_seg.lef``                               Read back
Netlist                 ``yalu_seg.v``                                 Read back
Netlist with supplies   ``yalu_seg_pwr.v``                             Read back
Parasitics              ``yalu_seg_CORNER.spef``, three corners        Read back
Constraints             ``yalu_seg_func.sdc``, ``yalu_seg_shift.sdc``  Read back
Timing models           ``yalu_seg_CORNER.lib``, three corners         Read back
======================  =============================================  =========

Every SRAM signal input and every cell input that an SRAM output drives has
an antenna diode (``sg13g2_antennanp``) beside it. The strict antenna check
of the GDS (``make gds-antenna``) runs a copy of the kit's KLayout antenna
deck, made at run time, in which a diode or driver counts only from the
layer that joins it, and it includes the gates and wire inside the SRAMs.
On the GDS of run r20 it finds no ratio over 220. Two nets stand between
the technology LEF's limit of 200 and 220, the inputs of ``_68772_``
(``sg13g2_mux2_1``) at 201.9 on Metal4 and those of ``_75868_``
(``sg13g2_o21ai_1``) at 200.7 on Metal5, and neither is an SRAM net.

The sign-off DRC does not check density and takes the SRAMs as black boxes,
so the chip's DRC with fill must cover the block.

2. Outline and pins
===================

The outline of run r20 is listed below, in um from the die origin.

=============  ====================================
Item           Value
=============  ====================================
Die            (0.00, 0.00) to (2137.92, 1349.46)
Die size       2137.92 x 1349.46 um
Die area       2885038 um2
Core           (10.08, 11.34) to (2127.84, 1338.12)
Core size      2117.76 x 1326.78 um
Supply shapes  up to TopMetal1
=============  ====================================

The abstract marks Metal1 to Metal5 as obstruction over the whole die, with
openings at the signal pins on Metal2 and Metal3, and TopMetal1 everywhere
except at the supply pins. The chip therefore routes over the block on
TopMetal2 only.

Every signal pin lies on a die edge, and the north edge has none. A bus is
listed in the order of its pins, so ``pix_data[0:31]`` has bit 0 at the
lowest y.

The 206 signal pins of run r20 are listed below by edge and layer, in the
order of increasing coordinate along each edge. A bus range runs from the
first pin to the last, and the coordinates are pin centres in um.

=====  ======  =================  ====  =================  =================  ==========  ===========
Edge   Layer   Ports              Pins  First              Last               Pitch (um)  Shape (um)
=====  ======  =================  ====  =================  =================  ==========  ===========
west   Metal3  clk                1     (0.36, 526.68)     -                  -           0.72 x 0.20
west   Metal3  rst_n              1     (0.36, 528.78)     -                  -           0.72 x 0.20
west   Metal3  pix_valid          1     (0.36, 843.78)     -                  -           0.72 x 0.20
west   Metal3  pix_ready          1     (0.36, 845.88)     -                  -           0.72 x 0.20
west   Metal3  pix_data[0:31]     32    (0.36, 847.98)     (0.36, 913.08)     2.10        0.72 x 0.20
west   Metal3  pix_eol            1     (0.36, 915.18)     -                  -           0.72 x 0.20
west   Metal3  pix_eof            1     (0.36, 917.28)     -                  -           0.72 x 0.20
east   Metal3  rec_tdata[0]       1     (2137.56, 108.78)  -                  -           0.72 x 0.20
east   Metal3  rec_tvalid         1     (2137.56, 110.88)  -                  -           0.72 x 0.20
east   Metal3  rec_tready         1     (2137.56, 112.98)  -                  -           0.72 x 0.20
east   Metal3  rec_tlast          1     (2137.56, 115.08)  -                  -           0.72 x 0.20
east   Metal3  rec_tdata[9:6]     4     (2137.56, 117.18)  (2137.56, 123.48)  2.10        0.72 x 0.20
east   Metal3  rec_tdata[63:60]   4     (2137.56, 125.58)  (2137.56, 131.88)  2.10        0.72 x 0.20
east   Metal3  rec_tdata[5]       1     (2137.56, 133.98)  -                  -           0.72 x 0.20
east   Metal3  rec_tdata[59:50]   10    (2137.56, 136.08)  (2137.56, 154.98)  2.10        0.72 x 0.20
east   Metal3  rec_tdata[4]       1     (2137.56, 157.08)  -                  -           0.72 x 0.20
east   Metal3  rec_tdata[49:40]   10    (2137.56, 159.18)  (2137.56, 178.08)  2.10        0.72 x 0.20
east   Metal3  rec_tdata[3]       1     (2137.56, 180.18)  -                  -           0.72 x 0.20
east   Metal3  rec_tdata[39:30]   10    (2137.56, 182.28)  (2137.56, 201.18)  2.10        0.72 x 0.20
east   Metal3  rec_tdata[2]       1     (2137.56, 203.28)  -                  -           0.72 x 0.20
east   Metal3  rec_tdata[29:20]   10    (2137.56, 205.38)  (2137.56, 224.28)  2.10        0.72 x 0.20
east   Metal3  rec_tdata[1]       1     (2137.56, 226.38)  -                  -           0.72 x 0.20
east   Metal3  rec_tdata[19:10]   10    (2137.56, 228.48)  (2137.56, 247.38)  2.10        0.72 x 0.20
south  Metal2  apb_paddr[0:1]     2     (20.64, 0.36)      (23.04, 0.36)      2.40        0.20 x 0.72
south  Metal2  scan_in[0:7]       8     (25.44, 0.36)      (42.24, 0.36)      2.40        0.20 x 0.72
south  Metal2  apb_prdata[1]      1     (335.04, 0.36)     -                  -           0.20 x 0.72
south  Metal2  scan_out[7:0]      8     (337.44, 0.36)     (354.24, 0.36)     2.40        0.20 x 0.72
south  Metal2  scan_mode          1     (356.64, 0.36)     -                  -           0.20 x 0.72
south  Metal2  scan_en            1     (359.04, 0.36)     -                  -           0.20 x 0.72
south  Metal2  presetn            1     (361.44, 0.36)     -                  -           0.20 x 0.72
south  Metal2  pclk               1     (363.84, 0.36)     -                  -           0.20 x 0.72
south  Metal2  apb_pwrite         1     (366.24, 0.36)     -                  -           0.20 x 0.72
south  Metal2  apb_pwdata[9:3]    7     (368.64, 0.36)     (383.04, 0.36)     2.40        0.20 x 0.72
south  Metal2  apb_pwdata[31:30]  2     (385.44, 0.36)     (387.84, 0.36)     2.40        0.20 x 0.72
south  Metal2  apb_pwdata[2]      1     (390.24, 0.36)     -                  -           0.20 x 0.72
south  Metal2  apb_pwdata[29:20]  10    (392.64, 0.36)     (414.24, 0.36)     2.40        0.20 x 0.72
south  Metal2  apb_pwdata[1]      1     (416.64, 0.36)     -                  -           0.20 x 0.72
south  Metal2  apb_pwdata[19:10]  10    (419.04, 0.36)     (440.64, 0.36)     2.40        0.20 x 0.72
south  Metal2  apb_pwdata[0]      1     (443.04, 0.36)     -                  -           0.20 x 0.72
south  Metal2  apb_pslverr        1     (445.44, 0.36)     -                  -           0.20 x 0.72
south  Metal2  apb_psel           1     (447.84, 0.36)     -                  -           0.20 x 0.72
south  Metal2  apb_pready         1     (450.24, 0.36)     -                  -           0.20 x 0.72
south  Metal2  apb_prdata[9:3]    7     (452.64, 0.36)     (467.04, 0.36)     2.40        0.20 x 0.72
south  Metal2  apb_prdata[31:30]  2     (469.44, 0.36)     (471.84, 0.36)     2.40        0.20 x 0.72
south  Metal2  apb_prdata[2]      1     (474.24, 0.36)     -                  -           0.20 x 0.72
south  Metal2  apb_prdata[29:20]  10    (476.64, 0.36)     (498.24, 0.36)     2.40        0.20 x 0.72
south  Metal2  apb_paddr[10:11]   2     (500.64, 0.36)     (503.04, 0.36)     2.40        0.20 x 0.72
south  Metal2  apb_paddr[2:9]     8     (505.44, 0.36)     (522.24, 0.36)     2.40        0.20 x 0.72
south  Metal2  apb_penable        1     (524.64, 0.36)     -                  -           0.20 x 0.72
south  Metal2  apb_prdata[0]      1     (527.04, 0.36)     -                  -           0.20 x 0.72
south  Metal2  apb_prdata[10:19]  10    (529.44, 0.36)     (551.04, 0.36)     2.40        0.20 x 0.72
=====  ======  =================  ====  =================  =================  ==========  ===========

3. Power
========

The block has one supply, VDD at 1.2 V nominal, and VSS. The SRAM array
supply (``VDDARRAY!``) is tied to VDD inside the block. The Metal5 straps
lie over the SRAM macros only.

The supply rails and straps of run r20 are listed below from the special
wires of the grid, without the fill patches under the stacked vias. Lines
counts the distinct centrelines, the pitch is the most frequent distance
between neighbouring centrelines of one net, and the offset is the first
centreline from the die origin.

===  =========  =====  ==========  ==========  =====  ==========  ===========  ============
Net  Layer      Kind   Direction   Width (um)  Lines  Pitch (um)  Offset (um)  Longest (um)
===  =========  =====  ==========  ==========  =====  ==========  ===========  ============
VDD  Metal1     rail   horizontal  0.44        176    7.56        15.12        2117.76
VSS  Metal1     rail   horizontal  0.44        176    7.56        11.34        2117.76
VDD  Metal5     strap  horizontal  2.00        43     12.00       19.34        775.96
VSS  Metal5     strap  horizontal  2.00        46     12.00       13.34        771.46
VDD  TopMetal1  strap  vertical    3.20        28     75.60       66.78        1327.63
VSS  TopMetal1  strap  vertical    3.20        28     75.60       28.98        1327.63
===  =========  =====  ==========  ==========  =====  ==========  ===========  ============

The TopMetal1 straps are the supply pins of the block. The supply pins of
run r20 are listed below.

===  =========  ======  ==============
Net  Layer      Shapes  Shape (um)
===  =========  ======  ==============
VDD  TopMetal1  28      3.20 x 1327.22
VSS  TopMetal1  28      3.20 x 1327.22
===  =========  ======  ==============

The chip's TopMetal2 grid must reach every one of the 28 straps of each
net, because the IR-drop figures below assume an ideal supply on each of
them.

The static IR-drop limit of the block is 3% of the supply on each rail
(36 mV at 1.2 V), counted from its TopMetal1 pins to the cell and SRAM pins.
The drop of the chip's grid up to those pins adds to it, so the chip must
hold its own grid within the chip's limit less the block's 3%. The figures of
run r20 are listed below. They are estimates, because the instance power
comes from the typical corner alone.

======  ============  ===================  ===============================
Rail    Limit         Drop, run r20        Worst point (um)
======  ============  ===================  ===============================
VDD     3% (36 mV)    0.940 mV (0.078%)    ``clock_record_delay35110``
                                           (17.24, 528.75)
VSS     3% (36 mV)    1.17 mV (0.097%)     ``hold36236``
                                           (533.96, 585.69)
======  ============  ===================  ===============================

Sign-off gives the node voltages to 1 uV. At that resolution the worst VDD
figure is shared by three more pins within 6 um of its point, and the
worst VSS figure by one more within 3 um.

The power of run r20 is listed below by part, from sign-off's power of
each instance in the testbench's workload run at 115 MHz with the typical
corner (1.20 V, 25 C) and the typical SRAM views. It was written by
``make power-parts``, whose parts sum to sign-off's total. The figures are
estimates. The activity comes from a simulation without cell delays, so
glitch power is left out. The mean supply current is about 30.8 mA. The
clock network counts the tree buffers and the clock gates, and the
registers count their own clock pins.

===================  ==========
Part                 Power (mW)
===================  ==========
Clock network        15.07
Registers            14.68
Combinational logic  0.78
SRAM macros          6.43
Total                36.96
Of which leakage     0.015
===================  ==========

4. Clocks
=========

The SRAM clock pins hang on a branch of the ``clk`` tree of their own. The
Yalu-SEG specification, section 10, asks for them to lead the registers by
about 0.5 ns at the slow corner.

The clock insertion delay of run r20 is listed below, from the clock pin to
the register clock pins, midway between the early and late arrival so that
the 5% derates cancel. It is measured with sign-off's extracted parasitics
(build/signoff/yalu_seg/parasitics). The SRAM clock pins are counted apart,
and the lead is the register mean less the SRAM mean.

=====  ======================  =========  ========  =========  ========  =====  ==============  ==============
Clock  Corner                  Registers  Min (ns)  Mean (ns)  Max (ns)  SRAMs  SRAM mean (ns)  SRAM lead (ns)
=====  ======================  =========  ========  =========  ========  =====  ==============  ==============
clk    slow (1.08 V, 125 C)    6729       2.074     2.255      2.504     13     1.694           0.562
clk    typical (1.20 V, 25 C)  6729       1.300     1.420      1.578     13     1.048           0.372
clk    fast (1.32 V, -40 C)    6729       0.857     0.950      1.071     13     0.691           0.259
pclk   slow (1.08 V, 125 C)    283        1.149     1.380      1.464     0      -               -
pclk   typical (1.20 V, 25 C)  283        0.729     0.876      0.932     0      -               -
pclk   fast (1.32 V, -40 C)    283        0.481     0.582      0.620     0      -               -
=====  ======================  =========  ========  =========  ========  =====  ==============  ==============

The port budgets of section 5 are counted from the mean arrival at the
registers, not from the clock pin. The chip's tree must therefore deliver
the clock edge to the block's ``clk`` and ``pclk`` pins earlier than to its
own registers by the mean insertion delay of the corner. In run r20 the 36
pixel port registers stay within 0.039 ns of the ``clk`` mean at the slow
corner (0.029 ns typical), and the 69 record registers within 0.181 ns
(0.127 ns typical). The record port logic has a branch of its own from the
clock pin, delayed to the register mean (Yalu-SEG specification, section
10). The slacks of the port paths below include these offsets.

The spread between the first and the last register of ``clk`` is internal to
the block and is covered by its own sign-off.

5. Port budgets
===============

Every input is driven by ``sg13g2_buf_4`` and every output drives 20 fF in
both modes. The outside delay is the share of the chip, counted from the mean
clock arrival at the block's registers (section 4). The inside time is the
period less the outside delay and the 0.26 ns setup uncertainty, as derived
in the Yalu-SEG specification, section 11. Every minimum delay is 0, so the
block is to meet hold at its ports without help from the chip. The budgets are
listed below by mode.

=====  ===========================================  =====  ======  ============  ===========  ========================
Mode   Ports                                        Dir    Clock   Outside max   Inside (ns)  Driver or load
                                                                   (ns)
=====  ===========================================  =====  ======  ============  ===========  ========================
func   ``pix_valid``, ``pix_data[31:0]``,           in     clk     5.65          2.79         ``sg13g2_buf_4``
       ``pix_eol``, ``pix_eof``
func   ``pix_ready``                                out    clk     5.65          2.79         20 fF
func   ``rec_tready``                               in     clk     3.90          4.54         ``sg13g2_buf_4``
func   ``rec_tvalid``, ``rec_tdata[63:0]``,         out    clk     3.90          4.54         20 fF
       ``rec_tlast``
func   ``apb_psel``, ``apb_penable``,               in     pclk    10.0          9.74         ``sg13g2_buf_4``
       ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``
func   ``apb_prdata[31:0]``, ``apb_pready``,        out    pclk    10.0          9.74         20 fF
       ``apb_pslverr``
shift  ``scan_in[6:0]``, pixel inputs,              in     clk     10.0          29.74        ``sg13g2_buf_4``
       ``rec_tready``
shift  ``scan_out[6:0]``, ``pix_ready``, record     out    clk     10.0          29.74        20 fF
       outputs
shift  ``scan_in[7]``, APB inputs                   in     pclk    10.0          29.74        ``sg13g2_buf_4``
shift  ``scan_out[7]``, APB outputs                 out    pclk    10.0          29.74        20 fF
=====  ===========================================  =====  ======  ============  ===========  ========================

The pins without a clocked budget are bounded or held instead. They are
listed below by mode.

=====  ==============================  =============================================
Mode   Ports                           Constraint
=====  ==============================  =============================================
func   ``rst_n``                       At most 8.70 ns from the pin, no hold check
func   ``presetn``                     At most 20.0 ns from the pin, no hold check
func   ``scan_in[7:0]``                At most 8.70 ns from the pin, no hold check
func   ``scan_en``, ``scan_mode``      Held at 0
func   ``scan_out[7:0]``               Held low inside the block, not timed
shift  ``rst_n``, ``presetn``          At most 40.0 ns from the pin, no hold check
shift  ``scan_en``, ``scan_mode``      Held at 1
=====  ==============================  =============================================

The worst port paths of run r20 at sign-off are listed below, from the
endpoint slacks of every corner, as written by ``make port-paths``. Every
port path is met. Where another path of the same check is the worst at
some corner, it has a row of its own, with a dash at the corners where it
is not the worst, and an output path names the other corner's port in
parentheses. The figures are endpoint slacks, so a port path to an
endpoint whose worst path starts at a register is not listed.

====================  ========================================================  =======  =======  =======
Check                 Worst port path                                           Slow     Typical  Fast
                                                                                (ns)     (ns)     (ns)
====================  ========================================================  =======  =======  =======
func output setup     ``pix_ready``                                             +2.142   +2.394   +2.523
func output hold      ``apb_pslverr``                                           +0.352   +0.184   +0.107
func input setup      ``rec_tready`` to the gate of ``u_rec_fifo.u_hold_gate``  +0.958   -        -
func input setup      ``pix_data[16]`` to ``u_pix_in.port_data[16]``            -        +1.904   +2.216
func input hold       ``apb_paddr[2]`` to ``u_cdc.cmd_kind[1]``                 +0.391   +0.216   +0.114
func input recovery   ``presetn`` to ``u_pclk_reset.second_stage``              +20.539  +20.249  +20.088
shift output setup    ``scan_out[6]``                                           +28.074  +28.708  +29.063
shift output hold     ``apb_pslverr``                                           +0.352   +0.184   +0.107
shift input setup     ``apb_paddr[10]`` to the gate of ``u_apb.u_rdata_gate``   +22.867  +25.661  +27.237
shift input hold      ``scan_in[3]`` to ``u_emit.record[22]``                   +0.338   +0.167   +0.075
shift input recovery  ``presetn`` to ``u_apb.rdata[24]``                        +37.122  +38.221  -
shift input recovery  ``presetn`` to ``u_apb.rdata[21]``                        -        -        +38.836
====================  ========================================================  =======  =======  =======

6. Resets and test mode
=======================

Each clock domain has its own reset, and either can be asserted alone. The
rules at the pins are listed below. The outcome of each reset for the traffic
in flight is given in the Yalu-SEG specification, section 9, and the Yalu-SEG
interface, section 7.

===========  =====  ================================  ==================================
Pin          Clock  Assertion and release             Rule for the chip
===========  =====  ================================  ==================================
``rst_n``    clk    Sampled by two flops. The reset   Low for at least three ``clk``
                    is asserted at the second rising  cycles with ``clk`` running
                    edge after the pin falls and
                    ends at the second rising edge
                    after it rises. ``pix_ready``
                    rises at the third edge.
``presetn``  pclk   Asserted asynchronously and       Released at any time, because the
                    released after two ``pclk``       synchronizer resolves the release
                    edges
===========  =====  ================================  ==================================

After ``rst_n`` rises, and after power-up, the pixel input accepts and
discards beats up to the first beat with ``pix_eof`` that arrives once the
``pclk`` side has sent MIN_AREA again (Yalu-SEG interface, section 2). A
record receiver must drop a partial record when ``rst_n`` is asserted, which
it does if it shares ``rst_n``. After a ``presetn`` reset software must write
MIN_AREA again (Yalu-SEG interface, section 7). If that reset cancelled the
resend of MIN_AREA after a ``clk`` reset, this write also restarts
labeling.

The test pins must be set by mode as listed below. While ``scan_mode`` is
high the clock gates are open and the reset synchronizers pass ``rst_n`` and
``presetn`` straight to the flops, so both pins must stay high while shifting.

==========  ===========  =============  ===========================  ========================
Mode        ``scan_en``  ``scan_mode``  Clocks                       ``scan_out``
==========  ===========  =============  ===========================  ========================
Functional  0            0              ``clk`` 8.70 ns, ``pclk``    Low
                                        20.0 ns, asynchronous
Shift       1            1              Both 40.0 ns                 Chain tails
Capture     0            1              Not constrained              Low
==========  ===========  =============  ===========================  ========================

Capture is not a mode of the constraints, so sign-off does not time it.

7. Scan chains
==============

The eight chains do not mix clocks and do not end on the first stage of a
synchronizer (Yalu-SEG specification, section 9). Each tail leaves through an
AND gate with ``scan_en``, so ``scan_out`` is low outside shift.

The 7012 scan flops of run r20 stand on the 8 chains listed below. The
length is the sum of the distances between neighbouring flops in x and y.

=====  =====  =====  ==========  ===========  ===========
Chain  Clock  Flops  Scan input  Scan output  Length (um)
=====  =====  =====  ==========  ===========  ===========
0      clk    960    scan_in[0]  scan_out[0]  27391
1      clk    962    scan_in[1]  scan_out[1]  27501
2      clk    963    scan_in[2]  scan_out[2]  32233
3      clk    961    scan_in[3]  scan_out[3]  32893
4      clk    961    scan_in[4]  scan_out[4]  32295
5      clk    961    scan_in[5]  scan_out[5]  34787
6      clk    961    scan_in[6]  scan_out[6]  32294
7      pclk   283    scan_in[7]  scan_out[7]  12994
=====  =====  =====  ==========  ===========  ===========

A load of the longest chain takes 963 shift cycles, or 38.5 us at 40 ns.

8. Timing model
===============

The timing model is a Liberty view of the block for each corner, written by
``flow/stages/views.tcl`` in a session of its own for each corner. It is
taken from the final database with the finish stage's parasitics of that
corner and the func constraints with ``scan_en`` and ``scan_mode`` held at 0.
The corners are listed below. Wire resistance is nominal at every corner.

=========  ============================  ===========================  ================
Corner     Cell library                  SRAM library                 Wire capacitance
=========  ============================  ===========================  ================
slow       ``slow_1p08V_125C``           ``slow_1p08V_125C``          1.12 x nominal
typical    ``typ_1p20V_25C``             ``typ_1p20V_25C``            nominal
fast       ``fast_1p32V_m40C``           ``fast_1p32V_m55C``          0.88 x nominal
=========  ============================  ===========================  ================

In run r20 the slow, typical and fast SPEF carry 773.67, 690.77 and
607.88 pF of capacitance in all, 1.12 and 0.88 times the typical.

The SRAMs have views of their own at every corner, so no timing figure
rests on a typical-only SRAM model. The fast SRAM view is characterized at
-55 C, while the cells are at -40 C, because the PDK has no other fast SRAM
view.

The constraints carry 5% on-chip variation (0.95 early and 1.05 late on cell
and net delays), 0.26 ns setup and 0.05 ns hold uncertainty. OpenROAD's
``write_timing_model`` sets the derates aside while it measures the arcs, and
the uncertainty does not enter them either. The chip's timing must therefore
apply its own 5% derate and uncertainty to the arcs of the model. What the
model leaves out is listed below.

==============================  ================================================
Left out                        Where it is covered
==============================  ================================================
Register-to-register paths      Sign-off of the block
inside the block
``clk`` to ``pclk`` crossings   Bounds of the func constraints, signed off in
                                the block
Shift mode                      The shift constraints, signed off in the block
                                (section 5)
On-chip variation and clock     The chip's own derate and uncertainty on the
uncertainty                     model arcs
Port drivers and loads          The model arcs are tables over input slew and
                                output load, and the chip's own apply
Crosstalk                       Not analysed, in the block or in the model
==============================  ================================================

The clock insertion delay is folded into the arcs of the model, so the
latencies of section 4 must not be added to the model's clock pins again.

Each model is checked against the flat block of its corner at every port
with the func constraints. The largest differences of run r20 are listed
below as model slack less flat slack, so a positive figure means that the
model reads the port better than the flat block.

=========  ==========================  ===========================  ========================
Corner     Setup, clocked ports (ns)   Setup, bounded ports (ns)    Hold (ns)
=========  ==========================  ===========================  ========================
slow       +0.312 (``apb_paddr[4]``)   +1.633 (``rst_n``)           +0.221 (``rec_tready``)
typical    +0.192 (``apb_paddr[4]``)   +0.944 (``rst_n``)           +0.125 (``rec_tready``)
fast       +0.123 (``apb_paddr[11]``)  +0.567 (``rst_n``)           +0.073 (``rec_tready``)
=========  ==========================  ===========================  ========================

The model is optimistic at every timed input, for setup and hold, and on
output setup. It is pessimistic only on output hold, by up to 0.089 ns at
the slow corner (``rec_tlast`` and twelve ``rec_tdata`` bits). The bounded
ports (``rst_n``, ``presetn`` and ``scan_in[7:0]``) carry no hold check in
either view. Port paths with less slack than the differences above must
therefore be timed flat, from ``yalu_seg.v``, the SPEF of the corner and the
func constraints.

9. Open items
=============

On extraction the routed block of run r20 reads -0.153 ns of setup slack at
the slow corner and +0.057 ns of hold slack at the fast corner. The ECO
stage repairs setup in its first round, and sign-off finds +0.200 ns of
setup and +0.057 ns of hold slack on the final block. Its worst register
clock pin has a slew of 46.7 ps at the typical corner, with none over
150 ps.

The RC correlation is missed in both halves. Each layer is judged on the
lengths that the estimate on global routes itself uses, including the stub
from each pin to its gcell centre (3.71 um a cell pin in run r20). On those
lengths Metal2 reads 70.5% above extraction.

The items still open in run r20 are listed below with their effect on
integration. They come from the block's pending list, the notes of the
sign-off run and the open items of the Yalu-SEG README.

==========================  ========================================  ==================================
Item                        Run r20                                   Effect on integration
==========================  ========================================  ==================================
RC correlation, layers      Metal2 estimated at 230.20 pF against     None outside the block, because
                            134.98 pF extracted (+70.5%), Metal4 at   sign-off times the block from its
                            131.96 pF against 140.82 pF (-6.3%),      own extraction
                            TopMetal1 at 8.34 pF against 7.91 pF
                            (+5.5%), the other layers within 2.1%
RC correlation, endpoints   1 of the 500 worst setup endpoints        None outside the block, because
                            before the ECO differs from extraction    sign-off times the block from its
                            by more than 0.25 ns (0.381 ns)           own extraction
Label write limit           The seven-cycle limit is not held in      Functional, seen at the ports only
                            four cases of the Yalu-SEG design         as longer stalls of ``pix_ready``.
                            review, section 2. Once the label table   Records of a frame with too many
                            is full, timing decides which runs take   components depend on timing.
                            the overflow label.
Control mutant 111          Survives sign-off's mutant run. It        None, because the mutant cannot
                            reloads the held command data of          change a port
                            ``yalu_classify`` on every command,
                            which changes only the map SRAM's data
                            pins while no write takes place
                            (Yalu-SEG design review, section 2).
Label capacity              The workload run and the committed cases  None for this block, which is built
                            run at ``LABELS`` 128 only. The close     with ``LABELS`` 128
                            limit at larger capacities rests on a
                            measurement, not on a bench run
                            (Yalu-SEG specification, section 1).
Liberty model derate        The model carries no OCV derate           The chip's timing must apply its
                            (section 8).                              own 5% derate and uncertainty to
                                                                      the model arcs
Antenna on the GDS          Two nets stand between 200 and 220 on     A chip check as strict as the
                            the strict check (section 1).             block's will list both nets
==========================  ========================================  ==================================
