=============
Release 1.1.1
=============

Release 1.1.1 is the design of release 1.1 with a sharper bench and more
checks behind the sign-off. Its RTL is that of the 1.1 freeze (adef323), and
its constraints and layout scripts are those of release 1.1. A clean
checkout of dda6059 with an empty build folder ran ``make signoff``, which
built the final layout from the sources, wrote the hand-off views, proved
the hand-off netlist equal to the RTL, ran the whole sign-off with its
nineteen planted faults, then every own check and the known-risk figures.
It exited 0 after 36 minutes 35 seconds::

  PASS  bench        16 of 16 items passed, 15 s
  PASS  coverage     3 of 3 items passed, 20 s
  PASS  mutants      2 of 2 items passed, 214 s
  PASS  slack        36 of 36 items passed, 178 s
  PASS  ir           2 of 2 items passed, 548 s
  PASS  rtl          7 of 7 items passed, 732 s
  PASS  lvs          12 of 12 items passed, 983 s
  PASS  drc          3 of 3 items passed, 1031 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       19 of 19 items passed, 182 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS moraine_tnl: 31 passed; not applicable: frozen, rebuilt, levels

The mutant check caught 30 of 30 and 20 of 20, with no survivor, and
coverage reached 98.6% of lines and 98.6% of branches. ``frozen`` has
nothing to judge because no functional ECO was needed, ``rebuilt`` because
no view is committed, and ``levels`` because the block is one level. The
record check compares this run with ``runs/signoff.csv`` of release 1.1,
which still holds, so the file was not renewed.

``signoff run signoff/moraine_tnl.toml --release`` on the same build then
gave SIGNOFF PASS (31 passed; not applicable: frozen, rebuilt, levels) and
exited 0 after 19 minutes 55 seconds, with the faults check again 19 of 19.
The checkout was left unchanged by both runs.

Layout
======

The final DEF equals the one of release 1.1 (clean checkout of 15565cc)
byte for byte (MD5 3913e1f6cd995ce0aac1dd6f1fcda009). The GDS differs only
in the time stamps of its library and structure headers: 1 BGNLIB and 324
BGNSTR records of 10,513,754 records, every other record equal. Every
figure of the layout is therefore that of release 1.1: setup +0.315 ns,
hold +0.082 ns, 41.9 mW, IR drop 0.408% (VDD) and 0.413% (VSS) at 1.25 times
full load, idle 13.9% and transform 31.2%, gating 97.8%, chains 613 and 866
to 867, clock-tree slew 183.2 ps, routed utilization 53.3%.

What the run adds
=================

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - proof of the hand-off netlist (``make final-equiv``)
     - equivalent, every compare point proved, 18:42 in the run
   * - faults: ten park faults
     - each fails ``test=edges``
   * - faults: four hand-over and interlock faults
     - each fails ``test=backpressure`` or ``test=transform``
   * - faults: the lost-packet reset moved late, the MATRIX not held
     - each fails the bench and the probe run
   * - faults: an AND turned into an OR in the hand-off netlist
     - the proof fails

A trial of the same make target on a clean checkout of 70b71e5 gave SIGNOFF
FAIL on the faults check alone: the hand-off netlist was written after the
sign-off command, so the clean copy of the netlist fault had no netlist to
prove. ``make signoff`` now writes the views and proves their netlist
first (94387c9). Every other check, own check, view and figure of that trial
passed, and its final DEF was the same.

Checks of the bench outside the sign-off
========================================

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - CI on a fresh clone of 885c33f (``bash .ci/run``, empty home)
     - 17 of 17 steps
   * - ``make bench-seeds``, seeds 1 to 16
     - 192 of 192 runs
   * - ``make probe-reset-fabric``, phase seeds 1 to 4
     - both events held in every seed
   * - the twelve runs in the four-state simulator
     - 12 of 12 pass
   * - mutant draws with seeds 2, 3, 4 and 5
     - 27/30 and 15/20, 30/30 and 18/20, 28/30 and 20/20, 28/30 and 20/20

Not run
=======

The kit's extra DRC decks were not run again, because the layout is that of
release 1.1, whose DEF and GDS shapes are the same (``runs/release_1_1.rst``).
Gate-level simulation ran only inside the sign-off (its own random and
all-ones starts), not from the 16 random-initial-value seeds.
