===========
Release 1.3
===========

Release 1.3 is release 1.2 with spare cells and decap in the base layers, so
that the next functional change can be made in the metal layers alone on its
database. The RTL stays frozen at 9b6c525, and the bench, the expected beats,
the outline and the constraints are those of 1.2. The plan is in the physical
design document (Spare cells and decap) and its review in the design review
record (rows S1 to S21).

The release layout is that of f5e6630. A clean checkout of f5e6630 with an
empty build folder ran ``make signoff SIGNOFF_ARGS=--record``, which built
the final layout from the sources, wrote the hand-off views, proved the
hand-off netlist equal to the RTL, ran the whole sign-off with its twenty
planted faults and renewed ``runs/signoff.csv``, then every own check, the
known-risk figures, the power breakdown, the clock-tree report and the decap
report. It ran for 52 minutes, with the machine shared with other runs, and
every step passed; the shell that started it was stopped before it printed
make's exit code, so the release run below repeats the whole target::

  PASS  bench        16 of 16 items passed, 21 s
  PASS  slack        36 of 36 items passed, 192 s
  PASS  coverage     3 of 3 items passed, 219 s
  PASS  mutants      2 of 2 items passed, 768 s
  PASS  power        4 of 4 items passed, 776 s
  PASS  rtl          7 of 7 items passed, 1104 s
  PASS  ir           2 of 2 items passed, 1121 s
  PASS  lvs          12 of 12 items passed, 1245 s
  PASS  drc          3 of 3 items passed, 1353 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       20 of 20 items passed, 320 s
  figures: synth_cells=47318 power_mw=30.098 setup_slack_ns=0.4816 hold_slack_ns=0.085807
  SIGNOFF PASS moraine_tnl: 30 passed; not applicable: frozen, rebuilt, levels, record

``make signoff SIGNOFF_ARGS=--release`` on the same build then ran the whole
target again with the release bars (the views, the proof, the sign-off with
``--release``, every own check, the known-risk figures and the reports) and
exited 0 after 31 minutes 45 seconds::

  PASS  faults       20 of 20 items passed, 318 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS moraine_tnl: 31 passed; not applicable: frozen, rebuilt, levels

The mutant check caught 30 of 30 and 20 of 20, with no survivor, coverage
reached 98.6% of lines and branches, and the faults check caught all 20
planted faults, ``spare_output_used`` among them. Seeds 1 to 16 of the bench
from random initial values passed 192 of 192 runs (``make bench-seeds`` on
80ccfae, 53 seconds); the RTL has not changed since 9b6c525. The kit's
extra DRC decks (``make drc-extra``) found no marker in 862 rules on the same
DEF and GDS (MD5 below) in the working build, in two runs of 40 and 38
minutes::

  PASS  drc          3 of 3 items passed, 2266 s
  ran 862 KLayout rules; 0 shapes of the database are missing from the GDS; 0 cells differ

The 1.2 layout took 2 hours 55 minutes in the same decks, with 398,398 fill
cells in its rows against 22,798 fill and 108,438 decap cells now.

CI (``bash .ci/run`` with an empty home folder) passed 17 of 17 steps on a
fresh clone of 2cbc0d8, whose scripts are those of f5e6630, in 11 minutes 47
seconds, again on a fresh clone of 49503df, which adds only documents and
records, in 11 minutes 8 seconds, and on a fresh clone of 2688a12, which
adds the metal-only probe, in 11 minutes 6 seconds.

Spare cells
===========

