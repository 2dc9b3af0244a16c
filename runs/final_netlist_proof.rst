===================
Final netlist proof
===================

The sign-off's ``rtl`` check compares the final netlist with the RTL partly by
proof and partly over random cycles. On release 1.1 it left 501 compare points
in lane 1's multiplier to 20,000 random cycles, and it noted 24 data pins of
the output buffer that are unknown in every random cycle of the RTL, so they
were not compared there. Until now the project proved only the placed netlist
against the RTL (``make ci-equiv``).

Proof
=====

``make final-equiv`` proves the hand-off netlist (``build/views/moraine_tnl.v``,
written by ``make views`` from the database after the clock tree, repair,
routing, fill and the ECO stage) against the RTL with the equivalence tool, in
the same set-up as the placed netlist's proof: the scan outputs are taken off
both sides (``scripts/drop_ports.py`` turns them into inner wires in a copy of
the netlist), ``scan_en`` is held low, both clocks are listed and the eleven
macros are compared at their pins. Only a finished proof passes. A failing,
undecided or timed-out job (30 minutes) fails the target, and ``make signoff``
runs it after the views.

On the release 1.1 layout (a copy of the clean-checkout build of 15565cc):

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - compare points
     - 2,502 in the RTL (130 outputs, 42 register inputs that the tool keeps
       as points, 2,330 macro input pins), every one compared, none open or
       broken
   * - verdict
     - equivalent, with the proof's certificate checked
   * - cells left out of the comparison
     - 390,156 fill, decap and tap instances; 3 cells that only load a net
   * - time
     - 88 s on 8 threads, 1.3 GB

The 501 points that the sign-off's check leaves to random cycles are inside
the proof, since it compares the macro pins and outputs with the registers
free. The tool's verdict lines are in the tools' log excerpts.

Planted fault
=============

``tests/faults/final_netlist_gate.py`` turns the first two-input AND of the
hand-off netlist into an OR (instance ``_40982_``, a grant term of the Newton
unit). The proof then ends not equivalent and the target fails. The fault is
a ``[[fault]]`` of the sign-off configuration, so every sign-off run plants it
in a copy of the build and sees ``make prove-final`` fail on it. On the
release 1.1 build that check took 192 s (``signoff run ... --only faults``).

Unknown data pins of the output buffer
======================================

The 24 pins are 24 to 29 and 56 to 61 of ``A_DIN`` on both buffer macros
(``u_obuf_lo`` and ``u_obuf_hi``). Whenever no slot is written, each macro's
data input carries a header, whose bits 29:24 are the clip code of one lane
computed from its clip registers. Those registers have no reset, and random
input never makes a lane stage a vertex, so the clip code stays unknown.

``make probe-buffer-x`` runs the transform case on the RTL in four states from
unknown flops and macro contents, with a probe on both macros after the core
reset is released. It prints which data pins were ever unknown and which were
unknown while the macro was written with that bit's mask open::

  buffer_x_probe: 51157 core cycles after the release
  buffer_x_probe: u_obuf_lo unknown at some edge 3f0000003f000000, known at some edge ffffffffffffffff, unknown under an open mask 0000000000000000
  buffer_x_probe: u_obuf_hi unknown at some edge 3f0000003f000000, known at some edge ffffffffffffffff, unknown under an open mask 0000000000000000

So the 12 pins of each macro are unknown until the first staging write, and
no unknown bit is written. The formatter document states why: a header is
written only at a hand-over, after the program has written the clip
coordinates of the vertex. ``make check-reset`` is the check that judges it,
on the routed netlist, failing on any unknown ``vtx_data`` bit while
``vtx_valid`` is high. We give the clip registers no reset, so no functional
ECO follows.

The probe is a measurement, not a check. Run through the edges case in the
same way, it shows staging writes of unknown words (slots 4, 8 and 9 of both
lanes, into entries 0x46 and 0x47) that no later beat carries: none of the
120 beats with ``vtx_valid`` high has an unknown bit. The workload case stops
at word 426 in this bench, which handles only the stream commands of the
transform case, so it was not probed.
