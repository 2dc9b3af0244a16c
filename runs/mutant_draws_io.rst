===============================================================
Mutant draws 2, 3 and 4 in the FIFO, decoder and formatter port
===============================================================

The sign-off mutant check with ``--seed 2``, ``--seed 3`` and ``--seed 4``
left seven survivors in the packet FIFO's reset handshake, the decoder, the
formatter port and the two decoder inputs that the sequencer forms
(``job_valid`` as the clock control sees it, and ``seq_idle``). Two of them
change beats, and new tests in ``test=stack`` and ``test=edges`` now catch
them. The other five change nothing at the ports for any reset that keeps to
the specification, and we give the reason for each below.

Caught by new tests
===================

Draw 2, survivor 98, ``rtl/tnl_decoder.sv:759``::

  the case match for 'if (push_start) begin' stuck at 1 as the condition of
  'if (push_start) begin', in the logic of u_decoder.p_level

The match that is stuck is the one of ``PKT_STACK`` in the ``case
(packet_type)`` of ``S_POST`` (``packet_type == 3`` in the mutated netlist),
and only in the logic of ``p_level``. Every configuration packet then takes
the STACK step for ``p_level``. A packet with header bits 0 and 1 set, which
a STACK packet reads as projection and pop, clears ``p_level`` when the
projection is at level 1. LIGHT packets for lights 3 and 7 carry exactly
that, as their light number sits in bits 2 to 0. ``test=stack`` never sent a
LIGHT with the projection at level 1, and its real projection pop behaves the
same in the mutant, so the beats did not change.

``projection_fields_test`` in ``tests/cases/gen_cases.py`` now ends the stack
run. It pushes the projection, loads another frustum at level 1 and sends
LIGHT 3 and LIGHT 7, each followed by a modelview (which starts the
derived-matrix program) and two vertices, then pops the projection. The
generator runs the same packets on a copy of the model with the projection
level forced to 0 and stops unless the beats differ.

Draw 4, survivor 12, ``rtl/tnl_sequencer.sv:373``::

  u_sequencer.u_clock_control.in_flight stuck at 0 in '~in_flight', in the
  logic of u_decoder.seq_idle

``seq_idle`` then rises as soon as the control and issue stages are empty,
while operations may still be in R1 to W2. A configuration packet waiting in
``S_WAIT_IDLE`` raises ``cfg_own`` three cycles later, and the bank
multiplexers then drop every lane write that reaches W2. The resident
derived-matrix and light-prepare programs end with SYNC, which waits for the
pipeline, so no stock program leaves a write in flight at its END.

The edges run now loads a third host program, ``tests/cases/late.uc``. Its
derived-matrix program writes three words of the modelview to scratch words
120 to 122 and ends with no SYNC, and its vertex program reports the three
words in the window coordinates. A FLUSH starts the program and a MATERIAL
follows right behind it, twice, with modelviews that differ in each of the
three words. The section Late-write test program of the verification plan
describes it.

Both mutants were applied by hand as patches to a scratch copy of the RTL
outside the repository, and the bench was run there from all-ones initial
values, as the mutant check runs it. With the cases from before, both
copies passed all twelve runs. With the new cases:

.. list-table::
   :header-rows: 1

   * - Mutant
     - First failing run and line
   * - 98, the STACK match forced for ``p_level``
     - ``test=stack``: first mismatch at beat 154 (vertex 77), expected
       ``800000000163cf8000e25b580000c7fc``, got
       ``8000000001aadd80010500900000d97f``
   * - 12, ``seq_idle`` without ``in_flight``
     - ``test=edges``: first mismatch at beat 126, expected
       ``a00000000000cccd00007333ffff6666``, got
       ``a00000000000cccd00007333ffffffff``

In the mutant of survivor 12 only the last of the three writes is lost, and
the scratch word keeps its power-up value. Phase seeds 2 to 5 fail at the same
beat. Without a mutant all twelve runs pass.

No port can see them
====================

Draw 2, survivor 1, ``rtl/tnl_fifo_handshake.sv:49``, bit 1 of ``STOP``
inverted in ``u_fifo.u_fabric_handshake``. The fabric side goes from RUN
straight to CLEAR when it sees a core reset. The request and the core's
state reach the fabric side through two-flop synchronizers on the same clock
and reset, and the core reset forces the core's state to STOP at the same
instant as it raises the request. So whenever the fabric side sees the
request in RUN, it also sees the core out of RUN, and the original STOP lasts
exactly one cycle. The mutant therefore clears the write pointer and judges
``dropping`` one cycle early, and shows CLEAR instead of STOP to the core for
one cycle. The pointer is cleared again in the next cycle and the core side
uses its copy only in RUN, ``dropping`` is judged again in every CLEAR cycle,
and ``pkt_ready`` looks only at whether the state is RUN. An edge-level model
of both handshakes (``tests/cases/recovery_windows.py`` with the mutant on the
fabric side) gave the same ``pkt_ready`` and core RUN on every edge in 20,000
random cases of core, fabric, both and back-to-back core resets of 30 to
80 ns, with and without the synchronizer bypass. With core pulses shorter
than the specification's 30 ns followed by a second core reset, 9 of 20,000
cases differed. A probe in a scratch build that fails when STOP is entered
from RUN with the core still seen in RUN stayed silent in all twelve runs
from zero, all-ones and random initial values, and fired in
``test=reset_core`` with its condition inverted.

