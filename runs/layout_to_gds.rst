=====================
First layout to GDS
=====================

This run took all units from RTL to GDS and through a whole sign-off run. The
RTL is the list of ``design.json`` as it stood at 19:22, copied into
``build/flow/rtl``, with the clock gate for each FIFO entry. From synthesis
to the GDS the flow takes about two and a half minutes on eight threads:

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

The sign-off run (``build/signoff/full``) took about an hour, most of it in
the DRC decks.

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
most of the depth is balancing: the trunk from the root runs through over a dozen
buffers of fanout 1 or 2.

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

These rows before the ``scan_en`` row were timed with the repair that the
mistimed enable had driven. What stays over lies in gcells at SRAM edges that
hold one to five tracks of TopMetal1, a track or two over. The gate before
detailed routing lets up to 25 such gcells through, and detailed routing
then ended with no violation.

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

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells placed (no fill)
     - 1,081,999 um2, 52.8%
   * - cells final (no fill)
     - 1,130,422 um2, 54.2%
   * - global route wire
     - 6,267,040 um
   * - vias
     - 584,365
   * - router violations
     - 0
   * - slow-corner WNS, extracted, own report
     - 0.000 ns (``core_clk``), 0.000 ns (``fabric_clk``)
   * - clock gating share
     - 98.2% (7,995 of 8,145 flops)
