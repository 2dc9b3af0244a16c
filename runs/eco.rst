========================
Timing ECO after routing
========================

The ECO stage (``make eco``) ran on a copy of the freeze layout, the routed
database of the freeze record, and finishing then ran from its database
(``make final``). Sign-off's slack and electrical checks judged the result
(``signoff run signoff/moraine_tnl.toml --only slack,electrical``,
``build/signoff/eco_slack``), and its routing, antenna, DRC and LVS checks
another run (``build/signoff/eco_layout``).

Cause
=====

The freeze layout met hold at sign-off by 43 ps, on ``scan_in[6]`` into the
scan data pin of ``u_formatter.staging[1][12][16]`` at the fast corner. A port
path also runs through the chip around the block, whose clock skew, timing
views and variation the block's own timing cannot see. The physical design
document (section ECO) derives a hold margin of 0.12 ns for them. The ECO's
constraints move every early port budget out by that margin, so hold repair
pads the port paths and nothing else.

What the ECO changed
====================

With the margin, 39 port paths missed hold at the fast corner, by 73 ps at
worst (TNS -0.425 ns). Setup, slew, capacitance and fanout had nothing to
repair. Hold repair added 35 ``sg13g2_buf_1`` and one
``sg13g2_dlygate4sd1_1`` and resized 4 cells. No other cell moved, and 80
nets were routed again::

  ECO: 36 cells added, 4 resized, 0 removed, 0 moved, 80 nets to route again
  [INFO DRT-0199]   Number of violations = 17.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO GRT-0302] Inserted 1 jumpers for 1 nets.
  ECO: 0 router violations after detailed routing

The router's first pass left 17 violations (15 shorts and 2 spacing faults
on Metal2), and the second cleared them. One antenna violation on a rerouted
net was cured with a jumper. The router ended with no violation, and no
pin went without access (DRT-1231), so no other net had to be rerouted. The
stage took 45 seconds, 2 of them in the router, and finishing another 45.

A first try, with a margin of 0.10 ns and the repairs' defaults, added 245
cells and resized 51 for 5 port paths that missed. Hold repair kept slack in
hand at every end that met hold narrowly, and design repair buffered three
reset nets against crosstalk, which no limit asks for. The stage now runs
design repair only on a missed limit and hold repair on the missing ends
alone. Run with no margin, the stage found nothing to repair and wrote the
routed database unchanged.

Slack
=====

Sign-off before (the freeze layout, ``build/signoff/freeze_slack``) and
after the ECO, in ns:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func, slow
     - 0.206
     - 0.206
     - 0.247
     - 0.260
   * - func, typical
     - 2.693
     - 2.693
     - 0.118
     - 0.156
   * - func, fast
     - 3.206
     - 3.206
     - 0.043
     - 0.091
   * - shift, slow
     - 20.439
     - 20.439
     - 0.247
     - 0.260
   * - shift, typical
     - 21.423
     - 21.423
     - 0.118
     - 0.156
   * - shift, fast
     - 21.963
     - 21.963
     - 0.043
     - 0.091

After the ECO the worst hold is no longer on a port but inside the block,
``u_newton.slot_dest[14]`` into the scan data pin of
``u_lane0.accumulator[34]`` (+0.091 ns). The worst port path at the fast
corner is ``pkt_data[22]`` at +0.126 ns, and ``scan_in[6]`` now has
+0.162 ns. The electrical check passed (19 of 19 items).

The layout checks passed on the ECO layout: routing (6 of 6 items), antennas,
the kit's main DRC deck (3 of 3) and LVS (12 of 12), in 20 minutes. The
cells grew by 296 um2 to 1,202,096 um2, and the routed utilization stayed at
53.5%.

The ECO's own report times the flow constraints with the margin, so its
port slack reads 0.12 ns below the sign-off's:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
     - Port hold after, less the margin
   * - slow
     - 0.119
     - 0.119
     - 0.140
     - 0.255
     - 0.264 + 0.12
   * - fast
     - 2.470
     - 2.470
     - -0.073
     - 0.001
     - 0.001 + 0.12

Hold agrees with the sign-off within 5 ps (port hold 0.121 against 0.126 ns
after the ECO, 0.047 against 0.043 ns before). Setup at the slow corner reads
87 ps worse than the sign-off's (0.119 against 0.206 ns), and 91 ps worse on
the same end, the sequencer's ROM read (``u_sequencer.rom_address[1]`` to
``rom_rdata[15]``, 0.119 against 0.210 ns). Each cell on that path is a few percent slower in the ECO's
timing, which points at the extraction. The error lies on the safe side for
repair, and setup had nothing to repair here. The cause was traced later on
the release 1.1 layout to the via resistances in the database and the
extractor's capacitance (ECO timing against the sign-off timing).

Not checked
===========

The ECO's margin rests on the chip's tree meeting the same skew bound as
ours and on a chip trunk no longer than our own. Neither is known before the
chip exists. The extra DRC decks were not run on the ECO layout, nor the
other sign-off checks (among them the final netlist against the RTL) or the
own checks of ``make signoff``.