``spares.tcl`` put 71 islands on the rows before the first global placement:
58 at grid points of the staggered 170 um grid, each moved at most half a
pitch onto free row space, and 13 added where row space was still more than
200 um from every island (beside the SRAMs, in the strips between them and
beside the keep-out). Each island holds the 21 spare cells of the mix and 6
tie cells, packed into three rows of up to 36 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - islands
     - 71 (58 on the grid, 13 added for reach)
   * - spare cells
     - 1,491, 18,293 um2, 2.52% of the 726,854 um2 after synthesis
   * - tie cells
     - 426 ``sg13g2_tielo``, 3,092 um2; 2.94% with the spares
   * - spare flops
     - 71, clock and reset tied low, on no chain
   * - worst register from an island centre
     - 194.2 um (``u_obuf_lo.rdata[4]``), placed and final
   * - utilization, spares counted at their own area
     - 53.8% estimated once routed from the placed design; 53.4% routed

The mix came from two earlier tries on the same floorplan. With two flops an
island and the grid at 190 um, 61 islands held 23,132 um2 with their ties,
3.18%, and the reach then counted the grid point, not the island's cells.
Measured from the middle of the cells, the islands that the reach needs came
to 69 to 92 over the pitches of 170 to 210 um and the rules tried for moving
a grid point and for adding islands, so one flop an island is what the 3%
ceiling allows. The pitch of 170 um with moves of up to half a pitch gave
the most islands on grid points (58) for the fewest added.

Decap
=====

``decap.tcl`` filled the free rows before detailed routing with 99,271
``sg13g2_decap_8`` and 9,167 ``sg13g2_decap_4`` cells (1.327 mm2), and
22,798 fill cells (0.061 mm2) took the gaps of one to three sites. The
router reported no violation. ``make decap-report``::

  decap total          108438    1327351.5
  Capacitance between VDD and VSS, per cell from the kit's transistor models (decap_capacitance.py)
  Cell               typical fF    slow fF    fast fF  total typical nF    total slow nF    total fast nF
  sg13g2_decap_8          35.47      33.77      36.87             3.521            3.352            3.660
  sg13g2_decap_4          17.92      17.07      18.62             0.164            0.156            0.171
  decap total                                                     3.685            3.509            3.831
  Leakage from the Liberty files (cell_leakage_power)
  total                    82.169       20.491      305.045
  trunk above the root gates, 81 buffers     1212     14500.7      40.111      38.190      41.693
  root gates, 6                                76       878.2       2.415       2.299       2.510

The capacitance comes from ``scripts/decap_capacitance.py``, an AC analysis
of each cell's transistor netlist with the kit's models at 1 MHz (the same
to every digit at 100 kHz and 10 MHz). The kit's Liberty gives area and
leakage but no capacitance. The figure counts the two transistors only.

The ECO stage of the build found fast-corner hold 0.046 ns short (TNS
-0.111 ns) at a scan input. It lifted 108,447 decap cells, added 7 buffers and
resized 2 cells with every other cell locked, put back 108,438 decap cells
at their old places before rerouting 18 nets, and filled the rest. The router
reported no violation, and the sign-off's DRC passed on the result.

Checks with the spares
======================

.. list-table::
   :header-rows: 1

   * - Check
     - With the spares
   * - ``make final-equiv``
     - EQUIVALENT. The prover drops the 131,236 decap and fill cells, lets off
       the 142 spare diodes as cells that only load a net, and finds no load
       on the spare gates and flops, so they take no part; registers are
       not paired one to one, so the 71 spare flops need no partner.
   * - ``make ci-equiv`` (placed netlist)
     - EQUIVALENT, the same way (142 cells let off).
   * - the sign-off's ``rtl``
     - passes; it proves 6,681 of the RTL's 6,681 registers' clocks and
       resets and 6,191 next states, and leaves the spare flops out, since
       no output or compared register depends on them.
   * - the sign-off's ``lvs``
     - clean, 191,883 instances (decap included), 61,084 nets and 220 ports
       compared.
   * - ``make check-sdc``
     - lists the 71 spare flops apart as unclocked and fails on any other;
       with the core clock left out it failed with 6,079 others.
   * - ``make check-scan``
     - 6,681 flops shifted through the eight chains, the spare flops left
       out; a spare stitched into chain 0 failed it.
   * - ``make check-reset``
     - no unknown control output after reset.
   * - ``make check-floorplan``, ``make check-floorplan-final``
     - islands, mix, reach, ``FIXED``, spare area and chains pass; each new
       item failed on a bad input (one spare removed, one spare left
       ``PLACED``, a register moved 274 um from every island, a plan without
       island 70, ten islands more, a spare stitched into chain 0).
   * - ``make check-spares``
     - passes; the planted fault ``spare_output_used`` (a spare inverter's
       output on a signal net) fails it with ``FAIL  spare outputs: 1 of
       1349 connected``.

