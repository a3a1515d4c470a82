.. ============================================================================
.. m1_inspection_frames.rst
.. Line periods of inspection frames at several label capacities
.. ============================================================================

=================================================================
m1: line periods of inspection frames at several label capacities
=================================================================

1. Question
===========

The Yalu-SEG specification, section 1, limited inspection frames to 40
closed components a line end for every allowed ``LABELS``, and gave the
cost of a beat with two possible unions as two input cycles. Both figures
had been measured at ``LABELS`` 128 only. Measurement m1 gives the line
periods of frames at the limits for ``LABELS`` 128 to 255 and the cost of
beats with two possible unions side by side.

2. Method
=========

``runs/frames/measure.py`` writes each frame with the case writer and the
reference model of the repository (``model/``), builds the top-level
testbench with Verilator on the RTL of commit e907511 once for each
``LABELS`` value, and runs run workload on it, which checks every record and
counter against the model. The copies under ``build/frames`` differ from the
committed RTL and testbench only in the ``LABELS`` default of ``yalu_seg``
and in two added testbench lines: a ``+unpaced`` plusarg that offers lines
back to back, and a print of each interval between first beats. A paced
run offers one line every 576 cycles, as the workload run does.

The frames are these:

* Seed frames: 24 lines of 512 beats, ``pix_eol`` on beat 511, threshold 50
  and 200 in every column, MIN_AREA 1, three frames a run. Line 0 has 14
  bars of 12 columns at columns 40z+4 to 40z+15; the lines below up to the
  second-last have foreground at alternate columns of each bar's span (odd
  columns in odd lines), so that each such line has 28 beats with two
  possible unions in 14 adjacent pairs and makes no union. Every line but
  the last two has N single seeds at columns 4(152 + 8k) + 1, 16 columns
  further right in odd lines, each closed at the next line end; the
  second-last line has N - 14, so the frame end closes N components too.
  Runs named ``seeds`` leave the bars out, and those at ``LABELS`` 128 and
  200 start the seeds at column 33.
* Union frames: four lines, two frames a run. Line 1 has 28 beats with two
  possible unions (pixels at columns 4b+1 and 4b+3 under pixels at 4b, 4b+2
  and 4b+4), 16 beats apart or in 14 adjacent pairs.

3. Results
==========

The table below is the output of ``python3 runs/frames/measure.py --jobs 3``
(runs/excerpts/m1_frames.txt). A line period is the interval between the
first beats of a line and the next. The mean is ``bench_line_cycles``, the
mean over all lines of the run; a line period above 576 in a paced run means
that the input falls behind.

==========================  ======  ========  ======  ===  =====================================
Run                         LABELS  Offered   Mean    Max  Line periods (cycles x lines)
==========================  ======  ========  ======  ===  =====================================
bars_40_128                 128     paced     576.00  576  576x71
bars_40_200                 200     paced     576.00  576  576x71
bars_40_240                 240     paced     576.00  576  576x71
bars_41_240                 240     paced     578.76  580  570x2 576x17 580x52
bars_40_244                 244     paced     576.00  576  576x71
bars_40_245                 245     paced     576.06  577  570x2 576x53 577x16
bars_39_245                 245     paced     576.00  576  576x71
bars_40_248                 248     paced     578.76  580  570x2 576x17 580x52
bars_39_248                 248     paced     576.00  576  576x71
bars_40_255                 255     paced     585.07  587  570x2 576x8 582x3 587x58
bars_39_255                 255     paced     577.86  579  570x2 576x20 578x3 579x46
bars_38_255                 255     paced     576.00  576  576x71
seeds_40_255                255     paced     583.93  587  570x2 576x15 579x2 584x1 587x51
seeds_39_255                255     paced     576.38  579  570x2 576x55 578x3 579x11
seeds_38_255                255     paced     576.00  576  576x71
seeds_54_128                128     paced     576.00  576  576x71
seeds_55_128                128     paced     577.32  580  570x2 576x42 578x1 580x26
seeds_45_200                200     paced     576.00  576  576x71
seeds_46_200                200     paced     577.32  580  570x2 576x42 578x1 580x26
b2b_bars_40_128             128     b2b       555.27  560  518x8 560x63
b2b_bars_40_255             255     b2b       583.11  587  518x4 587x67
b2b_seeds_40_128            128     b2b       518.00  518  518x71
b2b_seeds_45_128            128     b2b       518.00  518  518x71
b2b_seeds_50_128            128     b2b       538.76  540  518x4 540x67
b2b_seeds_53_128            128     b2b       561.41  564  518x4 564x67
b2b_seeds_55_128            128     b2b       576.51  580  518x4 580x67
b2b_empty_128               128     b2b       518.00  518  518x7
b2b_unions_separate_128     128     b2b       534.00  574  518x5 574x2
b2b_unions_paired_128       128     b2b       530.00  560  518x5 560x2
==========================  ======  ========  ======  ===  =====================================

4. Reading
==========

Every line that follows a line end closing N components takes
max(518, ``LABELS`` + 8N + 12) cycles offered back to back, and
max(576, ``LABELS`` + 8N + 12) paced, whether or not the line has beats with
two possible unions: 587 for N = 40 at ``LABELS`` 255, 580 for 55 at 128,
46 at 200, 41 at 240 and 40 at 248, 577 for 40 at 245. The sweep takes
about ``LABELS`` + 8N + 5 cycles (Yalu-SEG specification, section 3), and
beat 511 of the next line waits for it. A line period of 576 therefore
holds exactly when ``LABELS`` + 8N + 12 <= 576, that is for
N <= (564 - ``LABELS``) / 8 rounded down: 54 at ``LABELS`` 128, 45 at 200,
40 at 240 and 244, 39 at 245 and 248, 38 at 255. The limit of 40 holds up to
``LABELS`` 244.

The first line of a frame that follows a frame end closing 40 components
takes 587 cycles at ``LABELS`` 255 offered back to back (518 at 128). The
two paced periods of 570 cycles in each failing run belong to the second
lines of the second and third frames, which follow a line end that closes
nothing, so that the input catches up part of its lag there.

A beat with two possible unions costs the input up to two cycles: 28 such
beats 16 beats apart add 56 cycles to an empty line (574), and the same
beats in 14 adjacent pairs add 42 (560), so two adjacent beats cost three.

5. Changes
==========

The Yalu-SEG specification, section 1, limits the closes of a line end to 40
and to (564 - ``LABELS``) / 8 where that is fewer, states the cost of beats
with two possible unions as up to two cycles, and gives the line periods of
this measurement. Section 13 notes that the workload run and the committed
cases run at ``LABELS`` 128 only. Rows 14, 18 and 39 of the design review
give their sweep figures at ``LABELS`` 128 and the close bound for any
capacity. Runs bars_40_244 and bars_40_245 show that the bound holds to
the cycle: a bound of (559 - ``LABELS``) / 8 would refuse 40 closes at
``LABELS`` 240 to 244, where the line period stays 576.
