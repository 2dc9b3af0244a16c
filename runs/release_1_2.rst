===========
Release 1.2
===========

Release 1.2 is release 1.1 with less power: a designed clock tree, load
enables on the Newton unit's pipeline registers, and the ECO stage timed
with the kit's via resistances. The RTL is frozen at 9b6c525, and the release
layout is that of 7031e2b. A clean checkout of 7031e2b with an empty build
folder ran ``make signoff SIGNOFF_ARGS=--record``, which built the final
layout from the sources, wrote the hand-off views, proved the hand-off
netlist equal to the RTL, ran the whole sign-off with its nineteen planted
faults and renewed ``runs/signoff.csv``, then every own check, the known-risk
figures, the power breakdown and the clock-tree report. It exited 0 after 31
minutes 13 seconds::

  PASS  bench        16 of 16 items passed, 18 s
  PASS  coverage     3 of 3 items passed, 19 s
  PASS  slack        36 of 36 items passed, 151 s
  PASS  mutants      2 of 2 items passed, 178 s
  PASS  power        4 of 4 items passed, 440 s
  PASS  ir           2 of 2 items passed, 585 s
  PASS  rtl          7 of 7 items passed, 710 s
  PASS  lvs          12 of 12 items passed, 850 s
  PASS  drc          3 of 3 items passed, 910 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       19 of 19 items passed, 210 s
  figures: synth_cells=47318 power_mw=30.505 setup_slack_ns=0.39664 hold_slack_ns=0.039983
  SIGNOFF PASS moraine_tnl: 30 passed; not applicable: frozen, rebuilt, levels, record

The mutant check caught 30 of 30 and 20 of 20, with no survivor, and
coverage reached 98.6% of lines and 98.6% of branches. ``record`` is not
applicable in the run that writes the record. The final DEF (MD5
1d1b7df2685682064c7b30e49ece8b82) equals the trial build's of the same
commit, on which the kit's extra DRC decks ran.

``signoff run signoff/moraine_tnl.toml --release`` on the same build then
gave SIGNOFF PASS (31 passed; not applicable: frozen, rebuilt, levels) and
exited 0 after 18 minutes 57 seconds, with the record check comparing the
run with the renewed ``runs/signoff.csv`` and the faults check again 19 of
19. The same command on a checkout of e7fd85a, which adds this record, the
renewed ``runs/signoff.csv`` and the pending row for the idle share, gave
SIGNOFF PASS (31 passed) on the same build in 20 minutes 17 seconds; the
pending row names an own target, which the sign-off does not judge. CI on a
fresh clone of e7fd85a (``bash .ci/run`` with an empty home) passed 17 of 17
steps in 9 minutes 12 seconds.

Targets of the release
======================

.. list-table::
   :header-rows: 1

   * - Target
     - Bar
     - Release 1.2
     - Release 1.1
   * - full-load power, own run
     - at most 40.2 mW
     - 32.671 mW
     - 44.698 mW
   * - full-load power, sign-off figure
     - at most 37.7 mW
     - 30.505 mW
     - 41.941 mW
   * - idle standard-cell power
     - at most 2.85 mW (half of 1.1)
     - 2.589 mW
     - 5.693 mW
   * - idle against full load (standard cells)
     - at most 8%
     - 8.9%, missed (pending)
     - 13.9%
   * - transform-only total power
     - at most 13.95 mW and 55%
     - 9.716 mW, 29.7%
     - 13.950 mW, 31.2%
   * - SRAM enables in idle, light banks in transform-only
     - none
     - none, none
     - none, none
   * - flops behind clock gates
     - at least 92%
     - 97.8%
     - 97.8%
   * - cells and area after synthesis
     - at most 47,925 and 736,821 um2
     - 47,318 and 726,589 um2
     - 46,985 and 722,374 um2
   * - setup, slow corner; hold, every corner
     - at least +0.1 ns; not negative
     - +0.397 ns; +0.040 ns
     - +0.315 ns; +0.082 ns
   * - throughput
     - 39.0 cycles per vertex
     - 39.00
     - 39.00
   * - routed utilization
     - 52% to 54%
     - 52.3%
     - 53.3%
   * - IR drop at 1.25 times full load, VDD and VSS
     - 2%
     - 0.340%, 0.276%
     - 0.408%, 0.413%
   * - clock-tree slew, slow corner
     - 1 ns (476 ps at the SRAMs)
     - 262.8 ps
     - 183.2 ps

The own checks all passed: gating 6,531 of 6,681 flops, the 512
read-capture registers within 100 um of their macro pins, chains of 613 and
866 to 867 flops shifted through on the routed netlist, no unknown control
output after reset, no shape on TopMetal2, every clock-tree pin within its
limit, and the floorplan at 52.3% routed. The known-risk figures: the
accumulate loop has +1.019 ns at the slow corner, the root-gate enables
+4.060 ns, the Newton latency is 13 to 17 cycles (LOG2 10 to 14), the lane
bank channels use 63% to 65% of Metal2 with no gcell over, and the
``core_clk`` port registers spread 0.100 ns at the slow corner (0.350 ns
over all sinks, mean insertion 2.152 ns).

The kit's extra DRC decks ran on the trial build of 7031e2b, whose final
DEF is the one above, with ``signoff run signoff/moraine_tnl_extra.toml
--only drc``: PASS, 862 KLayout rules with no marker, in 2 hours 55 minutes
(10,495 s)::

  PASS  drc          3 of 3 items passed, 10495 s
        note: density was not checked

Checks outside the sign-off
===========================

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make bench-seeds``, seeds 1 to 16, RTL of 1.2
     - 192 of 192 runs
   * - the twelve runs in the four-state simulator, RTL of 1.2
     - 12 of 12 pass
   * - Newton unit bench (``tests/newton/run.sh``), 3,000 vectors
     - pass
   * - the twelve runs with the SRAM clock gates of the first plan
     - every run stops at its first check: 11 gate cells outside the known
       instances (the plan was changed, Design review G1)

Not run
=======

Mutant draws with seeds other than the sign-off's were not repeated on the
1.2 RTL. The power breakdown's unit attribution and the SRAM split are
estimates (run record on the power breakdown).