``scripts/spare_inventory.py`` and ``scripts/decap_report.py`` stop with a
message on a missing file, an island without spares, a DEF without decap or
a section that cannot be read. ``scripts/gds_dates.py`` stops on a file that
is not a GDS (``bad record of length 8992 at byte 0``).

Byte for byte
=============

The final layout rebuilt from two clean checkouts of 80ccfae and one of
f5e6630 (the release run) gave the same DEF and GDS, and so did the working
build, also after it had been rebuilt from the pins of 3387934 back to those
of 2cbc0d8:

.. list-table::
   :header-rows: 1

   * - File
     - MD5
   * - ``moraine_tnl.final.def``
     - ``7b6c9fdd76328fdf84ca6ce5d3d64865``
   * - ``moraine_tnl.gds``
     - ``43845bc6f509bbccaa65f2d675bec53a``

Before ``scripts/gds_dates.py``, the GDS carried the time of the run in the
library and in each of its 325 structures, so no two builds matched.

Pins held where 1.2 put them
============================

On the first layout with spare islands, 129 of the 218 signal pins stood
elsewhere along their edges than in release 1.2, since the pin placer orders
them by the cells they connect to (130 had moved from 1.1 to 1.2 in the same
way). Commit 3387934 placed every signal pin from a table written from the
1.2 final DEF. The placed ``core_clk`` WNS improved from -0.471 to
-0.325 ns (TNS -7.0 ns), but the tree builder, on the changed placement,
made a larger tree, and the idle standard-cell power missed the target:

.. list-table::
   :header-rows: 1

   * - Own runs, mW
     - Pins by the placer (kept)
     - Pins of 1.2 (not kept)
   * - idle, standard cells
     - 2.485
     - 2.754 (target at most 2.72)
   * - idle / transform only / workload, total
     - 2.949 / 9.607 / 32.311
     - 3.219 / 9.868 / 32.734
   * - trunk above the root gates, idle
     - 1.308 (81 buffers)
     - 1.416 (59 buffers, 16 of them ``buf_16``)
   * - fabric clock tree, idle
     - 0.198
     - 0.354
   * - clock tree buffers in all
     - 1,236
     - 1,554

The targets bind and the pin order does not, so 2cbc0d8 went back to the
placer's pins and to the scripts of f5e6630. The integration notes say that
the pins move along their edges between releases.

