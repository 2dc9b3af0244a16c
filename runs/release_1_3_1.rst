=============
Release 1.3.1
=============

Release 1.3.1 sets bit 118 of beat 0 when a vertex's clip-space w is zero or
negative, made in the metal layers alone on the release 1.3 database with 49
of its spare cells (README, Release 1.3.1; physical design document, Release
1.3.1: the w flag in metal; design review rows W1 to W6). Release 1.3's RTL,
bench, constraints and flow scripts are unchanged, and ``make`` rebuilds its
database byte for byte before it makes the change.

Trial routes
============

The change's script was tried on the 1.3 database in the working build
before the plan's Routing section was settled. Each trial made the same
connections and was compared with 1.3 net by net in the DEF:

.. list-table::
   :header-rows: 1

   * - Route
     - Untouched nets changed
     - Layers of the rerouted and new nets
     - Router violations
   * - incremental global route, signal layers set to Metal2-Metal3
     - the router rerouted the 426 nets with TopMetal1 wire, above its top
       layer
     - every layer
     - 4,960
   * - incremental, the flow's layers, no room above Metal3 in global routing
     - 5
     - Metal1 to Metal5
     - 0
   * - incremental, global routing on Metal2-Metal3 at full capacity, the
       detailed router on the flow's layers
     - 9
     - Metal1 to TopMetal1
     - 0
   * - the same with the touched nets first and held to Metal2-Metal3
     - 34 (moved to make way)
     - Metal1 to Metal3 for the new nets; Metal4 and Metal5 in the moved ones
     - 0
   * - every other net held as special wiring, touched nets on Metal2-Metal3
     - 0
     - Metal1 to Metal3
     - 0

A net that only gained a pin was routed whole in every trial (84 to 96 of
99), so its old Metal4 and Metal5 pieces went. Holding such a net's own wire
as fixed shapes so that only the branch would be routed stopped the router
(342 pins with no access point). The last route is the change's:
the touched nets take 18.7 mm of Metal2 and Metal3, and the router ran for
3 seconds.

Sign-off of the working build
=============================

A first run of ``frozen`` alone, on a change that removed the nets of the
four tie cells whose every load it freed, passed its six items but counted
those tie cells as 4 cells removed. The change now keeps such a net with the
tie cell as its only pin, and ``frozen`` counts 0 removed. The same run
showed that the sign-off cannot read the layout tool's database, whose
schema is newer, so the ``[frozen]`` start is the release 1.3 DEF.

On the working build, the change's first whole sign-off run
(``make eco-signoff ECO_SIGNOFF_ARGS=--record``) passed every check up to
``power`` and was then killed by the kernel for lack of memory, with two
other sign-off runs and the extra decks on the machine; the rest of that
``make eco-signoff`` (views, proof, own checks, known-risk figures and power
breakdown) passed. A second run of the checks left out
(``--only rtl,ir,lvs,drc,faults``) passed all five, faults 3 of 3::

  PASS  rtl          7 of 7 items passed, 705 s
  PASS  lvs          12 of 12 items passed, 889 s
  PASS  drc          3 of 3 items passed, 998 s
  PASS  ir           2 of 2 items passed, 998 s
  PASS  faults       3 of 3 items passed, 179 s

The kit's extra decks (``make eco-drc-extra``) found no marker on the
change's GDS (MD5 ``9f4827b3c9402168548ef65aeaa199c8``) in 42 minutes::

  PASS  drc          3 of 3 items passed, 2530 s
  ran 862 KLayout rules; 0 shapes of the database are missing from the GDS; 0 cells differ

Release run
===========

A clean checkout of 3523075 with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--record``. It built release 1.3 from the sources, with the
same DEF and GDS as release 1.3 (MD5 ``7b6c9fdd76328fdf84ca6ce5d3d64865``
and ``43845bc6f509bbccaa65f2d675bec53a``), wrote its views, proved its
netlist, ran its whole sign-off and own checks, then built the change (the
patched copy, its synthesis, the metal change and the flow's finishing
steps), wrote the change's views, proved its netlist against the patched
RTL, ran the change's whole sign-off with ``--record`` and every own check
on the change with the layer comparison, the known-risk figures and the
power breakdown. Every step passed and make exited 0 after 89 minutes::

  SIGNOFF PASS moraine_tnl: 30 passed; not applicable: frozen, rebuilt, levels, record

  PASS  frozen       6 of 6 items passed, 320 s
  PASS  rtl          7 of 7 items passed, 869 s
  PASS  lvs          12 of 12 items passed, 971 s
  PASS  drc          3 of 3 items passed, 1062 s
  PASS  faults       3 of 3 items passed, 181 s
  figures: synth_cells=47280 power_mw=30.104 setup_slack_ns=0.48296 hold_slack_ns=0.085818
  SIGNOFF PASS moraine_tnl-eco: 31 passed; not applicable: rebuilt, levels, record

