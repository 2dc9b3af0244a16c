============================
Core clock tree, release 1.2
============================

The breakdown of release 1.1 (run record on the power breakdown) put 4.32 mW
of every run's power into the 359 buffers above the root gates, 303 of them on
branches that serve only the free sinks. The tree step had built 28 to 35
levels and 3.0 to 3.2 ns of latency at the slow corner: it spaced buffers at
most 151 um apart, sized them for a slew near 85 ps, and padded the shallow
branches (SRAM pins, read flags, the read-capture gates and the free flops)
to the latency of the unit subtrees. We kept the tree balanced over every
register and macro pin, because every path between units and the SRAMs is
timed against that (Design review, G1 and G2), and took levels, wire
capacitance and cell size out of it. The physical design document describes
the resulting tree.

Each idea was judged at the tree step on the placed database, with the tree
step's report and a power estimate on estimated wires with the activity of
release 1.1's own runs (the idle and workload clock power of the timer's
``Clock`` group). Estimates compare settings on one placement only; the
routed figures are below.

Experiments
===========

Rows 1 to 5 ran on the placement of release 1.1, rows 6 to 14 on the
placement of the release 1.2 netlist with the kit's via resistances. The
reference of rows 1 to 5 is the 1.1 tree at 5.03 mW idle and 15.2 mW under
load; that of rows 9 to 14 is row 9.

.. list-table::
   :header-rows: 1

   * - Run
     - Change at the tree step
     - Buffers on ``core_clk``
     - Levels
     - Latency, slow (ns)
     - Skew (ps)
     - Clock power, idle / workload (mW)
     - Outcome
   * - 1.1
     - buffers 151 um apart (stock spacing), skew 150 ps
     - 2,636
     - 28 to 35
     - 3.03 to 3.23
     - 206
     - 5.03 / 15.2
     - reference
   * - 1
     - ``-no_insertion_delay``
     - 2,257
     - 15 to 43
     - up to 4.66
     - 2,226
     - not estimated
     - rejected: the subtrees behind the gates go unbalanced
   * - 2
     - buffers up to 400 um apart
     - 1,978
     - 17 to 20
     - 2.28 to 2.45
     - 167
     - 2.69 / 12.0
     - better
   * - 3
     - 400 um, root beside the sequencer instead of the die centre
     - 1,198
     - 14 to 18
     - 2.65 to 2.82
     - 174
     - 3.04 / 12.7
     - worse than 2: the free sinks lie all round the die
   * - 4
     - 800 um
     - 1,110
     - 8 to 10
     - 1.85 to 2.07
     - 214
     - 2.43 / 11.8
     - over the skew aim
   * - 5
     - 600 um
     - 1,124
     - 9 to 11
     - 1.93 to 2.07
     - 142
     - 2.36 / 12.0
     - taken (ee015de)
   * - 6
     - 600 um, SRAM-side pins 0.5 ns early by latency built as skew
     - not counted
     - not counted
     - 2.38 to 2.97
     - 589
     - not estimated
     - rejected: every other sink came 1 ns later instead
   * - 7
     - 600 um, upper clock nets on Metal4 and Metal5
     - 1,147
     - not counted
     - 1.97 to 2.18
     - 208
     - 2.25 / 10.6, against 2.83 / 11.4 without
     - taken (ee015de)
   * - 8
     - as 7, each SRAM's clock pins behind a delay cell and two buffers
     - 2,004
     - not counted
     - 1.91 to 2.58
     - 666
     - 2.61 / 11.0, against 2.27 / 10.6 without
     - rejected: the SRAMs came 0.5 ns late
   * - 9
     - as 7, slew aim 200 ps
     - 1,048
     - not counted
     - 1.87 to 2.09
     - 216
     - 1.90 / 9.46
     - taken (7031e2b)
   * - 10
     - as 7, slew aim 300 ps
     - 961
     - not counted
     - 2.05 to 2.28
     - 226
     - 1.85 / 9.18
     - small gain over 9, slews near 300 ps
   * - 11
     - as 9, cluster drivers ``buf_4`` only
     - 1,134
     - not counted
     - 1.87 to 2.12
     - 247
     - 2.09 / 9.70
     - worse
   * - 12
     - as 9, cluster drivers ``buf_2`` or ``buf_4``
     - 1,177
     - not counted
     - 2.46 to 2.71
     - 246
     - 1.76 / 8.97
     - 0.6 ns more latency for 0.14 mW
   * - 13
     - as 12, clusters at most 80 um across
     - 2,669
     - not counted
     - 2.18 to 2.42
     - 241
     - 1.97 / 10.3
     - worse
   * - 14
     - as 10, cluster drivers ``buf_2`` to ``buf_8``
     - 1,084
     - not counted
     - 2.13 to 2.40
     - 276
     - 1.70 / 8.65
     - not taken: 276 ps of skew and 300 ps slews for 0.2 mW

