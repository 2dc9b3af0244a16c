=============
Layout to GDS
=============

These runs took all units from RTL to GDS and through whole sign-off runs.
The first two used the list of ``design.json`` as it stood at 19:22, with the
clock gate for each FIFO entry, copied into ``build/flow/rtl``. From
synthesis to the GDS the flow takes about two and a half minutes on eight
threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 11
   * - floorplan
     - 7
   * - placement
     - 17
   * - clock tree and repair
     - 21
   * - global routing and repair
     - 10
   * - detailed routing, antennas, fill cells
     - 20
   * - final report, GDS merge
     - 20

A whole sign-off run takes about 17 minutes for everything but the DRC,
whose two longest extra decks ran for over 90 minutes without ending.

Clock tree
==========

The tree builder spent 600 ps of skew on timing when unbounded, with 4,600
buffers and a latency of 2.3 to 2.9 ns. Bounding skew and holding the unit
root gates beside the sequencer gave, on one placement:

.. list-table::
   :header-rows: 1

   * - Skew bound (ps)
     - Root gates
     - Tree buffers
     - Levels
     - Skew (ps)
   * - none
     - movable
     - 4,627
     - 18 to 29
     - 656
   * - 150
     - movable
     - 2,348
     - 22 to 26
     - 144
   * - 150
     - fixed beside the sequencer
     - 3,957
     - 32 to 44
     - 227
   * - 120
     - fixed beside the sequencer
     - 3,930
     - 28 to 37
     - 200

The flow now bounds skew to 150 ps and starts the root gates beside the
sequencer without fixing them. On the final netlist ``core_clk`` got 2,228
buffers in 20 to 24 levels, 3.08 to 3.27 ns of latency and 189 ps of skew.
The count moves by a thousand buffers from one placement to the next, and
most of the depth is balancing: the trunk from the root runs through over a
dozen buffers of fanout 1 or 2.

After the tree, repair first met a miss of 4.1 ns on the test enables of the
clock gates. ``scan_en`` took its input delay from the tree's mean arrival,
so 2.6 ns of latency came off its bound of half a period. The repair then
removed 4,016 buffers and inserted 6,144, and left ``core_clk`` at -0.655 ns.
With the plain core clock on ``scan_en`` in the flow constraints it inserted
1,428 buffers and 378 hold buffers and met both clocks.

Global routing
==============

The layer adjustments from the kit's notes (Metal2 0.65, Metal3 0.5, 0.15
above) left 211 gcells over capacity after repair. The overflow lay at the
ends of the centre tier and in the channel between the microcode store and
the scratch bank of lane 0, where lane 0 reached a pocket east of the bank.

.. list-table::
   :header-rows: 1

   * - Change
     - Gcells over after repair
     - core_clk WNS at global route (ns)
   * - adjustments of the kit's notes
     - 211
     - -0.504
   * - Metal3 0.3
     - 39
     - -0.320
   * - Metal2 0.5
     - 31
     - -0.271
   * - scratch bank under the east end of the store
     - 11
     - -0.580
   * - Metal4 to TopMetal1 0.1
     - 2
     - -0.446
   * - constraints on ``scan_en`` mended, Metal5 0
     - 1
     - 0.000
   * - RTL of 19:22
     - 20
     - 0.000

The rows before the ``scan_en`` row were timed with the repair that the
mistimed enable had driven. What stays over lies at the corners and edges of
the SRAMs, a track or three at a time, and moves between 1 and 41 gcells with
any small change. Detailed routing cleared it in every run, so the gate before
detailed routing lets up to 50 gcells through, by 3 tracks at most, and fails
on the hundreds that real congestion gave.

Grid vias
=========

The first detailed route left 18 markers, all cut spacing and cut shorts of
VSS on TopVia1 beside ``u_obuf_hi``::

  violation type: Cut Spacing
    srcs: net:VSS
    bbox = (1507.4400, 1198.0500) - (1507.7850, 1198.4300) on Layer TopVia1

The VSS strap at 1506.75 to 1512.75 um ends 0.05 um west of the macro, and
the rail stack under it landed inside the 3 um TopVia1 array of the macro
grid's Metal5 strap. The router's own option to remove such vias does
nothing in our tool, so ``grid_vias.tcl`` removes the rail stacks there after
the grid is built (12 shapes), and the next route had no marker.