Against release 1.2
===================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - setup, slow corner, sign-off
     - +0.397 ns
     - +0.482 ns
   * - hold, worst corner, sign-off
     - +0.040 ns
     - +0.086 ns
   * - placed ``core_clk`` WNS / TNS, ideal clocks
     - -0.473 / -7.0 ns
     - -0.471 / -22.4 ns
   * - power, own runs: idle / transform only / workload
     - 3.053 / 9.716 / 32.671 mW
     - 2.949 / 9.607 / 32.311 mW
   * - standard cells, idle / workload
     - 2.589 / 28.981 mW (8.9%)
     - 2.485 / 28.622 mW (8.7%)
   * - power, sign-off figure (leakage)
     - 30.505 mW (0.013 mW)
     - 30.098 mW (0.096 mW)
   * - static IR drop VDD / VSS, sign-off at the workload's power
     - 0.26% / 0.21%
     - 0.32% / 0.22%
   * - static IR drop VDD / VSS, own run at 1.25 times
     - 0.340% / 0.276%
     - 0.433% / 0.290%
   * - utilization routed, spares counted, decap and fill not
     - 52.3%
     - 53.4%
   * - clock latency at the slow corner
     - 1.97 to 2.32 ns
     - 2.07 to 2.50 ns
   * - worst clock-tree slew, slow corner
     - 262.8 ps
     - 374.8 ps (a leaf buffer's input)
   * - wire length, vias
     - 4.012 m, 472,705
     - 3.980 m, 482,003

.. list-table::
   :header-rows: 1

   * - Cells in the final layout
     - Release 1.2
     - Release 1.3
   * - logic
     - 36,831
     - 36,906
   * - flops
     - 6,681
     - 6,681
   * - clock gates
     - 739
     - 739
   * - tie cells of the logic
     - 2,247
     - 2,260
   * - clock tree buffers
     - 1,157
     - 1,236
   * - repair and port buffers
     - 9,862
     - 10,893
   * - antenna diodes of the router
     - 4
     - 4
   * - spare cells
     - 0
     - 1,491
   * - spare tie cells
     - 0
     - 426
   * - decap
     - 0
     - 108,438
   * - fill
     - 398,398
     - 22,798
   * - SRAMs
     - 11
     - 11
   * - all
     - 455,930
     - 191,883

Setup and hold moved with the placement around the islands, not with the
logic, which is the same netlist after synthesis (47,318 cells). The repair
after the tree added 1,031 more buffers than in 1.2, and the tree 79 more.
Idle power fell by 0.10 mW with a smaller fabric tree (0.20 mW against
0.39 mW), while the decap adds 0.08 mW of leakage in every run. The own IR
drop rose to 0.433%, at the west end of ``u_obuf_hi`` where the sign-off
also finds its worst node, and stays far below the 2% limit. The worst
clock-tree slew at the slow corner rose to 374.8 ps at the input of one leaf
buffer of ``core_clk``, against a limit of 1 ns; the sign-off's clock slew
at the registers is 127 ps at the typical corner (limit 150 ps).

A change in the metal layers alone
==================================

``make probe-metal-fix`` makes one change on the final database of the
release build, as a probe of the spares: the two inverters of the island
nearest to a lane 0 saturate register (``u_lane0.w2_value[4]``) go in series
into its data input, which keeps the function. It lifts their inputs off the
tie net, wires them with incremental global and detailed routing, and
extracts::

  PROBE register u_lane0.w2_value\[4\]$_DFFE_PP_, 100.26 um from spare_39_0, data net _024872_
  PROBE spares spare_39_0 (sg13g2_inv_1) and spare_39_1 (sg13g2_inv_4)
  PROBE before: slack at u_lane0.w2_value\[4\]$_DFFE_PP_/D 2.189373 ns
  PROBE router violations: 0
  PROBE after: slack at u_lane0.w2_value\[4\]$_DFFE_PP_/D 2.058396 ns
  PASS  same cells: 191883 cells before, 191883 after, 0 added, removed, moved or swapped

The changed netlist proved equal to the RTL (EQUIVALENT, exit 0), and the
whole probe took 81 seconds. Two gates and 100 um of wire cost 0.131 ns at
the slow corner, inside the plan's figure. ``tests/probes/same_cells.py``
failed on a copy with one decap moved by a site. ``make check-spares`` fails
on the changed layout, as it should while it has no list of used spares::

  FAIL  spare inputs: ... 2 wrong, such as spare_39_0/A on _024872_ driven by _064762_/Y
  FAIL  spare outputs: 2 of 1349 connected, such as spare_39_0/Y drives probe_fix_middle

Not done
========

The probe did not use a spare flop or an antenna diode, and did not run the
sign-off, DRC or LVS on the changed layout, so the hook-up of a spare flop
and the sign-off configuration of a metal-only change (one that freezes the
base layers) are described but not exercised. The decap's benefit is not
measured, since only static IR drop is analysed.