Every run repaired setup and hold after the tree as the flow does. The
slow-corner timing after that repair was read for rows 2, 4, 5, 9 and 10 and
met everywhere; rows 11 to 14 were judged on power, skew and latency alone. Two changes outside the tree step
were tried on the way and dropped. A clock gate in front of each SRAM fails
the testbench, which accepts only the root and FIFO entry gates as gate
cells (every run stopped at its first check). Holding the SRAM read and
write enables low outside an access removed the macros' idle clock energy,
but the timer priced the accesses from independent pin probabilities and
lost about 3 mW of access power from the workload (Design review, G7).

Before and after
================

Routed layouts at the slow corner, from ``make clock-tree-report`` (the
router's extraction) for release 1.1 (dda6059) and 1.2 (7031e2b). Latency and
skew are over the register and macro clock pins of each part.

.. list-table::
   :header-rows: 1

   * - Part
     - 1.1 buffers
     - 1.1 latency (ns), skew (ps)
     - 1.2 buffers
     - 1.2 latency (ns), skew (ps)
   * - trunk above the root gates (free flops and SRAM pins)
     - 359 (85 ``buf_1``, 25 ``buf_2``, 21 ``buf_4``, 182 ``buf_8``, 40 ``buf_16``, 6 inverters)
     - 3.171 to 3.395, 224
     - 62 (12 ``buf_1``, 9 ``buf_2``, 15 ``buf_4``, 19 ``buf_8``, 7 ``buf_16``)
     - 1.968 to 2.116, 149
   * - behind the read-capture gates on the trunk
     - 174
     - 3.188 to 3.409, 221
     - 70
     - 2.126 to 2.322, 196
   * - ``u_cg_decoder``
     - 97
     - 3.271 to 3.344, 73
     - 39
     - 2.127 to 2.306, 179
   * - ``u_cg_sequencer``
     - 219
     - 3.203 to 3.324, 120
     - 118
     - 2.077 to 2.267, 190
   * - ``u_cg_lane0``
     - 744
     - 3.207 to 3.491, 285
     - 261
     - 2.104 to 2.294, 189
   * - ``u_cg_lane1``
     - 560
     - 3.147 to 3.293, 145
     - 237
     - 2.011 to 2.265, 254
   * - ``u_cg_newton``
     - 245
     - 3.231 to 3.346, 115
     - 147
     - 2.046 to 2.240, 194
   * - ``u_cg_formatter``
     - 239
     - 3.225 to 3.329, 104
     - 115
     - 2.088 to 2.270, 182
   * - all 6,079 register and macro pins
     - 
     - 3.147 to 3.491, 344
     - 
     - 1.968 to 2.322, 354

The root gates' clock pins arrive at 1.31 to 2.31 ns in 1.1 and at 0.91 to
1.38 ns in 1.2. The worst clock-tree slew from ``make check-clock-slew``
(every pin of the tree, the sign-off's extraction of each build):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - 1.1 (ps)
     - 1.2 (ps)
   * - ``core_clk``, slow
     - 183.2
     - 262.8
   * - ``core_clk``, typical
     - 123.5
     - 186.1
   * - ``core_clk``, fast
     - 82.2
     - 161.0
   * - ``fabric_clk``, slow
     - 140.2
     - 313.3
   * - ``fabric_clk``, typical
     - 96.4
     - 213.1
   * - ``fabric_clk``, fast
     - 65.6
     - 148.4

The limit is 1 ns in the constraints and 476 ps at the SRAM clock pins in
the kit's Liberty, which the sign-off's ``electrical`` check judges.

Idle power: three attempts
==========================

Idle standard-cell power must be at most half of 1.1's (2.85 mW) and at most
8% of full load. Each attempt is a routed layout with the own power runs.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Idle cells (mW)
     - Full-load cells (mW)
     - Idle share
   * - release 1.1
     - 5.693
     - 41.009
     - 13.9%
   * - 1: buffers up to 600 um apart, Newton load enables (first layout)
     - 3.511
     - 30.977
     - 11.3%
   * - 2: and the upper clock nets on Metal4 and Metal5 (ee015de)
     - 2.993
     - 30.354
     - 9.9%
   * - 3: and a slew aim of 200 ps (7031e2b)
     - 2.589
     - 28.981
     - 8.9%

The first layout also held the SRAM read and write enables low outside an
access (G7), which moves macro power only, so its standard-cell figures
stand. The half of 1.1 is met from attempt 3 on. The 8% share is missed by
0.27 mW: rows 10, 12 and 14 above would take 0.05 to 0.2 mW off idle and
about as much again off the full load, and leave the share near 8.5%. What is
left in idle toggles by design while the clocks run: the trunk (1.30 mW, 0.99
of it for the free sinks that the testbench keeps ungated), the fabric tree
(0.39 mW), 150 free flops (0.73 mW) and the 65 read-capture gates on the trunk
(0.15 mW).