The change's DEF and GDS have MD5 ``f68a1672f651300ca1638bc6f9751e98`` and
``9f4827b3c9402168548ef65aeaa199c8``, as in the working build. ``frozen``
found no change to the base layers, clock tree, pins, pin order, outline or
ports, with 0 cells added, removed, resized or moved and 150 nets rerouted.
``rtl`` proved 6,187 of the 6,681 registers' next states and every output
and macro input, and left 494 of 22,503 points to 64 random runs of 20,000
cycles, which found no difference; ``make eco-equiv`` proved the change's
netlist equal to the patched RTL at every point. ``lvs`` compared 191,883
instances, 61,084 nets and 220 ports. The synthesis of the patched RTL has
47,280 cells against 47,318 for 1.3's; the layout's cells are 1.3's.

``signoff run signoff/moraine_tnl_eco.toml --release`` on the same build
then passed every check with the release bars in 26 minutes, the record
against the renewed ``runs/signoff.csv`` among them::

  PASS  frozen       6 of 6 items passed, 340 s
  PASS  faults       3 of 3 items passed, 190 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS moraine_tnl-eco: 32 passed; not applicable: rebuilt, levels

``make eco-drc-extra`` on the same build ran the kit's extra decks on the
change's GDS and found no marker in 862 rules, in 36 minutes.

The faults check planted the three faults of the change: the flag without
w[31] failed ``test=edges`` (beat 40, "w flag 0 where 1 is expected"), a
gate of the change's netlist failed its proof, and a used spare left off
the list failed ``check_spares.py``. CI (``bash .ci/run`` with an empty home
folder) passed 20 of 20 steps on fresh clones of 3523075 and eb9ffb6, the
new steps among them: the patched copy, its bench through sign-off and its
formatter unit bench.

Figures
=======

New paths at the slow corner on the sign-off's extraction
(``make risk-figures`` on the change)::

  slow  w_flag_lane0 setup slack 3.970 ns, u_formatter.clip[0][3][7]$_DFFE_PP_/Q to u_obuf_hi.g_256x64.u_sram/A_DIN[54]
  slow  w_flag_lane0 hold slack 0.520 ns, u_formatter.clip[0][3][31]$_DFFE_PP_/Q to u_obuf_hi.g_256x64.u_sram/A_DIN[54]
  slow  w_flag_lane1 setup slack 4.134 ns, u_formatter.clip[1][3][6]$_DFFE_PP_/Q to u_obuf_lo.g_256x64.u_sram/A_DIN[54]
  slow  w_flag_lane1 hold slack 0.377 ns, u_sequencer.u_issue.emit_count[0]$_DFFE_PP0P_/Q to u_obuf_lo.g_256x64.u_sram/A_DIN[54]
  fast  w_flag_lane0 hold slack 0.169 ns, u_formatter.clip[0][3][31]$_DFFE_PP_/Q to u_obuf_hi.g_256x64.u_sram/A_DIN[54]
  fast  w_flag_lane1 hold slack 0.141 ns, u_sequencer.u_issue.emit_count[0]$_DFFE_PP0P_/Q to u_obuf_lo.g_256x64.u_sram/A_DIN[54]

The change's own power runs (``make check-power``)::

  run         total mW  cells mW macros mW cells/full total/full
  idle           2.949     2.485     0.465       8.7%       9.1%
  transform      9.609     7.052     2.557      24.6%      29.7%
  workload      32.317    28.627     3.690     100.0%     100.0%

Not run or weak: the spare flops and diodes stay unused; the change's power
runs and reset check drive the committed bench with cases equal to the
copy's; the sign-off's mutant draw put no mutant in the new logic, for which
a planted fault stands in.
