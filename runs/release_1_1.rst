=============
Release 1.1
=============

Release 1.1 is the area recovery of release 1.0 (specification, Area
recovery). Its RTL, microcode, scripts and constraints are those of 2d67f2d.
A clean checkout of that commit with an empty build folder ran
``make signoff SIGNOFF_ARGS=--record``, which built the final layout from the
sources, ran the whole sign-off and renewed ``runs/signoff.csv``, then ran
every own check, the hand-off views and the known-risk figures. It exited 0
after 33 minutes 47 seconds::

  PASS  bench        16 of 16 items passed, 24 s
  PASS  coverage     3 of 3 items passed, 32 s
  PASS  mutants      2 of 2 items passed, 378 s
          note: survivor 5 (all): rtl/tnl_lane_regfile.sv:71: bit 41 of 'park[0]' stuck at 0, in the logic of g_lane1.u_lane1.u_regfile.g_word[10].g_stored.load
  PASS  slack        36 of 36 items passed, 258 s
  PASS  ir           2 of 2 items passed, 692 s
  PASS  rtl          7 of 7 items passed, 906 s
  PASS  lvs          12 of 12 items passed, 1185 s
  PASS  drc          3 of 3 items passed, 1272 s
  PASS  goals        3 of 3 items passed, 0 s
  figures: synth_cells=46985 die_area_um2=3.3123e+06 cell_area_um2=9.486e+05 power_mw=41.941 setup_slack_ns=0.31521 hold_slack_ns=0.082337
  SIGNOFF PASS moraine_tnl: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals are the locked die area of release 1.0, the throughput and the
project's own goal on the 1.1 die area (3,312,294 um2). Not applicable:
``frozen`` (no ECO with a frozen table), ``rebuilt`` (no view is committed),
``levels`` (one level), ``faults`` (no planted fault is listed) and
``record`` (this run wrote the record).

The own checks passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - Release 1.0
   * - routed utilization
     - 53.3% (948,583 um2 of cells, 720,142 um2 of macros)
     - 53.8%
   * - scan chains
     - 613 and 866 to 867, shifted through
     - 613 and 1,160 to 1,161
   * - flops behind clock gates
     - 97.8% (6,531 of 6,681)
     - 98.3% (8,586 of 8,736)
   * - power, idle / transform-only / workload (own runs, typical corner)
     - 6.157 / 13.950 / 44.698 mW
     - 5.173 / 13.902 / 50.878 mW
   * - idle cells, transform-only total, against full load
     - 13.9%, 31.2% (limits 15%, 55%)
     - 10.0%, 27.3%
   * - IR drop at 1.25 times full load, VDD and VSS
     - 0.408%, 0.413% (limit 2%)
     - 0.537%, 0.436%
   * - worst clock-pin slew, slow corner
     - 183.2 ps
     - 187.1 ps
   * - no unknown control output after reset
     - pass
     - pass
   * - ECO stage on the routed layout
     - 1 cell added, 3 resized
     - 16 cells added, 3 resized

Idle power went up by about 1 mW while the workload's went down by 6 mW, so
the idle share rose from 10.0% to 13.9% of full load, within 15%. The rise is
in the clock tree above the root gates, which is all that toggles in idle. A
probe with sta on the idle activity of both release runs (power of every
``clkbuf`` instance, outside the flow) gave 4.76 mW for the clock buffers of
1.1 against 3.68 mW for 1.0, from fewer toggling buffers (391 against 641)
but larger ones: 46 ``buf_16`` and 200 ``buf_8`` toggle in 1.1, against 14
and 75 in 1.0. The clock gates (0.16 mW against 0.26 mW) and the flops (0.74
mW in both) moved little. The tree builder made the trunk of the 1.1 tree
deeper and stronger on the smaller die; we have not tuned it, so the margin
to the idle limit is 1.1 points where 1.0 had 5. The known-risk figures (``make
risk-figures``): the accumulate loop has +1.183 ns at the slow corner, the
root-gate enables +3.340 ns, the Newton latency is 13 to 17 cycles, the lane
bank channels use 67% to 72% of Metal2 with no gcell over, and the core_clk
port registers spread 0.100 ns at the slow corner (0.317 ns over all sinks).

The mutant survivor sits in word 10's write enable from the park of lane 1.
The lane bench kills that exact mutant (read B of r10 wrong from cycle 2,467
of seed 1, 50 errors), planted in a copy of the RTL.

Release runs
============

Release 1.1 is commit 15565cc, which adds this record's first part, the
README and the renewed ``runs/signoff.csv`` to the design of 2d67f2d. Two runs
on one clean checkout of 15565cc, with an empty build folder, declare the
release. ``make signoff`` (without ``--record``, so the record check compared
the run with the committed ``runs/signoff.csv``) built the layout, ran the
whole sign-off, every own check, the views and the risk figures, and exited 0
after 32 minutes 29 seconds::

  PASS  slack        36 of 36 items passed, 210 s
  PASS  rtl          7 of 7 items passed, 844 s
  PASS  lvs          12 of 12 items passed, 1152 s
  PASS  drc          3 of 3 items passed, 1208 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS moraine_tnl: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its final DEF and database equal those of the run of 2d67f2d byte for byte,
and the known-risk figures are the same to the last digit.
``signoff run signoff/moraine_tnl.toml --release`` on the same build followed
and passed in 19 minutes. As a release of over 10,000 cells it leaves out the
kit's extra DRC decks, which run apart (below)::

  PASS  drc          3 of 3 items passed, 1127 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS moraine_tnl: 30 passed; not applicable: frozen, rebuilt, levels, faults

Extra DRC decks
===============

``make drc-extra`` on the build of the recording run (the layout of both
release runs, whose DEF is the same byte for byte) ran the kit's extra decks
in a sign-off run of their own. Every deck ended without a marker, 862 rules
with the main deck, in 2 hours 36 minutes. The latch-up deck (LU.c, LU.c1)
took 2 hours 30 minutes on one core::

  Rule LU.c1: 0 error(s)
  Number of DRC errors for maximum rule set: 0
  KLayout DRC run for maximum ruleSet completed in 8974.2 seconds
  PASS  drc          3 of 3 items passed, 9341 s
          note: density was not checked

Density is left to the chip's fill run, as in release 1.0.
