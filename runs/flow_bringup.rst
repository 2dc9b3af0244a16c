=================
Flow bring-up run
=================

The units were still port stubs, so the flow was built on stand-ins of our own
for the FIFO, decoder, sequencer, lanes, Newton unit and formatter, with the
real top level, SRAM wrappers, clock gates and synchronizers. The stand-ins
kept the port lists and had about the planned register count. They are not
part of the repository.

Clock gating
============

The first syntheses put in no clock gate at all. A small case showed the
cause: synthesis gates no register whose enable comes from a register with an
untimed clear, and the reset bypass of ``tnl_reset_sync`` puts the reset ports
and ``test_mode`` on every clear. The synthesis script now times those pins
like data inputs for synthesis alone, with ``test_mode`` on the core clock and
the two clocks grouped. An input timed to both clocks counts as untimed there,
so the fabric registers stay ungated. ``tools/README.rst`` holds the details.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Clock gates
     - Gated bits
     - Flops behind a gate
   * - functional constraints as they are
     - 6 (the RTL's own)
     - 0
     - 84.0%
   * - reset pins and ``test_mode`` timed for synthesis
     - 1,037
     - 5,002
     - 91.8%

Power grid
==========

With horizontal Metal5 straps in the core grid, pdngen stopped
(``[ERROR PDN-0179] Unable to repair all channels``) after
warnings such as ``Remaining channel (1798.08, 120.74) - (1994.40, 143.86) on
Metal1 for nets: VDD``, all east of a macro. Narrower straps and straps over
the rails gave the same. The core grid now has Metal1 rails and TopMetal1
straps only, and the Metal5 straps lie in a macro grid over each SRAM, where
they cross the Metal4 supply bars. 16 stacked vias next to ``u_obuf_hi`` are
left out (``PDN-0110``), with their straps joined elsewhere.

Capture registers
=================

The first placements left 67 SRAM read-data registers up to 237 um from their
pins, pulled towards the lanes. ``capture_place.tcl`` now puts every flop up
to two gates behind an ``A_DOUT`` pin just outside the halo in front of it
after global placement, and detailed placement legalizes them: 0 of 679
beyond 100 um.

Timing
======

The worst path (-1.468 ns) was a one-cycle 32 x 32 product in the stand-in
Newton unit, which says nothing of the real unit. ``fabric_clk`` met.
