=======
Closure
=======

The freeze layout passed sign-off with two review cases of the plan still
open, no ECO stage and the kit's latch-up deck unchecked. This record covers
the runs that closed them and built the final layout, which the release
keeps.

Review case 5 in the RTL
========================

The bench's ``test=reset_core`` was extended to start from random words in
the microcode store model and to send vertices before the first load. On the
RTL of the freeze the random program hung the sequencer, and a vertex packet
waited 2,001 fabric cycles for ``pkt_ready``. The decoder now keeps a flag
of a complete microcode load (a19cbe1), and the run passes. The change sits
in the decoder's header decode, away from the lanes, yet it moved the
placement:

.. list-table::
   :header-rows: 1

   * - Figure
     - Freeze (8ff9100)
     - Final (a19cbe1 and later)
   * - cells, sign-off count
     - 59,022
     - 58,974
   * - placed ``core_clk`` WNS / TNS (bar -0.357 ns)
     - -0.279 / -1.6 ns
     - -0.354 / -1.9 ns
   * - global-route overflow
     - 15 gcells
     - 28 gcells, by 3 tracks at most
   * - sign-off setup, slow corner, before the ECO
     - +0.206 ns
     - +0.455 ns
   * - sign-off hold, fast corner, before the ECO
     - +0.043 ns
     - +0.022 ns

The placement bar is met by 3 ps. The placement repeats exactly: the CI run
of 755e1c3 and ``make signoff`` on a clean checkout of it wrote the same
placed database, byte for byte, as the first build of a19cbe1.

ECO stage on the final layout
=============================

The ECO stage (`eco.rst <eco.rst>`_) read the routed database of the final
layout. With the 0.12 ns margin on the port paths, hold at the fast corner
read -0.083 ns before it, on 17 endpoints (TNS -0.364 ns), and one net
missed its slew limit::

  ECO before fast: setup 2.371 ns (TNS 0.000), hold -0.083 ns (TNS -0.364), port hold -0.083 ns
  ECO: 16 cells added, 3 resized, 0 removed, 0 moved, 38 nets to route again
  ECO: added 13 sg13g2_buf_1, 1 sg13g2_buf_2, 1 sg13g2_buf_4, 1 sg13g2_dlygate4sd1_1
  ECO: 0 router violations after detailed routing
  ECO after fast: setup 2.371 ns (TNS 0.000), hold 0.001 ns (TNS 0.000), port hold 0.001 ns

The stage repairs only what misses, so the worst internal hold path, from a
formatter staging register into a data pin of ``u_obuf_hi``, kept its
+0.022 ns. It is positive at sign-off with the 50 ps hold uncertainty and 5%
derates, and it is listed as a weak point.

Whole sign-off of the final layout
==================================

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of 755e1c3 (build
folder empty) built the layout from the sources, ran the whole sign-off,
every own check, the hand-off views and the known-risk figures, and exited 0
after 35 minutes 32 seconds::

  PASS  slack        36 of 36 items passed, 349 s
  PASS  rtl          7 of 7 items passed, 1099 s
          note: not a full proof: 511 of 28668 compare points rest on 20000 random cycles
  PASS  lvs          12 of 12 items passed, 1293 s
  PASS  drc          3 of 3 items passed, 1429 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS moraine_tnl: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Freeze run
     - Final run
   * - setup, func, slow corner
     - +0.206 ns
     - +0.455 ns
   * - hold, fast corner
     - +0.043 ns (``scan_in[6]`` to a scan data pin)
     - +0.022 ns (to an SRAM data pin); output ports +0.219 ns
   * - cell area, routed
     - 1,201,800 um2 (53.5%)
     - 1,211,664 um2 (53.8%)
   * - wire length
     - 5.03 m
     - 4.93 m
   * - power, workload, typical corner
     - 49.7 mW
     - 47.7 mW
   * - IR drop, workload (VDD, VSS)
     - 0.40%, 0.36%
     - 0.40%, 0.32%
   * - IR drop at 1.25 times full load (VDD, VSS)
     - 0.536%, 0.486%
     - 0.537%, 0.436%
   * - idle cells, transform total, against full load
     - 10.0%, 27.2%
     - 10.0%, 27.3% (24.5% on cells)
   * - flops behind clock gates
     - 98.3%
     - 98.3% (8,586 of 8,736)
   * - scan chains
     - 613 and 1,160 to 1,161
     - 613 and 1,160 to 1,161
   * - clock-tree slew, worst
     - 155.9 ps
     - 187.1 ps
   * - lines, branches covered
     - 98.3%, 98.2%
     - 98.5%, 98.4%
   * - mutants caught
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

CI on a fresh clone of 755e1c3 passed 15 of 15 steps.

Extra DRC decks
===============

``make drc-extra`` runs the drc check with the kit's extra decks on the final
layout in a sign-off run of its own (``signoff/moraine_tnl_extra.toml``,
every time-out multiplied by eight), from the same build as the whole run.
It read that build's GDS (MD5 f5bc0e66ad11a0d7b0e16983744a5fa2), whose cells
and shapes the release build's GDS equals (`release.rst <release.rst>`_).
Every deck ended, and none found a marker::

  PASS  drc          3 of 3 items passed, 9789 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
          note: density was not checked

The check ran 862 rules. The six extra decks run four at a time on one core
each. Five took 580 to 6,486 seconds (10 to 108 minutes), and the latch-up
deck, with its two rules LU.c and LU.c1, 9,302 seconds (2 hours 35
minutes). On the freeze layout
it had not ended within the earlier limit of 180 minutes while the whole
sign-off ran beside it; here every time-out is eight times the default.

An earlier start of the same decks on the freeze layout in this round was
stopped after 45 minutes, to leave memory for the whole run of the final
layout.

Not checked
===========

Density rules are not run, since the block carries no fill and the chip's
fill run covers it. The shift mode is not searched for crossings. Power is
at the typical corner without glitches, and the netlist simulations run
without timing.