Draw 2, survivor 95, ``rtl/tnl_decoder.sv:576``, ``idle_guard`` never reset.
Every decoder clock edge outside a reset writes ``idle_guard``, to 0 unless
a job is accepted in ``S_JOB``. It is read only in ``S_JOB_WAIT`` and
``S_WAIT_IDLE``, and the decoder leaves ``S_HEADER`` after a reset only
through such an edge. Its reset value is therefore never read, whatever the
reset's length or the flop's initial value.

Draw 2, survivor 108, and draw 3, survivor 96, ``rtl/tnl_formatter_port.sv:53``,
``held`` and ``in_flight`` never reset. During a core reset the output
buffer's pointers are held equal, so ``read_ok`` and ``read_issue`` are 0,
and the skid count is 0, so ``move`` equals ``held``. At the first formatter
edge in the reset ``in_flight`` takes 0 and ``held`` takes the old
``in_flight``, and at the second both are 0. The root gates are open while
the core reset is held, and the synchronized core reset lasts at least three
core cycles plus the two release edges, or three cycles of the pin in test
mode. Only a test-mode pulse with fewer than two core edges, which the
specification rules out, could leave either flop set. A probe that fails on
a read issued during a reset stayed silent in all twelve runs from zero,
all-ones and random initial values.

Draw 4, survivor 2, ``rtl/tnl_decoder.sv:841``, ``clk_en`` stuck at 1 in
``job_valid_q & clk_en`` as the clock control sees it. ``job_valid_q`` is
high only in ``S_JOB``, where ``decoder_active`` is high. The decoder's wake
condition contains ``decoder_active`` and ``fifo_rd_valid``, and every state
from which the decoder enters ``S_JOB`` is active or reads a header with
``fifo_rd_valid`` high, so ``cg_en_decoder`` is high in every cycle in which
``job_valid_q`` is. The qualified and the raw signal are the same, and the
mutant changes no value, not even the gate pulses. A probe that fails on
``job_valid_q`` high with the gate closed stayed silent in all twelve runs.

Results
=======

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - default
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - ``--seed 2``
     - 26 of 30, 13 of 20 (fails), survivors 1, 95, 98 and 108 of ours
     - 26 of 30, 15 of 20 (passes), 98 caught by ``test=stack``, 1, 95 and
       108 remain
   * - ``--seed 3``
     - 28 of 30, 17 of 20, survivor 96 of ours
     - unchanged, 96 remains
   * - ``--seed 4``
     - 25 of 30 (fails), 19 of 20, survivors 2 and 12 of ours
     - 26 of 30 (passes), 12 caught by ``test=edges``, 2 remains

In the draw with ``--seed 2``, survivor 110 (``w2_valid`` of lane 1) was
proved equivalent in the later run, where the first run had left it
undecided. Nothing we changed touches the lanes, so the prover only finished
within its time on that run.

The cases of ``test=stack`` and ``test=edges`` changed, with beats added
after those of the existing tests, and every other run's cases are the same.
``test=stack`` went from 42,797 to 46,806 core cycles and 75 to 81 vertices,
``test=edges`` from 11,570 to 11,972 and 62 to 66 vertices. The testbench
itself is unchanged.

All twelve runs pass (``--only lock,design,bench``, 16.5 s with the build).
Their simulation took 2.92 s before and 2.94 s after, which is within the
noise of the shared machine, for 3,464 and 3,495 us of simulated time. The
default draw and the coverage check (98.5% of lines, 98.4% of branches) pass,
the cases written again from the generator differ only in ``test=stack`` and
``test=edges``, and ``tests/seeds/run.sh 14 16`` passes all 24 runs.

Not checked
===========

The arguments for the five remaining survivors are by reading the RTL, an
edge-level model of the handshake and probes in scratch builds, not by a
formal proof. The probe on ``job_valid_q`` and the one on reads during a
reset were not seen to fire on a bad input, only the handshake probe was.
Our first baseline runs of the draws with ``--seed 3`` and ``--seed 4`` read
the cases while we were changing them, so the table's before column for
``--seed 4`` comes from a later run on the unchanged worktree.