Stages
======

The first stage scripts removed the results of every later stage. make had
already looked at those files, so a later stage whose stamp had not changed
was taken as built and its stamp then failed on the missing database. Each
stage now removes only its own results, and the later stamps take the
constraints that each stage reads, so an unchanged database with changed
constraints still reruns.

First sign-off run
==================

The first whole run (``build/signoff/full``) judged the layout of the RTL of
19:22. All but the DRC decks ended within 17 minutes, and two of the extra
decks were still running after 90 minutes, so they were stopped. Its verdict
was FAIL, mostly on pending rows under which nothing failed any more:

.. list-table::
   :header-rows: 1

   * - Class
     - Result
   * - passed
     - lock, design, size, bench, coverage, structure, mutants, constrained,
       exceptions, sdc, goals
   * - passed but for a stale pending row
     - placement, macros, grid, routing, antenna, equiv, gatesim, power, ir,
       lvs, corners, parasitics, clocks
   * - timing
     - setup -0.231 ns at func/slow on 6 endpoints, slew 2.82 ns against
       2.507 ns on 3 pins of one net
   * - crossings
     - ``core_rst_n`` reaches the enables of 1,119 clock gates
   * - rtl
     - the RTL could not be read
   * - drc
     - not finished
   * - record
     - no ``runs/signoff.csv`` yet

Its figures: 44.6 mW, hold slack 0.057 ns, 39 cycles per vertex, 58,061
cells in synthesis::

  fail setup/func/slow_1p08V_125C: -0.2308 ns (at least 0), u_sequencer.u_issue.op_a_reg[4]$_DFFE_PP0P_/Q to u_lane0.operand_a[25]$_DFFE_PP_/D; 6 of 18440 endpoints miss, by 0.804 ns in all
  fail slew/func/slow_1p08V_125C: 3 pins over; worst _078282_/A2 2.82 ns (at most 2.507), _069401_/A 2.82 ns (at most 2.507)
  fail reset/core_rst_n: core_rst_n reaches clockgate$_1222.GATE, which is no flip-flop, core_rst_n reaches clockgate$_1223.GATE, which is no flip-flop, core_rst_n reaches clockgate$_1255.GATE, which is no flip-flop and 1116 more

The failing setup paths and the slew both come from weak gates (NAND4,
NOR4, A22OI of drive 1) on nets of 40 to 120 fF, which the estimates before
routing priced lower than extraction. Repairs now aim 20% below the slew
limit (``SLEW_MARGIN``). Keeping 0.15 ns of setup slack in hand as well
made the global route worse (-0.546 ns, 40 gcells over) and was dropped.

The crossing comes from synthesis. The clock control ORs the inverted core
reset into every root gate enable, so that every unit is clocked while the
reset is held. That reset is the synchronizer's output behind the test
bypass, and synthesis rewrites the bypass as ``core_rst_n & stage2``, since
``stage2`` is low whenever ``core_rst_n`` is. The raw port then reaches the
enables of the root gates and of the 1,113 gates behind them. Functionally it
is sound, because ``stage2`` holds the path low until the reset is released,
but the reset check is structural. The RTL must keep the reset out of the
enables. The clock control's enable registers now reset to ones in place of
the OR (commit 2b5df26), and the crossings check passes on the third
layout.

The rtl check could not read the RTL: its first reader left a ``$mem_v2``
cell without a model, and its second stopped at a signed constant in
``rtl/tnl_lane.sv:114``. ``make ci-equiv`` proves the placed netlist equal to
the RTL in its place.

The main DRC deck found 2,580 M2.b markers along the seam where ``u_ivb0``
and ``u_ivb1`` abutted, whose Metal2 stood 0.05 um apart, and 262 NW.b1
markers, 258 across that seam and 3 under the north row, where fill cells
ended 1.6 um from the SRAMs' n-wells (1.8 um required). The second layout
kept a 5 um seam between the input buffers and stopped rows 2 um short of
every macro.

Second layout
=============

The second layout added the seam, the cut rows and the slew margin, on the
same RTL. Its whole sign-off run (``build/signoff/full2``) ended OPEN, with
24 checks passed and the DRC's extra decks stopped after 45 minutes, so that
the third layout could be judged:

.. list-table::
   :header-rows: 1

   * - Check
     - Second layout
   * - drc
     - M2.b gone, 4 NW.b1 left under the north row and ``u_scr_bank0``
   * - slack
     - setup -0.205 ns at func/slow on 4 endpoints
   * - electrical
     - 303.5 fF against 300 fF on ``u_decoder.mtx_addr_q[4]``
   * - crossings
     - as in the first layout
   * - rtl, record
     - as in the first layout

The remaining NW.b1 markers lay between the SRAMs and the last row below
them, which ended 2.2 um short. A fill cell's n-well reaches 0.4 um past its
row and an SRAM's 0.2 um past its outline, which left 1.6 um. Rows now stop
4 um short of a macro above or below them.

The setup misses again ran through drive-1 gates on nets of 60 to 100 fF,
now in the operand selection of the sequencer. Global-route timing showed
them met. The sign-off extracts the slow corner with 12% more capacitance
than the platform's nominal figures, which the flow used, so the flow now
scales them by corner (``flow/layer_rc.tcl``), and its constraints keep every
slew under 1 ns, which sizes up such gates before routing.

Third layout
============

The third layout takes the committed RTL of 6b8ff2f, in which the clock
control resets its enable registers instead of ORing the reset into the
enables. It reached the GDS with no router violation, and 28 gcells over
capacity after global routing. A trial sign-off run on slack, electrical,
crossings and clocks passed all four, with 0.326 ns of setup slack and
0.081 ns of hold slack on the step before the rows were cut 4 um short.

Its whole sign-off run (``build/signoff/full3``) passed 27 checks, the DRC
among them: every deck, main and extra, found no marker. The latch-up deck
alone took 2 hours 10 minutes. The verdict was FAIL only because the pending
row for the DRC was still there, and rtl and record stay open::

  FAIL  drc          3 of 4 items passed, 7808 s
          fail pending/*: nothing fails under the pending row moraine_tnl:drc: remove the row
  SIGNOFF FAIL moraine_tnl (not signed off): 27 passed; failed: drc; open: rtl, record; not applicable: frozen, rebuilt, levels, faults

The setup slack is 0.426 ns, the hold slack 0.024 ns (shift mode at the fast
corner), and power 49.1 mW at 39 cycles per vertex. The row for the DRC is
removed.

At placement, with ideal clocks, the third layout reads -0.918 ns on the
sign-off's slow-corner capacitance, which ``report_timing.tcl`` now uses, and
-0.675 ns on the platform's nominal one, on the second stage of lane 0's
multiplier, against the placement bar of -0.357 ns. The settings of the
second layout had already placed the RTL of 2b5df26 at -0.914 ns
(``u_fifo.rd_bin`` to ``u_decoder.state``), against -0.343 ns without them.
Placement repairs no timing, and the tree and global-route repairs closed
these paths, but the placement bar is missed.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - Second layout
     - Third layout
   * - cells placed, no fill (um2)
     - 1,081,999 (52.8%)
     - 1,080,905 (52.8%)
     - 1,102,752 (53.4%)
   * - cells final, no fill (um2)
     - 1,130,422 (54.2%)
     - 1,140,456 (54.5%)
     - 1,184,515 (55.8%)
   * - ``core_clk`` tree buffers, skew (ps)
     - 2,228, 189
     - 4,202, 185
     - 4,256, 189
   * - global route overflow (gcells)
     - 20
     - 41
     - 28
   * - routed wire (um), vias
     - 4,910,800, 584,365
     - 4,980,586, 592,076
     - 5,164,027, 603,470
   * - router violations
     - 0
     - 0
     - 0
   * - sign-off setup slack, func/slow (ns)
     - -0.231
     - -0.205
     - 0.426
   * - sign-off hold slack (ns)
     - 0.057
     - 0.008
     - 0.024
   * - power (mW)
     - 44.6
     - 44.9
     - 49.1
   * - clock gating share
     - 98.2%
     - 98.2%
     - 98.2% (7,995 of 8,145 flops)

Not checked
===========

The shift mode is not searched for crossings. Density is not checked by the
DRC run. The rtl check cannot read the RTL, and ``make ci-equiv`` stands in
for it. ``runs/signoff.csv`` is not written, since recording takes a whole
run of its own.
