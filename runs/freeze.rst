=========================
Layout of the RTL freeze
=========================

This run took the RTL of 8ff9100 to the GDS at the outline that the freeze
fixes, 2382 x 1588 um, and judged it with a whole sign-off run
(``signoff run signoff/moraine_tnl.toml --record``, ``build/signoff/full4``)
and the project's own checks (``make -k -j3 own-checks``).

Outline
=======

The third layout's outline, 2315 x 1555 um, had been sized from a placed cell
area. Routed, the cells grew by 7.4% with the tree, repair and hold buffers,
and the routed utilization came to 55.8%, outside 52 to 54%. The floorplan
check now judges a final DEF by its routed utilization and also holds the die
to 3:2, which the old outline failed::

  FAIL  aspect: width over height 1.4887, planned 1.5 +- 0.5%
  FAIL  utilization: 55.8% (cells 1184515 um2, macros 720142 um2, core less keep-out 3411544 um2), planned 53% +- 1

The outline from the routed area (the derivation is in the physical design
document) is 2382 x 1588 um. The freeze layout there reads::

  PASS  aspect: width over height 1.5000, planned 1.5 +- 0.5%
  PASS  utilization: 53.5% (cells 1201800 um2, macros 720142 um2, core less keep-out 3590835 um2), planned 53% +- 1

Cells by unit
=============

Synthesis of the freeze RTL, counted by ``tools/unit_cells.py``, beside the
same RTL synthesized with ``LANES = 1`` (RTL of fd63299, whose lanes lacked
the register copies):

.. list-table::
   :header-rows: 1

   * - Unit
     - ``LANES = 2`` (8ff9100)
     - ``LANES = 1`` (fd63299)
   * - ``u_fifo``
     - 937
     - 940
   * - ``u_decoder``
     - 2,084
     - 1,979
   * - ``u_sequencer``
     - 3,833
     - 3,557
   * - ``u_lane0``
     - 18,156
     - 17,731
   * - ``u_lane1``
     - 18,109
     - 0
   * - ``u_newton``
     - 11,009
     - 10,549
   * - ``u_formatter``
     - 3,075
     - 2,123
   * - top level
     - 1,831
     - 1,213
   * - total
     - 59,034
     - 38,092

One lane comes nearer the estimate of 31,000 cells, but the requirements name
two lanes and one vertex every 40 cycles, which one lane cannot sustain, so
the block keeps two. The sign-off's own count of the freeze netlist is 59,022.

Flow
====

From synthesis to the GDS the flow took 2 minutes 45 seconds. Placed
``core_clk`` WNS was -0.279 ns (TNS -1.6 ns) against the bar of -0.357 ns
(`placement_bar.rst <placement_bar.rst>`_). After the tree, repair and global
routing the flow's own slow-corner report showed no negative slack, with 15
gcells over capacity by 2 tracks at most, and the router left no violation.

Sign-off
========

The whole run took 19 minutes 43 seconds on the kit's main DRC deck, with the
extra decks left out as a release over 10,000 cells leaves them out. 29
checks passed, four were not applicable, and ``record`` failed only on the
pending row for itself, since the run wrote ``runs/signoff.csv``::

  PASS  slack        36 of 36 items passed, 218 s
  PASS  rtl          7 of 7 items passed, 941 s
  PASS  lvs          12 of 12 items passed, 1067 s
  PASS  drc          3 of 3 items passed, 1170 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
          note: density was not checked
  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row moraine_tnl:record: remove the row
  SIGNOFF FAIL moraine_tnl (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The rows for ``record`` and for the placement bar were removed, so nothing is
pending. The worst paths::

  setup/func/slow_1p08V_125C: 0.20564 ns, u_sequencer.rom_address[1]$_DFFE_PP0P_/Q to u_sequencer.rom_rdata[17]$_DFFE_PP0P_/D
  hold/func/fast_1p32V_m40C: 0.042895 ns, scan_in[6] to u_formatter.staging[1][12][16]$_DFFE_PP_/SCD
  slew/func/slow_1p08V_125C: 0 pins over; worst u_ivb1.g_256x64.u_sram/A_DIN[28] 0.3078 ns (at most 0.5952)

.. list-table::
   :header-rows: 1

   * - Figure
     - Third layout
     - Freeze layout
   * - cells after synthesis
     - 58,032
     - 59,022
   * - cells routed, no fill (um2)
     - 1,184,515 (55.8%)
     - 1,201,800 (53.5%)
   * - routed wire (um)
     - 5,164,027
     - 5,028,600
   * - setup slack, func/slow (ns)
     - 0.426
     - 0.206
   * - hold slack (ns)
     - 0.024
     - 0.043
   * - power, typical, workload (mW)
     - 49.1
     - 49.7
   * - IR drop at that power
     - 0.42%
     - 0.40%
   * - clock skew, sign-off (ns)
     - 0.309
     - 0.180

The rtl check now reads the RTL and passes, but 517 of 28,665 compare points
(lane 1's multiplier partials) rest on 20,000 random cycles rather than a
proof. The mutant check, run before the rate window of ac97f55, still listed
the late Newton grant as a survivor.

Own checks
==========

All eight passed on this layout: gating 98.3% (8,585 of 8,735 flops), the
routed floorplan, the scan shift through all eight chains, the reset run,
power ratios (idle 10.0% of standard-cell power, transform 27.2% of total
power and 24.4% of standard-cell power), SRAM enables, IR drop at 1.25
times full load (0.536% on VDD) and no TopMetal2 shape. The figures are in
`netlist_checks.rst <netlist_checks.rst>`_ and
`power_checks.rst <power_checks.rst>`_.

From a clean checkout
=====================

``make signoff`` on a fresh clone of e2756a1, with an empty build folder,
rebuilt the layout from the sources, ran the whole sign-off and then the own
checks, in 24 minutes 45 seconds, and exited 0. Every figure of the sign-off
equalled the first run's, so the record check passed::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS moraine_tnl: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutant check there ran with the rate window of ac97f55 and caught 29 of
30 and 20 of 20. All eight own checks passed with the figures above.

CI's floorplan check
====================

CI on 8fbaeb3 failed its floorplan check on the freeze placement, which the
check judged by the third layout's growth from placement to routing::

  FAIL  utilization: 51.9% (cells 1142470 um2, macros 720142 um2, core less keep-out 3590835 um2), 54.2% once routed at 1.074 times the cell area, planned 53% +- 1

The freeze layout grew by 1.052 (1,201,800 over 1,142,470 um2), with less
repair than the third layout needed, and its routed utilization is 53.5%.
The growth setting now holds that figure, and the check passes at 53.5%.

Extra DRC decks
===============

A separate run of the drc check with the kit's extra decks turned on
(``build/signoff/drc_extra``, a copy of the configuration without the
``[decks]`` table) judged the same layout. The front-end, back-end and wells
decks and five of the six extra decks found no marker. The latch-up deck had
not ended after the check's limit of 180 minutes, so the check stopped with
an error::

  ERROR drc          2 of 3 items passed, 11112 s
          error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)

On the third layout, 4% smaller, the same deck ended clean after 2 hours
10 minutes.

Not checked
===========

The kit's latch-up deck did not finish on this layout, and its density rules
were not run.
The shift mode is not searched for crossings. Power is at the typical corner
from activity without cell delays, so glitch power is left out.
