=============================
First units through placement
=============================

These runs take the committed decoder, sequencer, lanes and Newton unit, with
the top level as it stands, through synthesis and placement. The FIFO and the
formatter were still port stubs, so our stand-ins took their place. The
crossing constraints name the stand-in FIFO's registers
(``u_fifo.u_sync_*.stage1*``, ``u_fifo.mem*``) until the real FIFO lands.

Cells per unit
==============

Synthesis met 7.142 ns by its own estimate, with 0.06 ns to spare, at 56,288
cells and 7,777 flops. ``tools/unit_cells.py`` gives:

============= ========
Unit             Cells
============= ========
u_fifo            2390
u_decoder         1563
u_sequencer       2315
u_lane0          17730
u_lane1          17294
u_newton         10461
u_formatter       1674
top level         2861
total            56288
============= ========

The FIFO and formatter rows are the stand-ins'. Synthesis put 1,340 clock
gates in front of 6,460 register bits, so 91.8% of the flops sit behind a
gate, against 92% required. 603 of the 638 ungated flops are the FIFO's, in
the fabric domain (see ``flow_bringup.rst``).

The planned size was 31,000 cells. Each lane is 17,500 cells, of which its
32-entry register file and two multiplier stages are most.

Placement
=========

Both runs used the planning outline of 2012 x 1341 um and passed the
floorplan check on everything but utilization:

::

  FAIL  utilization: 69.6% (cells 1039129 um2, macros 720142 um2, core less keep-out 2527906 um2), planned 53% +- 3
  PASS  capture registers: 739 read-data registers, 0 beyond 100 um of their pin
  PASS  scan chains: chains of [596, 1026, 1026, 1026, 1026, 1026, 1026, 1025], 7777 of 7777 flops stitched, 0 without scan
  PASS  synchronizer order: 10 synchronizer stages, 0 not followed by their second stage

The early sign-off run (``make early``) passed lock, sdc, constrained and
exceptions on the placed DEF of units-2.

In units-1, ``scan_en`` had no timing in the flow, and repair built its tree
for fanout alone: 1,800 buffers in 31 levels. units-2 gives ``scan_en`` a
bound of half a core period in ``constraints/flow.sdc`` only, which the
sign-off modes do not read, since there the pin is held by case analysis.

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk WNS (ns)
     - core_clk TNS (ns)
     - fabric_clk WNS (ns)
     - ``scan_en`` buffers / levels
   * - units-1
     - -0.297
     - -7.8
     - 0.000
     - 1,800 / 31
   * - units-2
     - -0.263
     - -1.1
     - 0.000
     - 1,836 / 16

units-2 was repeated from the committed RTL with the final hooks and gave
the same figures to the last digit.

The three worst ``core_clk`` paths of units-2 are the second multiplier stage
of lane 1 (``m2_term[27]`` to ``u_multiplier.product[62]``, -0.263 ns) and the
Newton multiplier (``mul_b[8]`` to ``u_mul.low[43]``, -0.238 ns). Placement
does no timing repair, which starts after the clock tree. ``vtx_data[8]``
meets its output budget with 1.602 ns to spare.

Outline
=======

At 53% the free core must be (cells + macros) / 0.53. With the synthesized
cell area of 868,599 um2 that is 2,997,625 um2, and with the keep-out's
54,056 um2 a 3:2 core of 2139 x 1426 um, or a die of about 2175 x 1461 um.
With the placed cell area, which includes the port and repair buffers, it is
about 2284 x 1534 um. The outline stays at the planning values until the FIFO
and the formatter land.

Layout
======

A picture of the flops by unit shows lane 1 between the north row and the
input buffers and lane 0 between the south row and the input buffers and
scratch bank, as planned. Three units stand elsewhere than the plan says:

* the sequencer lies south of ``u_scr_bank0``, away from the microcode
  store, whose pins face north,
* the formatter lies around ``u_obuf_hi`` rather than between the two output
  buffer halves,
* the decoder lies beside the FIFO at the west edge, not at the east end of
  the input buffers.

None of them is on a failing path yet. Moving the scratch bank of lane 0 off
the centre, or fencing the sequencer, are to be judged at the next
placements.

Not checked
===========

The clock tree, routing, hold and the shift mode after the tree are not run
yet. The band in front of each pin edge is not kept free of multiplier logic,
and the check does not look for it, since flat synthesis leaves the
multiplier's gates without their unit's name.
