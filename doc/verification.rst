===========================
Moraine-TnL verification
===========================

The top-level testbench ``tnl_tb`` checks ``moraine_tnl`` the way the command
processor and the rasterizer see it. It sends packets into the west port from a
stimulus file and compares every beat that leaves the east port with the beat
that the engine model predicts. The stimulus and the expected beats of each run
are written by ``tests/cases/gen_cases.py``, which passes the same packets
through ``model/engine.py``. The model runs the microcode on ``model/isa.py``, so
the comparison is bit-exact. The generator also compares a few hard cases with
the floating-point reference ``model/gl_reference.py``.

The bench has twelve runs, each selected by a plusarg such as
``+test=workload``. A run passes when its last bench line is ``BENCH PASS``. The
first failed check prints ``BENCH FAIL`` with the reason and ends the run.

.. contents::
   :local:
   :depth: 1

Testbench
=========

Clocks and resets
-----------------

``core_clk`` runs at the period given by ``+period_ns`` (7.142 ns when the
plusarg is missing) and ``fabric_clk`` at 10 ns. Each clock starts at a random
phase. Both reset pins start high and fall together after the second rising
edge of each clock (see Random start state for the reason). The bench releases
them after eight more cycles of each clock, in a random order and at random
phases. Every reset edge that the bench makes is moved at least 30 ps away from
the edges of both clocks, so no outcome depends on the simulator's event order.

A reset that a run applies later holds its pin low for a given number of rising
edges of both clocks. The minimum of the reset section is three of each, which
is what the runs use unless they say otherwise. The pin is then released a
fixed fraction of a period later, or, for the phase sweeps, a given time after a
rising edge of the other side's clock.

``test_mode`` is a bench signal that the stimulus can raise between resets.
``scan_en`` and ``scan_in`` stay low, so with ``test_mode`` high the engine is
in capture mode, where only the reset synchronizers are bypassed.

Packet driver
-------------

The driver plays the stimulus file on the fabric clock. It raises
``pkt_valid`` with a word, holds the word until ``pkt_valid`` and ``pkt_ready``
are both high at a rising edge, and then moves on. Words of a packet follow each
other without gaps unless the stimulus asks for idle cycles, which is how the
transform run sets its arrival rate.

The handshake is sampled by a clocked block at the fabric edge, and the driver
changes ``pkt_valid`` and ``pkt_data`` a quarter cycle after the edge. We do it
this way because a coroutine that reads ``pkt_ready`` straight after the edge
can see the value that the dut has just written there, and would then count a
word that the dut never took.

A reset changes what the driver does next, in the same way as a command
processor that sees the reset:

* A fabric reset drops the packet that was being sent if any of its words was
  taken. ``pkt_valid`` falls with the reset pin.
* A core reset alone lets the driver finish a packet that it had started, and
  the FIFO's packet tracker discards the rest. A packet that was not started is
  dropped at once.
* After a core reset the driver waits for both pins to be high and goes on with
  the next segment of the stimulus, which reloads the engine.
* The next header is presented in the first fabric cycle after the pins are
  released. It must then wait for ``pkt_ready`` and decode, which the outputs
  that follow check.
* A fabric reset that the stimulus marks for recovery drops whatever the
  driver was sending, even a header that was only offered, and the driver goes
  on at the start of the recovery in the stimulus.

A segment starts with what the host sends after a core reset: the microcode
store, viewport, matrices, material, light model, lights and enables.

For the recovery after a fabric reset that loses packets, the driver acts as
the host in the Resets document. It sends a FLUSH, waits until ``vtx_valid``
has been low for 8,192 core cycles with ``vtx_ready`` high and notes how many
vertices have left by then. After the whole configuration it sends the
vertices of the interrupted block again, leaving out the ones that had left.

Output checker
--------------

The checker compares every beat that the rasterizer takes (``vtx_valid`` and
``vtx_ready`` high at a rising ``core_clk`` edge) with the next expected beat.
``vtx_ready`` follows one of these patterns, chosen by the stimulus: always
high, random with a given probability, bursts of low and high cycles, held low,
or high until a vertex start is taken and then low until the core is reset.

Two kinds of expected entries relax the comparison around resets:

* A core reset makes the checker skip to the next segment of the expected
  beats. The beats taken before the reset must be a prefix of the old segment,
  and the first beat after it must carry the vertex marker (bit 127).
* The vertices of packets that a fabric reset can lose are marked lossy. When a
  vertex start arrives, lossy vertices that do not match it are passed over.

The stimulus can open a silent window, in which no beat may leave at all and
every word must be taken within a given number of fabric cycles. This is how
the bench checks that vertices ahead of a microcode load are dropped and that
the engine does not hang on them. A pair of marks can also open a window over
which the bench measures the longest time between two vertex starts and
requires it to stay below a limit.

The bench also fails a run in these cases:

* ``vtx_valid`` is high 10 ps after ``core_rst_n`` falls, or at a core edge
  during a core reset.
* ``pkt_ready`` is high 10 ps after ``fabric_rst_n`` falls, at a fabric edge
  during a fabric reset, or after the fourth fabric edge of a core reset.
* ``pkt_ready`` is still low 16 fabric cycles after the later pin was released.
* ``pkt_ready`` comes back outside the recovery window of a reset of one pin
  (see Recovery windows).
* A gated clock rises away from a rising edge of its root clock.

These checks apply to the power-up reset as to any other, from the fall of
the pins on. Nothing is judged before that fall.

SRAM enable and clock-gate counting
-----------------------------------

The bench contains its own models of the three kit macros in use
(``RM_IHPSG13_1P_256x32_c2_bm_bist``, ``RM_IHPSG13_1P_256x64_c2_bm_bist`` and
``RM_IHPSG13_1P_64x64_c2_bm_bist``). They behave like the kit's functional
model: a masked write with a write-through read when both enables are high, a
registered read, and the BIST port taking over every pin when ``A_BIST_EN`` is
high. Each model also counts the rising edges at which ``A_MEN`` is high, in a
counter of ``tnl_tb_pkg`` chosen by its instance path (``%m`` contains
``u_mtx_bank0`` and so on). The bench fails at once unless exactly one model is
bound to each of the eleven macro instances, so a build with other models cannot
pass silently.

``tb/sg13g2_slgcp_1.sv`` models the kit's clock gate. Its latch is open while
``CLK`` is low, and ``GCLK`` is ``CLK`` and the latched ``GATE | SCE``. The model
counts the rising edges of ``GCLK`` in the same way, one counter for each of the
six root gates (``u_cg_decoder`` to ``u_cg_formatter``) and each of the eight
FIFO entry gates (``g_entry[0]`` to ``g_entry[7]``). The clock generators note
the time of every rising edge just before they raise the clock, and the model
counts a ``GCLK`` edge that does not fall at that time on its root clock
(``core_clk`` for the root gates, ``fabric_clk`` for the entries). Any such
edge fails the run at the end. A gate fed from the wrong clock or the wrong
edge is caught this way, even where the data it clocks comes out right.

A gate-level simulation takes the cell from Liberty, so no model registers and
the bench prints that the pulses are not counted. The gate checks are then left
out and nothing else changes. With the bench model, exactly one model must be
bound to each of the fourteen instances.

The model of ``u_ucode`` starts from random words when the stimulus gives a
seed, as the store does after power-up. The words come from a splitmix64
generator in ``tnl_tb_pkg``, so every simulator draws the same ones. The model
also copies every word written into the package, and the stimulus can require
that the store holds a given image.

The stimulus can take a snapshot of the counters and later require that no
SRAM was enabled and no gate pulsed, that no light bank was enabled, that a
given set of SRAMs was enabled and a given set of gates pulsed, or that only a
given set of SRAMs was enabled since the snapshot.

Watchdogs
---------

Each stimulus file gives a budget of core cycles for its run, about 1.5 times
what the run takes. A run also fails after 40,000 core cycles without a word
taken, a beat checked or a programmed wait. After the last expected beat the
bench waits 600 more core cycles, so an extra beat fails the run, and then
prints the enable counts, ``FIGURE cycles`` (core cycles from the end of the
power-up reset) and ``BENCH PASS``.

Engine model
============

``model/engine.py`` takes whole packets and returns the vertices that the
engine sends out, in order. It holds the decoder's state and two
``model.isa.Lane`` objects, whose banks stand for the two lanes' copies.

* VERTEX writes the eleven components into the filling input buffer (pair
  ``n/2``, half ``n mod 2``). At 32 vertices the buffer is handed over.
* A configuration packet first hands over a partly filled buffer and then
  writes both lanes' banks. Light, material and light-model values are staged in
  the scratch banks while lighting is off and copied to the light banks by the
  ENABLE that turns lighting on.
* MATRIX, VIEWPORT, a STACK that moves a level and an ENABLE that changes a
  field mark the derived matrices stale. LIGHT, MATERIAL, LIGHTMODEL and such an
  ENABLE mark the light-prepare results stale. Before the next VERTEX or FLUSH
  the derived-matrix program runs if needed, then the light-prepare program if
  lighting is on.
* A hand-over runs the vertex program (lit or unlit by the current enable) on
  both lanes for each pair, lane 0 on the low half and lane 1 on the high half,
  and packs the staging slots of each vertex into beats as the interface
  describes, clip code included.
* The microcode flag of the interface is kept as ``store_loaded``. A core
  reset clears it and a MICROCODE packet with a payload sets it. While it is
  clear, VERTEX and FLUSH packets are dropped, so no program runs. A MICROCODE
  packet cut by a fabric reset clears it (``cut_microcode``).
* Programs run from the loaded store followed by the routine ROM, both taken
  from the assembler. A store image that the host loads in place of the
  resident one runs the same way, entry table included.

A new model starts with every bank word undefined (``None``), and the generator
starts a new model for each segment after a core reset. A program that reads a
word the host never sent therefore stops the generator. This is how we found
that the derived-matrix program reads the scene ambient colour when lighting is
on, so every set-up now sends a LIGHTMODEL packet.

Case files
==========

Each run has ``tests/cases/NAME.stim`` and ``tests/cases/NAME.exp``, text files
read by ``$readmemh``. The first line of each says that it is generated. A
stimulus line is an op (bits 79:72), an argument (71:64) and data (63:0).

.. list-table:: Stimulus ops
   :header-rows: 1

   * - Op
     - Name
     - Argument and data
   * - 00
     - SETUP
     - data: watchdog budget in core cycles (31:0) and the seed of random
       microcode store words (63:32), 0 for none (first line only)
   * - 01
     - WORD
     - argument bit 0: header; data: the packet word
   * - 02
     - GAP
     - data: fabric cycles with ``pkt_valid`` low
   * - 03
     - WAIT
     - data: core cycles with ``pkt_valid`` low
   * - 04
     - DRAIN
     - data: expected entry that the checker must reach
   * - 05
     - RESET
     - argument: 1 core, 2 fabric, 3 both, 4 between beats, 8 fabric first,
       16 release after the other clock, 32 the host recovers; data: word
       position (7:0), delay in ps (23:8), core edges (31:24), fabric edges
       (39:32), skew between the pins in ps (55:40), release after the other
       clock's edge in 100 ps (63:56)
   * - 06
     - SEGMENT
     - start of the reload after a core reset
   * - 07
     - READY
     - argument: pattern; data: low cycles (15:0), high cycles (31:16),
       probability of high in 1/256 (39:32)
   * - 08
     - ENABLES
     - argument: 0 snapshot, 1 no SRAM and no gate, 2 no light bank, 3 the
       SRAMs and gates whose bits are set in data, 4 only the SRAMs whose bits
       are set; data: SRAMs (10:0) and gates (29:16), in the order of
       ``tnl_tb_pkg``
   * - 09
     - TEST
     - argument: the new ``test_mode``, changed only while both pins are high
   * - 0A
     - STORE
     - argument: store word; data: the word that the microcode store must hold
   * - 0B
     - SILENT
     - argument 1 opens a silent window, with data the most fabric cycles a
       word may wait; argument 0 closes it
   * - 0C
     - QUIET
     - data: core cycles of quiet output to wait for
   * - 0D
     - RECOVER
     - start of the host's recovery after a fabric reset
   * - 0E
     - RESEND
     - data: output number of the block's first vertex (31:0), counted from
       0 in the run, and the number of vertex packets in the block (47:32),
       which follow
   * - FF
     - END
     - end of the stimulus

A RESET applies to the next packet. Position 0 fires when its header is
presented, and position ``j`` when its word ``j`` has been taken. The delay
counts from the driver's next change, a quarter cycle after that edge.

An expected line is a tag (bits 135:128) and a beat (127:0). Tag 00 is a beat,
01 a beat of a lossy vertex, 10 the start of a segment, 20 a mark that prints a
``FIGURE`` line when the next beat is taken (or, for marks 7 and 8, opens a
window and checks its cycle count against the range in the mark, and for marks
9 and 10 opens a window and checks the longest time between vertex starts in
it against the upper limit in the mark), and FF the end.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - What it does
     - Findings
   * - ``test=workload``
     - Eight positional spot lights with attenuation. A rotating object is
       drawn in two frames of 28 vertices, each frame with its matrix, the
       eight lights and the material. The vertices are sent back to back, so
       the engine sets the pace. ``FIGURE window_start_ns`` and
       ``FIGURE window_end_ns`` mark the second frame's output for the power
       window. Every SRAM but the scratch banks must be enabled, and every
       root gate and FIFO entry gate must pulse.
     - R3, D1
   * - ``test=throughput``
     - One directional light and a material with specular colour and
       shininess 10.3 (``0x000A4CCD``), 560 vertices, then shininess 128 and
       260 vertices. ``FIGURE cycles_per_vertex`` and
       ``FIGURE cycles_per_vertex_shininess128`` give the mean core cycles
       between vertex starts at the east port, leaving out 30 vertices at each
       end.
     - R1
   * - ``test=idle``
     - Clocks running and no packets for 2,000 core cycles after reset, then a
       short burst of work and a second idle window. No SRAM may be enabled and
       no root or entry gate may pulse in either window. The first window
       starts 20 core cycles after the reset and the second 100 cycles after
       the last beat, when every enable has fallen.
     - D2
   * - ``test=transform``
     - The workload's frames with lighting off, still carrying the light and
       material packets, at the rate the workload reaches (one vertex every
       507 fabric cycles). No light-bank enable is allowed. Lighting is then
       turned on for two vertices, which checks the staged copies. Last come
       160 unlit vertices back to back, whose middle 96 must take the cycle
       model's 43 cycles a pair (``model/schedule.py``), within 4 cycles, so
       a Newton slot that issues late shows. After that the store holds the
       FMT alias program (see Hand-over and interlock programs), and 160
       more unlit vertices are held to its own cycle model in the same way.
     - R8
   * - ``test=config``
     - Back-to-back matrix, microcode, stack, enable, light, viewport and
       unknown packets between batches of 1 to 33 vertices. All eight lights,
       the material and the light model are staged with lighting off and then
       enabled. Two-sided lighting, store reloads in pieces, the orthographic
       0 to 1280 projection and a modelview scale of 0.01. The generator
       requires that the unlit, lit, derived and prepare programs all ran.
     - R3, R5, P2, P4
   * - ``test=stack``
     - Fifteen modelview pushes with a distinct matrix and vertices at each
       level, lit by a directional and a positional light (lighting off for two
       levels), a push at the top, pops back to level 0 with vertices at each
       level, a pop at level 0, and the projection stack with a push at the top
       and a pop at the bottom. The push from level 11 to 12, with the engine
       otherwise idle, may enable the scratch banks only. Last, with the
       projection at level 1, LIGHT packets for lights 3 and 7, whose header
       bits 0 and 1 are set as in a projection pop, each followed by a
       modelview and vertices that show the projection level.
     - R2
   * - ``test=exponents``
     - Shininess 0, 0.5, 10.3 and 128 with n.h of exactly 1 and of 0, and spot
       exponents 0, 2.5 and 128 with the spot off, on the axis, inside, on and
       outside the cone.
     - R4
   * - ``test=edges``
     - Clip-code edges at x, y and z equal to w and -w and one LSB either side,
       w of 0, negative, one LSB and 32767, x = 900 with w = 1000, colours
       outside 0 to 1, a modelview that saturates the eye coordinates, zero,
       tiny and huge normals, and a positional light 300 units away. Then the
       register test, the park test and the late-write test below, the
       resident store loaded again and three lit vertices. Last comes the
       operand test below.
     - P1
   * - ``test=backpressure``
     - Random ``vtx_ready``, one-cycle toggling, long low bursts, and
       ``vtx_ready`` held low until the 256-beat output buffer is full and the
       lanes stall, with two-sided lighting (three beats per vertex). Last
       come twelve unlit vertices from the colour-first program (see
       Hand-over and interlock programs).
     -
   * - ``test=reset_core``
     - Starts with the microcode load below, from random store words. Then
       core resets at each word position of a vertex packet and at several
       positions of light, matrix, microcode, enable and flush packets, with
       delays of 0.3 to 12 ns, half of them with vertices still in the lanes.
       Two resets fall between the beats of a vertex with ``vtx_ready`` low,
       two are longer (40 core edges, and 12 core and 9 fabric edges), and one
       hits the reload itself.
     - R6, R9, P5
   * - ``test=reset_fabric``
     - Fabric resets at each word position of a vertex packet, each at six
       delays from a quarter cycle to about 2.8 fabric cycles after the word,
       with traffic running, and one reset of 25 fabric cycles. Then seven
       fabric resets released 0.4 to 6.4 ns after a ``core_clk`` edge, in
       steps of 1 ns. Last come two resets that lose complete packets (see
       below), each followed by the host's recovery. At each of these two
       resets the bench checks at the ports that the packets were taken and
       still held, and a separate probe run checks the decoder.
     - R10, P6
   * - ``test=reset_both``
     - Both resets at the minimum length, together, the core first or the
       fabric side first, with skews of 0 to 30 ns. Then ten core resets
       released 0.4 to 9.4 ns after a ``fabric_clk`` edge, in steps of 1 ns.
       In the capture-mode phase that follows, four fabric and four core
       resets with ``test_mode`` high are spread over the same phases.
     - P3

Reset runs
==========

The delays put each reset in a different cycle of a word's way through the
input register, the FIFO and the pointer synchronizers. The two clocks drift
against each other, so the phase at the core side changes from one event to
the next.

After a core reset the expected beats continue with the segment that the
host's reload produces, computed by a new model with undefined banks. After a
fabric reset alone the engine keeps its configuration, so the model goes on.
Four vertex packets around such a reset are marked lossy. The two before the
interrupted one can still sit in the FIFO, the interrupted one is dropped by the
decoder, and the one after it can have started before the reset lands. The
packets before them are fourteen or more words back, more than the FIFO and the
input register hold, so they must come out. Configuration packets never stand
in that window, because a configuration packet cut by a fabric reset leaves its
target undefined. The generator replays every combination of lost packets and
stops if any of them changes another vertex's beats.

The R9 case takes a vertex start, holds ``vtx_ready`` low and resets the core
two and five cycles later, while the colour beat waits at the port.

The phase sweeps release a reset at 1 ns steps after an edge of the other
clock, so the FIFO handshake meets every phase of the crossing. Each sweep
reset hits a packet in flight. The checker then requires the words after the
recovery to come out (no vertex may be lost beyond the lossy window, and a
core reset's reload must produce its whole segment) and no stale word to be
decoded (every beat must match). The recovery window below is checked for
every reset.

Microcode load
--------------

``test=reset_core`` starts with random words in the microcode store (seed 3),
as after power-up, and checks the microcode flag in three places:

#. After power-up, 5 and then 40 vertices, each group with a FLUSH, before
   any MICROCODE packet.
#. After a core reset at word 23 of the first MICROCODE packet, which leaves
   the store partly written, four vertices and a FLUSH. Then the camera, two
   lights, the material, the light model, an ENABLE that turns lighting on, an
   empty MICROCODE packet and three more vertices with a FLUSH.
#. After a reload cut at word 40 by a fabric reset, three vertices and a
   FLUSH.

Each of these is a silent window, in which no beat may leave and every word
must be taken within 2,000 fabric cycles. The window ends 3,000 core cycles
after the last FLUSH with a VIEWPORT and a projection MATRIX. Both wait for
idle lanes, so they are taken only when no program is stuck. The whole image
is then loaded, the bench compares the 64 store words with it, and the
vertices that follow are checked against the model. In the second place the
configuration sent before the load leaves the derived matrices and the
light-prepare work stale, so the first vertex after the load must run both
programs first, as the model does.

Packets lost by a fabric reset
------------------------------

``test=reset_fabric`` ends with two fabric resets that drop complete packets,
each followed by the host's recovery from the Resets document. A configuration
packet is held at the decoder while earlier vertices keep the lanes busy, and
the reset falls while packets behind it wait in the FIFO:

.. list-table::
   :header-rows: 1

   * - Held at the decoder
     - Behind it at the reset
     - Lanes busy with
   * - MATRIX, with its 8 payload words in the FIFO entries
     - ENABLE that turns lighting on, taken into the input register; MATERIAL
       header offered with ``pkt_ready`` low
     - 50 unlit vertices
   * - VIEWPORT, with its 3 payload words in the FIFO
     - ENABLE that turns on two-sided lighting; MATERIAL header and 3 payload
       words
     - 12 vertices lit by eight spot lights

The input register in front of the FIFO holds a ninth word, so the whole
ENABLE behind a held MATRIX gets in, as in the failing case of row P6. The
modelview stack stands at level 1, so the recovery sends 15 pops, one
projection pop, the projection, level 0, a push and level 1. In the second
event the lit vertices ahead of the VIEWPORT leave over about 8,700 core
cycles, so a host that stopped waiting early would count too few of them and
send some again.

The expected beats come from a model of the stream as the host meant it,
with every lost packet in place, so the vertices after the recovery must be
lit as the lost ENABLE asked. The generator replays the recovery with each
combination of lost packets taken or not and stops if any of them gives other
beats. It also stops if the recovery without its ENABLE would give the same
beats, since the check could not fail then.

Checks that the packets were held
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The beats cannot show whether a reset fell in the case it was written for,
because the recovery gives the same beats whether the packets were lost or
taken. A change of the RTL or of the stimulus timing could move the reset out
of that case, and every beat would still match. The stimulus therefore marks
each held packet (op ``0x0F``, just before its header), and at the fall of the
next fabric reset the bench checks what the ports can show:

.. list-table::
   :header-rows: 1

   * - Check at the fall
     - Held MATRIX
     - Held VIEWPORT
   * - words taken from the held header on, each a ``pkt_valid`` and
       ``pkt_ready`` at a fabric edge
     - at least 10: the MATRIX and the ENABLE
     - at least 9: the VIEWPORT, the ENABLE, and the MATERIAL header with 3
       payload words
   * - vertex ahead of the held packet that must not have left (output
       number)
     - 413, the last of the 50 unlit vertices
     - 435, the last of the 12 lit vertices
   * - a word offered at the closed port (``pkt_valid`` high and
       ``pkt_ready`` low)
     - the MATERIAL header
     - not checked

With seed 1, 10 and 9 words were taken, and 372 and 424 vertices had left
when the resets fell. The vertex check shows that the lanes still had work
from before the held packet. It cannot show that the decoder still held the
packet, nor that the ENABLE was not yet read, since no port carries either.

The probe run does that. ``make probe-reset-fabric`` builds the bench with
``tests/probes/reset_fabric_probe.sv``, which binds one probe into
``tnl_decoder`` and one into ``tnl_fifo``. The file is not in the bench's file
list, so the sign-off never sees it. The run plays ``test=reset_fabric`` with
phase seeds 1 to 4 and requires the following at the fall of each marked
reset:

#. The last header that the decoder popped is the held packet's header, and
   no word was popped after it.
#. The decoder is in ``S_JOB`` or ``S_WAIT_IDLE`` with ``cfg_own`` low, and
   ``words_left`` is the packet's whole payload.
#. Among the unread words, taken in order from the FIFO entries and then the
   input register, the word after the held payload is an ENABLE header.

It prints ``PROBE FAIL`` with the reason and fails on the first check that
does not hold. It also fails when it probed no reset, fewer resets than the
stimulus marks, or other than two, and when the bench itself fails. With every
seed, the MATRIX was held in ``S_JOB`` (the partly filled buffer still waiting
to be handed over) with the ENABLE in the input register, and the VIEWPORT in
``S_WAIT_IDLE`` with the ENABLE in FIFO entry 1. The run takes about 18 s,
most of it the build.

After the second recovery the bench measures the longest time between two
vertex starts over 37 vertices lit by eight spot lights with attenuation and
two-sided lighting, with configuration packets between batches of six. It must
stay below the host's quiet time of 8,192 core cycles.

.. list-table:: Time between vertex starts, core cycles
   :header-rows: 1

   * - Between two vertices
     - Cycles
   * - the pairs of a batch
     - 1,800
   * - a LIGHT packet
     - 2,794
   * - a MATRIX packet
     - 3,205
   * - the whole configuration of the recovery
     - 4,597
   * - ENABLE off, eight LIGHT packets, MATERIAL and ENABLE on
     - 4,945

The last row is from release 2.2's bench run, the others from release 2.0's
programs, whose derived-matrix routine took fewer cycles.

The longest gap is thus not one pair but a pair after the derived-matrix and
light-prepare programs and the copy of the staged lights, and the quiet time
is 1.66 times that.

Recovery windows
----------------

For a reset of one pin the bench knows when ``pkt_ready`` must come back, not
only the limit of 16 cycles. We count the fabric edges after the release at
which ``pkt_ready`` is still low. With ``c1, c2, ...`` and ``f1, f2, ...`` the
core and fabric edges after the release, a core reset goes like this:

#. The core reset synchronizer releases the core side at ``c2``.
#. The core handshake's own synchronizers come out of reset showing RUN and a
   fabric reset, so they need ``c3`` and ``c4`` to fill. The core enters CLEAR
   at ``c5`` and WAIT at ``c6``.
#. The fabric side, in CLEAR since the reset, samples the core in CLEAR at the
   first fabric edge ``e`` at or after ``c5`` and enters WAIT two edges later.
   Depending on where the release falls in both periods, ``e`` is ``f3``,
   ``f4`` or ``f5``.
#. The core samples WAIT at its next edge and enters RUN two core edges later.
#. The fabric samples RUN at its next edge, which comes 14.3 to 31.4 ns after
   it entered WAIT, that is two or three fabric cycles at the nominal clocks.
   ``pkt_ready`` is set two edges later, and the bench sees it high at the
   edge after that.

So ``pkt_ready`` is low for 6 or 7 edges from ``e`` on, and the count is 9 to
12. For a fabric reset the fabric side enters CLEAR at ``f5`` and WAIT at
``f6``, the core sees WAIT and enters RUN, and the count is 10 or 11 in the
same way. In capture mode the pin releases its own side at once, which takes
two edges off that side's part. Core resets then need 8 to 11 cycles and fabric
resets 8 or 9.

.. list-table:: Recovery windows at the nominal clocks, fabric cycles
   :header-rows: 1

   * - Reset
     - Functional
     - ``test_mode`` high
   * - ``core_rst_n`` alone
     - 9 to 12
     - 8 to 11
   * - ``fabric_rst_n`` alone
     - 10 or 11
     - 8 or 9
   * - both pins
     - at most 16
     - at most 16

The windows are exact. ``tests/cases/recovery_windows.py`` models the reset
synchronizers and both handshake sides edge by edge, and over 5,000 random
release times and clock phases for each case it prints the windows in the
table. It also gave the same count as the RTL for each of 1,694 resets that the
bench applied.

The lower bounds matter as much as the upper ones. A core side that leaves WAIT
before it has seen the fabric side there, or one that misreads the fabric
state, gets back to RUN before the fabric side has reached WAIT, and
``pkt_ready`` is back after 7 or 8 cycles. A reset synchronizer that is not
bypassed in test mode adds two edges, which only the capture-mode windows can
see. The windows are checked only at the nominal periods, and the bench says
so when it runs at another one.

The 160 MHz grade is checked outside the sign-off too. ``make bench-fast``
runs all twelve runs with ``+period_ns=6.25`` from random initial values
(``tests/seeds/run.sh`` at seed 1 with ``PERIOD=6.25``), one log per run in
``build/fast``, and ``make check-recovery-fast`` checks their logs. At that period the
bench holds each recovery to the limit of 16 cycles alone and prints, for each
kind of reset, the fewest and most cycles it saw. ``scripts/recovery_check.py``
then compares every printed range with the windows that the model gives at
6,250 ps (Resets, Recovery at 160 MHz). It fails on a range outside its window,
a missing log, a log without ``BENCH PASS`` or without a recovery line, a
recovery line that it cannot read, and recovery counts that do not add up to
the run's resets plus the power-up release. The bench's own releases need not
reach the ends of a window (a core reset takes 11 cycles for about one release
in 80), so the check bounds the ranges and does not ask for the extremes.
``tests/faults/recovery_core_early.py`` moves the first range of core resets in
a log down to 7 cycles, which the check must reject.

Register test program
=====================

The host may load any program into the store, and the edges run does so with
``tests/cases/registers.uc``. The program reads and writes all 32 register
addresses, more than the resident programs may use, so its image is assembled
with the bound raised and committed::

   python3 ucode/asm.py --registers 32 tests/cases/registers.uc -o tests/cases/registers.hex

The generator stops if the image is not that of the source, or if the vertex
entry is odd.

The entry table points the unlit and lit entries at word 2 and the derived and
prepare entries at an END in word 1. The resident image has its unlit program
at word 1, so a fault that sets bit 0 of the loaded entry table only shows with
an even entry like this one. The program does the following for each vertex:

#. It writes r0 to r13 with the seven values of the normal and colour and
   their squares, and r20 to r31 with products, sums and differences of them.
#. It sends two RCP results to r18 and r19 while the words below and above
   hold values, and reads them back at once. Then it sends LOG2, RSQ, EXP2
   and RCP results to r14 to r17 while r18 and r19 hold theirs, and a last
   RCP result to r31.
#. It passes every address through the multiplier once more, where a wrong
   exponent changes the value.
#. It adds r26 to r19 through port A and r18 times r31 to r18 through port B.
   The last term sets the exponent of a result, so a word beyond the file that
   reads with an exponent other than 0 scales r18 or r19.
#. It writes one group of addresses to the staging slots, picked by a 1.0 in
   one of x, y, z and w (four terms, three of them multiplied by zero).

With 20 words, r20 to r31 lie beyond the file. They drop the products, sums,
differences and the last RCP result, and must read as zero, mantissa and
exponent. At this size r26 and r31 add nothing to r18 and r19, which keep
their values unless the exponent is wrong. With lighting off a vertex shows
seven addresses, so four vertices per lane cover r0 to r27. The same eight
vertices with two-sided lighting add the back colour, which carries r28 to
r31 for the first group. Every address thus appears in the beats, a word of
the file with its value and a word beyond it as zero.

The generator checks this before it writes the run. It runs the program once
per group on a model lane of all 32 words, in which every word ends with a
value of its own, and so traces each staging slot to the address it reports.
It stops unless every address is reported, with its nonzero value in a lane of
``REGISTERS`` words, or as zero beyond it. It then runs the program on a
model lane whose missing words read with exponent -1 through port A only, and
again through port B only, and stops unless each run changes a word inside
the file. After each batch it also checks that the model's registers are all
different. The park test below follows. The store is then loaded with the
resident image again and three lit vertices follow, which also run the
derived-matrix and light-prepare programs from the reloaded store.

The program serves a file of 20 to 26 words as it stands. Another count in
that range needs only ``REGISTERS`` in ``model/isa.py`` and
``LANE_REGISTERS`` in ``rtl/moraine_tnl.sv``, after which the cases are
written again (the image stays). From 27 words on, r26 lies inside the file
and the generator stops, because a stray exponent through port A no longer
changes a word of the file. The port A check must then read a higher word.
Below 20 words the Newton results would partly fall beyond the file, so the
six Newton destinations (r14 to r19) must move down with it.

Park test program
=================

A Newton result that arrives while W2 writes a register waits in the park of
the register file, and reads A, B and C take it from there (MAC lane, Register
file). The resident programs send Newton results only to r0, r11 and r15 to
r19, and the register test only to r14 to r19, so most words and address bits
of the park were never used at the top level. After the register test the
edges run therefore loads ``tests/cases/park.uc``, assembled into
``tests/cases/park.hex`` in the same way, and sends three pairs of unlit
vertices. Each lane reports groups 0, 1 and 2 once, as in the register test.

The program does the following for each vertex:

#. It sends RCP and RSQ results of the normal and colour values and of their
   sums to r0 to r19. No register write follows them, so each result is
   written from slot 0 of the park in the cycle after it arrives.
#. It sends LOG2 results of r0 and r1 to r0 and r1, and in the same way to
   the other nine pairs up to r18 and r19. Each pair then calls a routine
   that keeps the write port busy until the results have arrived, and
   ``mac 2x1 rN = rN/1 * rN/1 acc`` reads the pair through A and B from slots
   0 and 1 and through read C from slot 0. Its own W2 writes cancel both
   parked results.
#. It parks r9 and r10 again. ``mac 1x1 r10 = r10 * r9 acc`` reads r10
   through A and read C from slot 1 and r9 through B from slot 0, and r9 is
   then written from the park while the next pair's writes go on.
#. It parks r5 and r6, reads both through A and B, and requests a newer
   LOG2 result for r6. The free W2 slot of that request writes r5, the older
   r6 moves to slot 0, and the newer result replaces it there. The newer r6
   is then read from the park through A, B and C.
#. It writes one group of words to the staging slots as the register test
   does.

The buffer values lie from 0.05 to 0.12, so the RCP and RSQ results lie above
2 and the LOG2 results of the ten pairs above 1. All 20 words end positive,
with exponent 0 and different values, which the generator checks for every
vertex.

The routine first runs an NSCAN of six terms, which writes no register, and
then twelve single-term results that copy eight words of the other half of
the file onto themselves. A pair of LOG2 results whose first term issues in
cycle ``c`` answers from ``c+17`` to ``c+20``, and which lane answers first
depends on the Newton unit's priority. The table follows r0 and r1 through the
first pair in the edges run, as the lanes saw it. The write port is busy from
two cycles before the first response until the accumulate's own writes, so
the pair could answer up to three cycles earlier or one cycle later without
changing a read.

.. list-table:: The pair r0 and r1, from the issue of its first term
   :header-rows: 1

   * - Cycle
     - Lanes
   * - ``c``, ``c+1``
     - LOG2 results for r0 and r1 issue, and read r0 and r1 from the file in
       R2 at ``c+2`` and ``c+3``
   * - ``c+2`` to ``c+7``
     - the NSCAN issues
   * - ``c+8`` to ``c+19``
     - the copies issue, and write r12 to r19 and r12 to r15 in W2 from
       ``c+15`` to ``c+26``
   * - ``c+17``, ``c+18``
     - lane 1 receives r0 and r1 and parks them in slots 0 and 1
   * - ``c+19``, ``c+20``
     - lane 0 does the same
   * - ``c+20``, ``c+21``
     - the accumulate issues, and reads r0 from slot 0 and r1 from slot 1
       through A and B in R2 at ``c+22`` and ``c+23``
   * - ``c+22``, ``c+23``
     - the next pair's LOG2 results issue, and their free W2 slots at ``c+29``
       and ``c+30`` find the park empty
   * - ``c+27``
     - W2 adds into r0 with read C from slot 0 and cancels it, and r1 moves
       to slot 0
   * - ``c+28``
     - W2 adds into r1 with read C from slot 0 and cancels it

The generator checks the schedule before it writes the run. It steps three
runs of the program in a row through the cycle model (``model/schedule.py``)
at each of the four phases of the Newton unit's priority, notes every read A
and B in R2, every W2 write and every Newton response, and runs the park of
each lane by the rules of the MAC lane document. It stops unless, in every
run and both lanes, each of r0 to r19 is parked, read from the park through
A, B and C and written from the park, a W2 write cancels a parked result, a
newer result replaces a parked one and is read from the park, and each slot
is read for a word with each address bit at 0 and at 1. A result dropped in
the W2 cycle of its own word, or a third parked result, stops it too.

We compared the cycle model with the RTL through a probe bound into both
lanes in a Verilator build of the bench, which the committed bench does not
contain. It printed the park, the register reads A and B, the W2 writes and
the Newton responses in every cycle. For each of the three pairs of the edges
run, the 515 events from 12 cycles before the first response to 12 cycles
after the last fell in the same cycles as in the cycle model at one of its
phases, so the park held and lost the same results.

The faults below were planted as patches in ``tests/faults/`` and are
``[[fault]]`` entries of the sign-off configuration. The survivor of the
mutant check is the first of them. Each fails ``test=edges`` at one of the
beats of the park test (114 to 117), except two that the other runs caught
before. The other eight passed all twelve runs with the cases as they were
before the park test.

.. list-table::
   :header-rows: 1

   * - Fault
     - First failing beat of ``test=edges``
   * - bit 1 of the parked address taken as 0 where word 10 of lane 1 loads
       from the park
     - 117, r10 of lane 1
   * - address bit 3 of slot 0 stuck at 0 in lane 0
     - 61, and every run but ``test=idle``
   * - address bit 0 of slot 1 stuck at 1 in lane 1
     - 116
   * - address bit 4 of slot 1 stuck at 0 in lane 0
     - 115
   * - a W2 write does not cancel a parked result
     - 114
   * - a newer result does not cancel the parked one
     - 115
   * - read C without the park
     - 114
   * - read C from slot 0 only
     - 117
   * - read A without the park in lane 1
     - 116
   * - read B without the park in lane 0
     - 71, and every run but ``test=idle`` and ``test=transform``

Late-write test program
=======================

A job that ends on bank writes leaves them in the lanes' pipeline for up to
seven cycles after its last term issues. ``seq_idle`` stays low until they
have landed (Sequencer, Jobs), because a configuration packet takes
the bank ports with ``cfg_own`` as soon as it sees ``seq_idle`` high, and a
lane write that reaches W2 while ``cfg_own`` is high is dropped by the bank
multiplexer. The resident programs end their configuration work with SYNC,
which already waits for the pipeline, so no stock program ever left a write
in flight at its END.

After the park test the edges run loads ``tests/cases/late.uc``, assembled
into ``tests/cases/late.hex`` as the register test is. Its derived-matrix
entry copies the top three words of the modelview's first column (``mtx 51``
to ``53``) to the free scratch words 120 to 122 and ends with no SYNC. Its
vertex program reports those three words as the window coordinates of every
vertex. The host then sends, twice, a modelview, a FLUSH that runs the
derived-matrix program, a MATERIAL right behind it and two vertices. The
MATERIAL's seventeen writes keep ``cfg_own`` high over the last W2 cycles of
the program, and the two modelviews differ in each of the three words, which
the generator checks, so a lost write shows in the beats of either round. The material and the final modelview are the ones in use before, so
the rest of the run keeps its beats.

With ``in_flight`` left out of ``seq_idle`` in a copy of the RTL,
``test=edges`` fails at beat 126, where scratch word 122 still holds its
power-up value (``ffffffff`` instead of ``ffff6666``).

Hand-over and interlock programs
================================

Two more host programs check sequencer rules that the resident programs
never lean on. Both are assembled like the register test and committed with
their images, and in both the derived-matrix and light-prepare entries point
at an END. Each run turns lighting off and flushes before it loads the store,
so no configuration program runs from the host image.

The resident unlit program writes the colour last, after the position, so its
staging writes never meet the previous pair's hand-over. The colour-first
program in ``tests/cases/colour_first.uc`` swaps the two::

   mac 4x1 fmt 8 = ivb 8/1 * one clamp01
   call position
   emit
   end

Each pair's first FMT write now reaches the issue stage a few cycles after the
previous pair's EMIT, while that hand-over is still armed behind the last
position writes. The write must wait for the hand-over, because the staging
slots of a pair lie in the output buffer at the write pointer, which moves
only at the hand-over. If it does not wait, the colour of the new pair lands
in the slots of the pair before, and the backpressure run fails at beat 613,
the first colour beat of these twelve vertices.

The FMT alias program in ``tests/cases/fmt_alias.uc`` runs the position
routine, sends an RCP result to r11 and writes the colour to slots 8 to 11 at
once. After the EMIT it sends an RCP result to r19 and reads it at once, reads
r11, and ends the pair with a SYNC::

   call position
   mac 1x1 rcp r11 = one * one
   mac 4x1 fmt 8 = ivb 8/1 * one clamp01
   emit
   mac 1x1 rcp r19 = one * one
   mac 1x1 r12 = r19 * one
   mac 1x1 r12 = r11 * one
   sync
   end

Only a register destination waits while its register has a result pending.
Slot 11 shares its number with r11, so a colour write that took the register
check would wait for the Newton result. The two lanes answer the same Newton
request up to two cycles apart in the bench's runs, depending on the phase of
the unit's priority, and the read of r19 must wait for the later answer. The
SYNC waits about eight cycles for the reads to leave the pipeline. The
transform run holds 96 of these vertices to the cycle model of this program,
79 cycles a pair or 3,792 cycles, with 4 cycles of slack, placed as for the
resident program. The pair period is odd, so the requests meet all four
phases of the Newton unit. The reads stand between the Newton results and the
SYNC on purpose. The cycle model lets a SYNC issue in the cycle of the last
Newton response, while the sequencer waits one cycle more for its registered
Newton count, so a SYNC that waits on the Newton unit itself would differ
from the model by a cycle a pair.

.. list-table:: Faults planted in a copy of the RTL
   :header-rows: 1
   :widths: 50 50

   * - Fault (``tests/faults/``)
     - Result
   * - ``emit_wait_ignored.patch``: the issue stage never waits for an armed
       or held hand-over
     - ``test=backpressure``: beat 613 mismatch
   * - ``dest_check_any_result.patch``: the register check is applied to the
       first term of every result, not only to register and Newton
       destinations
     - ``test=transform``: 96 vertices in 4,512 core cycles, 3,788 to 3,796
       allowed
   * - ``sync_no_wait.patch``: SYNC is loaded as a control slot that waits
       for nothing
     - ``test=transform``: 96 vertices in 3,504 core cycles
   * - ``newton_r19_lane0_dropped.patch``: lane 0 forgets a pending Newton
       result to r19 in the cycle after its request
     - ``test=transform``: 96 vertices in 3,776 core cycles

Each is a ``[[fault]]`` of ``signoff/moraine_tnl.toml``, which the named run
must fail.

Operand test program
====================

The resident programs never form some operands that the lanes and the Newton
unit treat as cases of their own. No Newton operand has a bit length of 8, no
NWRITE value is shifted left, no MAX0 flag is set by a value of exactly 0,
and no CLAMP01 result is accumulated into a register. The edges run ends with
``tests/cases/operands.uc``, assembled into ``tests/cases/operands.hex`` like
the other host programs, and sends three pairs of unlit vertices through it.
The normal and colour carry the operands, given in LSB where it matters:

.. list-table:: Operand test, per vertex
   :header-rows: 1

   * - Input
     - Value
     - Work
     - Slot
   * - ``nx``, ``ny``
     - 8 to 15 LSB, and 16 LSB
     - RCP, LOG2 and RSQ of ``nx * ny`` (128 to 240, 8 bits), RCP and RSQ
       results staged as KEEP mantissas, the RCP exponent by EXPW
     - 4, 5, 10, 11
   * - ``nz``
     - -64 to -8192 LSB
     - NSCAN and NWRITE of ``nz``, which scans to 23 to 30 bits, so NWRITE
       shifts it left by 1 to 8
     - 6
   * - red, alpha
     - red 0, 0, 0.3, -0.3, -0.6, 0.6
     - ``flag0`` from MAX0 of red, then MASKF of alpha
     - 8
   * - green, blue
     - 0.1 to 0.5, and -0.5 to 1.5
     - green into a register, then CLAMP01 of blue added to it with ``acc``
     - 9

Both lanes thus see a red of 0, above 0 and below 0. The position goes out as
it came. The generator runs the program on a model lane for each vertex and
stops unless both lanes show Newton results of the 8-bit operand other than
those of a zero operand, a negative NWRITE result shifted left that is not
-2^31, a flag set by a red of 0, and a CLAMP01 accumulate onto a register that
is not 0.

Random start state
==================

In silicon both reset pins are low from power-up, and every flop with an
asynchronous clear is held at its reset value by the level. The reset
synchronizers clear their own flops from the pin, and their outputs clear the
rest of the engine. No clock edge is needed.

A simulator only acts on an ``always_ff @(posedge clk or negedge rst_n)`` flop
at an event. A reset net that is low from time zero has no falling edge, so
its flops keep their start values until their next clock edge. This matters
most for the synchronizer outputs, which are flops themselves. When one starts
at 0, no falling edge reaches the units at all, and a unit behind a root clock
gate that starts closed gets its first edge only one cycle later, when the
clock control's enables (reset to open at the first free-running edge) have
passed the gate's latch.

The bench therefore starts both pins high. Each clock rises twice, which
releases both synchronizers whatever they started at, and the pins then fall
together away from the clock edges. The outputs of both synchronizers fall
with them, so every flop of the engine is cleared by an event at that moment,
as the level clears it in silicon, and the bench judges ``vtx_valid`` and
``pkt_ready`` from 10 ps after the fall on. The engine runs from its start
state for those two edges, so the memories may take a few writes of random
data before the reset. In these runs they start from random words anyway,
and every run passes from them.

The sign-off runs the bench from the initial values that Verilator gives, and
gate-level simulation repeats every run from random and all-ones starts. Every
bench variable has an initializer. ``tests/seeds/run.sh`` (or ``make
bench-seeds``) builds the bench as the sign-off does, with ``--x-initial
unique``, and runs all twelve runs with ``+verilator+rand+reset+2`` and
``+verilator+seed+N`` for each seed given (1 to 16 if none is given). This
randomizes every flop and memory word of the design, and the seed also moves
the clock phases. A run passes only when it exits normally within two minutes
and its last line before the simulator's closing notes is ``BENCH PASS``. CI
runs seeds 14 and 16, at which every run failed before the pins started high.

.. list-table::
   :header-rows: 1

   * - Power-up sequence
     - Seeds 1 to 16, twelve runs each
   * - pins low from time zero, first edge of each clock not judged
     - seeds 14 and 16 fail every run at core cycle 1 (``vtx_valid`` high
       during a core reset)
   * - pins high, falling before the first clock edge
     - seeds 7, 14 and 16 fail every run (``vtx_valid`` high 10 ps after
       ``core_rst_n`` fell)
   * - pins high for two edges of each clock, then falling together
     - all 192 runs pass

Every row was run with the checks as they are now.

Precision cases
===============

The generator checks these cases against ``model/gl_reference.py`` with the
values that the packets carry, and stops when one is out of tolerance. The bench
then checks the same vertices bit-exactly against the model.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Tolerance
     - Error
   * - x = 1280 under the orthographic 0 to 1280 projection, sent normalized
     - ``test=config``
     - 1/64 pixel
     - 3.1e-4 pixel
   * - lighting under a modelview scale of 0.01
     - ``test=config``
     - 1/256 per channel
     - 2.2e-5
   * - x = 900, w = 1000 with a unit viewport
     - ``test=edges``
     - 2^-16 of 0.9, relative
     - 6.8e-6
   * - a positional light 300 units from a facing vertex
     - ``test=edges``
     - 1/256 per channel
     - 8.2e-6

Running the bench
=================

The cases are written by ``python3 tests/cases/gen_cases.py`` (all runs, or the
names given), which prints each precision error. The bench is built from the
project root with Verilator, for example::

   verilator --binary --timing --top-module tnl_tb -Mdir build/bench/obj \
       tb/tnl_tb_pkg.sv tb/tnl_tb_sram.sv tb/RM_*.sv tb/sg13g2_slgcp_1.sv \
       rtl/*.sv tb/tnl_tb.sv
   build/bench/obj/Vtnl_tb +test=workload +period_ns=7.142

``+cases=DIR`` reads the case files from another folder. After a change to
``tests/cases/registers.uc`` the image must be written again with ``asm.py`` as
shown above, before the cases.

Each check of the bench and of the generator was seen to fail on a bad input.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Outcome
   * - one bit flipped in an expected beat of ``test=config``
     - mismatch at beat 39
   * - the lossy marks removed from ``test=reset_fabric``
     - mismatch at beat 10
   * - the light-bank check moved after the lit vertices of ``test=transform``
     - 1605 enables of each light bank
   * - the idle check moved over traffic in ``test=idle``
     - 23 enables of ``u_mtx_bank0``
   * - a stimulus that never drains
     - watchdog
   * - the reset pins low from time zero, with the first edge of each clock
       not judged, at random-start seed 14
     - every run fails at core cycle 1, ``vtx_valid`` high during a core
       reset
   * - the reference shifted by 0.05 pixel
     - generator stops at 0.0503 for ``test=config``
   * - a program that no run uses added to the required list
     - generator stops
   * - one lane's viewport word changed before a fabric reset
     - generator stops on the loss check
   * - the workload's snapshot moved after its drain, and the SRAMs taken out
       of its load check
     - ``u_cg_decoder never pulsed under load``
   * - a clock-gate model that does not count, as in a netlist simulation
     - every run passes and says that pulses are not counted
   * - one word added to ``tests/cases/registers.hex``
     - generator stops because the image is not that of its source
   * - the register test with its vertex entry on word 3
     - generator stops because the entry must be even
   * - the back colour of the register test taken from r20 instead of r28
     - generator stops because r31 is never reported
   * - a model lane of 32 register words
     - generator stops because r28 is reported as 000047f0, not zero
   * - the register test as it was written for 24 words, with its exponent
       checks in r22 and r23
     - generator stops because no stray exponent through port A shows
   * - the port B check reading r19 instead of r31
     - generator stops because no stray exponent through port B shows
   * - one word of the image changed in a STORE line of ``test=reset_core``
     - store word 5 holds another word than the image
   * - the ENABLE left out of the first recovery in ``test=reset_fabric``
     - mismatch at beat 669, the colour of the first vertex sent again is
       unlit
   * - the ENABLE left out of the second recovery
     - mismatch at beat 712, the back colour flag is missing
   * - a quiet time of 1,000 core cycles
     - the host counts 0 of 20 vertices out, sends all 20 again and the run
       fails at beat 712
   * - the gap limit at 3,000 core cycles
     - 4,887 core cycles between two vertices
   * - the ENABLE left out of the recovery, in the generator
     - generator stops because the beats depend on which packets were lost
   * - a lost ENABLE that repeats the enables in force
     - generator stops because the lost ENABLE does not change the vertices
   * - the first lost-packet reset moved after the ninth MATERIAL word
     - vertex 413, the last ahead of the held MATRIX, left before the fabric
       reset. The probe finds the MATERIAL's header popped last.
   * - no vertices ahead of the first held MATRIX
     - vertex 363 left before the fabric reset. The probe finds the decoder
       in ``S_PAYLOAD``, reading the MATRIX.
   * - the second lost-packet reset moved after the whole MATERIAL
     - vertex 435 left before the fabric reset. The probe finds the
       MATERIAL's header popped last.
   * - no vertices ahead of the held VIEWPORT
     - vertex 423 left before the fabric reset. The probe finds the decoder
       in ``S_POST`` with ``cfg_own`` high.
   * - the first lost-packet reset 0.3 ns after the ENABLE is offered
     - 9 words taken before the fabric reset, 10 required. The probe finds 8
       unread words and no ENABLE header.
   * - a closed port required at the second lost-packet reset
     - port open at the fabric reset
   * - the lost ENABLE header given type 0x0B
     - the probe finds no ENABLE header after the held payload
   * - a second held-packet marker just before the held MATRIX's header
     - no packet after the first marker
   * - a second marker before the MATRIX's second payload word
     - no fabric reset before the next marker
   * - a marker before the last FLUSH of the run
     - no fabric reset before the end
   * - both held-packet markers removed, or the first one
     - the bench passes, and the probe reports 0 (or 1) events probed where 2
       are expected
   * - one word added to ``tests/cases/park.hex``
     - generator stops because the image is not that of its source
   * - the last copy of the park test's routine removed
     - generator stops because r0 is not read through C from the park
   * - the accumulate of the park test's first pair written without ``acc``
     - generator stops because r0 is not read through C from the park
   * - the r9 and r10 step of the park test left out, and its newer result
       sent to r5 with r4 and r5 parked
     - generator stops because slot 1 never holds a word with bit 0 at 0
   * - the routine call after the newer result's request left out
     - generator stops because the newer result is not read from the park
   * - park test buffer values from 0.3 to 0.9
     - generator stops because the words end equal, negative or scaled
   * - a response of the park test moved into the W2 cycle of its own word,
       in the generator's park stepping
     - generator stops because a result is dropped
   * - three responses behind a run of W2 writes, given to the same stepping
     - it reports a result parked third
   * - the two modelviews of the late-write test with the same top word in
       their first column
     - generator stops because a scratch word keeps its value
   * - the projection at level 1 in the last part of ``test=stack`` set to
       the camera of level 0
     - generator stops because the projection level does not show after
       light 3
   * - the operand test with ``ny`` of 32 LSB, so ``nx * ny`` has 9 bits
     - generator stops because the 8-bit operand is missing in lane 0
   * - the operand test with a red of 0.1 in place of the second 0
     - generator stops because lane 1 never sets the MAX0 flag by 0
   * - the operand test with ``nz`` from -16384 to -30000 LSB
     - generator stops because lane 0 never shifts left

We also ran the bench on eight faults planted in a copy of the RTL. Five made
runs fail: light ``w`` tested the wrong way, the two-sided flag taken from
lighting alone, ``x > w`` off by one LSB, a packet tracker that never drops,
and a matrix packet that leaves the derived matrices as they are. Three passed.
An ENABLE that no longer marks the light-prepare work stale changes nothing,
because the derived-matrix program, which such an ENABLE still starts, does
that work when lighting is on. A clock-gate hold-off of 0 and a formatter
wake-up without the pending emit only change when the clocks run, and fewer
gate pulses are allowed.

The gate, recovery, reset, register and copy checks were each seen to catch
faults planted in a copy of the RTL:

.. list-table::
   :header-rows: 1

   * - Fault
     - Outcome
   * - root enable hold-off that never counts down
     - ``test=idle``: ``u_cg_decoder`` pulsed 2001 times while idle
   * - lane wake condition stuck at 1
     - ``test=idle``: ``u_cg_lane0`` pulsed 2001 times while idle
   * - test enable of ``u_cg_lane1`` stuck at 1
     - ``test=idle``: ``u_cg_lane1`` pulsed 2001 times while idle
   * - FIFO entry 0 gated from an inverted ``fabric_clk``
     - ``test=idle``: ``g_entry[0]`` rose 19 times away from a rising edge
   * - core handshake leaving WAIT at once
     - ``test=reset_core``: 7 cycles after a core reset, 9 to 12 expected
   * - bit 0 of the core's view of the fabric state stuck at 0
     - ``test=reset_core``: 7 cycles after a core reset
   * - fabric reset synchronizer not bypassed in test mode
     - ``test=reset_both``: 10 cycles after a fabric reset, 8 or 9 expected
   * - core reset synchronizer not bypassed in test mode
     - ``test=reset_both``: 12 cycles after a core reset, 8 to 11 expected
   * - ``vtx_valid`` cleared only at a clock edge
     - ``test=reset_core``: ``vtx_valid`` high 10 ps after ``core_rst_n``
       fell
   * - ``pkt_ready`` cleared only at a clock edge
     - ``test=reset_core``, ``test=reset_fabric`` and ``test=reset_both``:
       ``pkt_ready`` high 10 ps after ``fabric_rst_n`` fell
   * - bit 0 of the loaded entry table stuck at 1
     - ``test=edges``: beat 74 mismatch
   * - exponent of r19 written by every Newton response
     - ``test=edges``: beat 83 mismatch
   * - lanes of 32 register words, as before ``LANE_REGISTERS`` was passed
     - ``test=edges``: beat 83 mismatch, r18 and r19 take the terms read from
       r31 and r26, and r20 holds a value
   * - a word beyond the register file read with exponent -1
     - ``test=edges``: beat 74 mismatch, r0 to r2 halved by the last term,
       which reads r21 to r23
   * - a word beyond the register file read with exponent -1 through port B
       only
     - ``test=edges``: beat 83 mismatch, r18 halved
   * - matrix bank enabled with a copy read from the scratch banks
     - ``test=stack``: 17 enables of ``u_mtx_bank0``
   * - decoder without the microcode flag
     - ``test=reset_core``: a vertex packet waits 2,001 fabric cycles for
       ``pkt_ready`` after power-up, as the random program hangs (with store
       seed 1 instead, a vertex leaves after the core reset in the first load)
   * - flag not cleared when a MICROCODE packet starts writing
     - ``test=reset_core``: a vertex leaves after the reload cut by a fabric
       reset

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic. Before these checks the bench caught 20 of 30 and 14 of 20,
and with them it caught 27 of 30 and 15 of 20. The three survivors of that
draw (the ``r1_mac | r1_exp | r1_clr_scan`` enable of ``op_ivb_buf`` in
``tnl_sequencer_issue.sv``, ``held`` in the formatter port's ``pending``, and
bit 0 of ``beat`` in the formatter's first beat) were proved equivalent by the
check while the FIFO entries shared one clock.

Once the FIFO words became registers of their own, the check's prover again
set aside the equivalent mutants, and the draw on the RTL of 8ff9100 left two
survivors. ``u_newton.phase[1]`` stuck at 0 in the Newton unit's grant makes
a slot that alone is ready in its last claim cycle issue one cycle late. No
value changes, so only the rate shows it, and ``test=transform`` now ends
with a window that must match the cycle model (the mutant takes 44 cycles a
pair instead of 43). ``u_newton.product_exponent[3]`` stuck at 1 in
``product_exponent > 127`` is equivalent: setting bit 3 of a 12-bit signed
value never moves it across 127, since values from 0 to 127 stay below 128,
negative values stay negative and larger ones only grow. An exhaustive loop
over the 4,096 values and a SAT proof of ``(a > 127) == ((a | 8) > 127)``
agree, but the check's prover does not settle it, so it stays listed as a
survivor. The bench then caught 29 of 30 and 20 of 20.

On the RTL of release 1.1 the draw caught 29 of 30 and 20 of 20. Its one
survivor was bit 1 of the address in park slot 0 stuck at 0 where word 10 of
lane 1 loads from the park, which no stock program reaches because none sends
a Newton result to r10. The park test catches it, and the bench now catches 30
of 30 and 20 of 20.

Draws with other seeds reach mutants that the default draw does not. In the
draw with ``--seed 2``, ``p_level`` took the STACK step of ``S_POST`` for
every packet type, so a LIGHT packet for light 3 or 7, whose header has bits
0 and 1 set, dropped the projection to level 0. In the draw with
``--seed 4``, ``seq_idle`` left out the operations still in the pipeline, so
a configuration packet could take the bank ports over a program's last
writes. The last part of ``test=stack`` and the late-write test of
``test=edges`` catch them. Five more survivors of these draws, in the FIFO
handshake, the decoder's guard cycle, the formatter port and the decoder's
qualified ``job_valid``, change nothing that the ports can show within the
reset rules of the specification. The record of these draws under ``runs/``
gives the reasons.

Draws with other seeds left survivors in the lanes and the Newton unit that
no stock program reaches. The operand test catches four of them:

* bit 3 of the Newton operand's length taken as 0 in its zero test (seed 2),
* bit 57 of lane 0's left shift stuck at 0 (seed 3),
* mode bit 2 inverted in lane 1's MAX0 flag test (seed 3),
* lane 1's CLAMP01 accumulate lost (seed 4).

The fifth, a constant bit of the Newton unit's slot write (seed 2) that lets a
lane 0 request also write bit 4 of slot 3's EXP2 shift, changes no output.
Slot 3 is lane 1's second slot, and the front end reads its shift at most four
cycles after the request. Both lanes request in the same cycles, and lane 1's
own write wins in a cycle in which it takes slot 3. The next request comes at
least seven cycles after slot 3 was taken, because the scoreboard holds the
next Newton result's first term until lane 1's older operation has answered.
The run record Mutant draws: survivors in the lane datapath gives the details.

In the sequencer the hand-over and interlock programs catch four more: a
SYNC that waits for nothing (seed 3), the register check applied to every
result and lane 0's pending Newton result to r19 forgotten (seed 4), and
the EMIT wait ignored (seed 5). Eight others change nothing at the ports or
only move outputs by a cycle after a short core reset, which the bench does
not check; the run record Mutant draws: survivors in the sequencer gives the
reasons. The draws give the following, counting a mutant that the
sign-off's prover settles as equivalent as replaced:

.. list-table:: Mutant draws on the RTL of release 1.1
   :header-rows: 1

   * - Draw
     - Bench of release 1.1, all / control
     - Bench of release 1.1.1, all / control
   * - default
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - ``--seed 2``
     - 26 of 30, 13 of 20 (below the bar)
     - 27 of 30, 15 of 20
   * - ``--seed 3``
     - 28 of 30, 17 of 20
     - 30 of 30, 18 of 20
   * - ``--seed 4``
     - 25 of 30 (below the bar), 19 of 20
     - 28 of 30, 20 of 20
   * - ``--seed 5``
     - 28 of 30, 19 of 20
     - 28 of 30, 20 of 20

Results
=======

All twelve runs pass in Verilator 5.046 at ``+period_ns=7.142``, in about 3 s
together after a build of about 13 s on four threads. They also pass in the
simulator. The table comes from the sign-off's bench run of release 2.2.

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles
     - Vertices checked
     - Notes
   * - ``test=workload``
     - 47,656
     - 56
     - window 199,823 to 336,228 ns, every gate pulsed
   * - ``test=throughput``
     - 35,782
     - 820
     - 40.00 cycles per vertex, 40.00 at shininess 128
   * - ``test=idle``
     - 5,677
     - 7
     - no SRAM enable and no gate pulse in either window
   * - ``test=transform``
     - 57,313
     - 378
     - no light-bank enable with lighting off, 96 vertices in 2,064 cycles,
       96 vertices of the FMT alias program in 3,792 cycles
   * - ``test=config``
     - 26,344
     - 91
     -
   * - ``test=stack``
     - 48,913
     - 81
     - scratch banks alone for the push to level 12
   * - ``test=exponents``
     - 41,572
     - 170
     - 106 of them short, long and unequally scaled normals (Normal range)
   * - ``test=edges``
     - 23,648
     - 358
     - among them the register, park, late-write and operand tests
   * - ``test=backpressure``
     - 23,490
     - 216
     - output buffer reached 256 beats
   * - ``test=reset_core``
     - 57,614
     - 72
     - 23 resets, 2 between beats, recovery 10 or 11 fabric cycles, the store
       image checked twice
   * - ``test=reset_fabric``
     - 130,455
     - 396
     - 52 resets, 78 lossy vertices lost, recovery 10 or 11 fabric cycles,
       longest gap 4,945 cycles
   * - ``test=reset_both``
     - 49,011
     - 65
     - 26 resets; core resets 10 to 12, both pins 10 or 11, in test mode 8
       to 10 (core) and 8 or 9 (fabric) fabric cycles

The throughput meets the goal of 40 cycles per vertex with no margin.
``make probe-pair-cases`` runs every case of the schedule table (Microcode,
Schedule) on the same bench, 128 vertices each; every case takes exactly the
cycle model's cycles a pair over 32 pairs in steady state, with every beat
as the model's.

Over 100 phase seeds the reset runs all pass and show recoveries of 10 to 12
cycles for core resets, 10 or 11 for fabric resets, and 8 to 10 and 8 or 9 in
capture mode. The extremes of 9 cycles (11 in capture mode) need a release
within 1.4 ns of a fabric edge and a core edge at a matching distance from it,
which the releases of these runs did not hit. Every run also passes over 30
phase seeds, and over random initial values with seeds 1 to 16. With the
microcode load and the lost packets added, ``test=reset_core`` and
``test=reset_fabric`` pass over 40 phase seeds and 10 random starts.

One-lane build
==============

``tests/lanes1/run.sh`` (or ``make bench-lanes1``) runs ``test=lanes1_staging``
on the RTL built with ``LANES = 1``. The bench has no such parameter, so the
script copies ``rtl/moraine_tnl.sv`` into its build folder with the default
changed, and stops if the parameter line is not found exactly once. A one-lane
build has no lane 1 banks or lane 1 gate, while the bench wants one model for
each instance name, so ``tests/lanes1/lane1_standins.sv`` counts each lane 1
instance that no model took and prints its name. The case first stages a
material whose emission is the only colour, then stages all eight lights
(three directional, five positional spots with attenuation), the material and
the light model with lighting off, turns lighting on and lights 25 vertices.
Every word of each record holds a value other than 0, except the w of the
directional lights. With one lane the model runs the vertex program once for
each vertex and keeps both scratch banks for the staged words. The generator
stops if the one-lane model gives other beats than the two-lane one, or if
any of the 77 odd staged words that an output depends on could read as 0
without a change in the beats. A one-lane build without scratch bank 1 fails
at beat 1, whose green and alpha come out as 0. The one-lane build passes in
32,553 core cycles, and with ``LANES=2`` the script runs the same case on the
two-lane build, where it passes in 20,365.

Normal range
============

The Accuracy limits of the Microcode document apply to normals from 0.05 to
56,000 long at any shininess up to 128, but the random scenes there seldom
put a normal close to a half vector, where ``(n.H)^128`` multiplies the
relative error of ``n.H`` by 128. ``tests/ucode/test_short_normals.py``, which
``tests/ucode/run.py`` runs, aims every normal 0 to 8 degrees from the half
vector of a light, or from its opposite for the back colour, and holds both
colours to 2^-9. We send the normal along M^T times the wanted eye
direction, at the given length. The scenes have a directional light, a
positional light or one of each, one- and two-sided, under rotated modelviews
at uniform scales of 0.001 to 100 or scaled along their own axes, each sent
as S15.16 and normalized.

The last part of ``test=exponents`` sends 106 such vertices through the
bench: normals 0.05 long at four uniform scales, 3 long, 16 to 10,000 long
under a rotation, 0.05 long under modelviews that compress x by 30 and by
100, both colours, and the diffuse example below. The generator compares the
model's beats with the reference at the Accuracy limits (1/64 pixel for window
coordinates, 2^-9 for colours) before it writes the case. If a vertex is
outside them it writes no case, names the worst vertex and exits with an
error, so the bench run then fails for want of a stimulus. With the programs
of release 2.1 it refuses the case (22 of 106 vertices outside, a back colour
of 1.0 against 0.527). The part is in ``test=exponents`` because the sign-off
takes at most twelve bench runs.

.. list-table:: Largest colour error, front and back
   :header-rows: 1

   * - Test
     - Normals
     - Largest error
   * - ``test_short_normal_near_the_half_vector``
     - (0x165, 0x30A, 0xC5B), identity matrices
     - 2.3e-4 (r 0.8212, reference 0.8214)
   * - ``test_short_directional``
     - 0.05, directional light
     - 7.6e-4
   * - ``test_short_positional``
     - 0.05, positional light
     - 1.0e-3
   * - ``test_short_mixed``
     - 0.05, both lights
     - 5.6e-4
   * - ``test_short_two_sided``
     - 0.05, both lights, both colours
     - 3.1e-4 and 5.0e-4
   * - ``test_long_normals``
     - 3, both lights, both colours
     - 4.1e-4 and 6.9e-4
   * - ``test_normals_16_to_10000``
     - 16, 100, 1,000 and 10,000, each light kind and both, one- and
       two-sided
     - 7.8e-4 and 8.8e-4
   * - ``test_largest_normals``
     - 32,000 and 56,000, both lights, both colours
     - 4.9e-4 and 2.7e-4
   * - ``test_axis_ratios``
     - 0.05 and 1, one axis compressed 30 or 100 times, or axes 0.01,
       0.1 and 1
     - 7.6e-4 and 9.7e-4
   * - ``test_axis_ratio_example``
     - (0x38, 0x1AE, 0xCB0), x compressed 30 times, shininess 128
     - 1.9e-4 (r 0.997299, reference 0.997485)
   * - ``test_long_normal_diffuse``
     - (0.6 L, 0, 0.8 L) for L from 1 to 10,000, light on the z axis
     - exactly 0x0000cccd (0.8) at every length
   * - ``test_unit_normals_shininess10``
     - 1, shininess 10
     - 4.0e-5 and 4.8e-5
   * - ``test_white_highlight``
     - 0.056, light and material specular 1, a rotation at scale 1.24
     - 6.8e-4
   * - ``test_strong_attenuation``
     - 1 and 3, a positional light with a light factor of 100 and 25
     - 9.3e-6
   * - ``test=exponents``, last part, in the generator
     - all of the above kinds
     - 4.5e-4 and 6.7e-4

The five tests from ``test_normals_16_to_10000`` down to
``test_long_normal_diffuse`` fail with the programs of release 2.1, whose eye
normal had a fixed scale. There a normal 500 long lit 0.7071 instead of 0.8,
normals of 56,000 gave colours up to 0.92 off, and the axis ratio example
gave 0.99527. The directed tests at the end hold the two places where a value
other than the eye normal's precision showed at shininess 128: the half vector
rounded to a unit vector in S15.16 before ``N^T H`` was formed, and the
product of ``n.L`` with a light factor above 2, which saturated before the
division by ``|n|``.

Netlist checks
==============

Beyond the sign-off's own simulation of the netlist, ``make signoff`` runs
three checks of the routed netlist with the kit's cell models and no timing.
The scan shift check traces the eight chains in the netlist, starts every flop
at a random value, runs 64 functional fabric cycles and then shifts a random
pattern through all chains, which must come out after exactly each chain's
length with every flop known. The spare flops of the layout are on no chain
and are left out, and a spare found on a chain fails the check. The reset check starts from unknown flops and
memories, holds both resets for three cycles of the slower clock, releases
them together or in either order, and requires ``pkt_ready`` and
``vtx_valid`` to be known and low until the FIFO recovers, and every beat of
``test=transform``'s packets to be known and correct. The power runs take
``test=idle``, ``test=transform`` and ``test=workload`` on the routed netlist,
each window under 50,000 cycles, and count SRAM enables at the macro pins
from the same activity. Idle standard-cell power must stay within 15% of the
workload's, and transform-only total power, cells and macros together, within
55% of the workload's total. The power runs read a netlist with every cell
of the layout, so the decap's leakage counts. The scripts and their results
are described in the records of the netlist checks and the power checks under
``runs/``.

Release 1.3.1: the w flag
=========================

Release 1.3.1 adds bit 118 of beat 0, set when the vertex's clip-space w is
zero or negative (Interface, Output beats). In that release the release 1.3
sources stayed as they were, and the changes to the RTL, the model, the case
generator and the bench were patches in ``eco/`` that ``make eco-source``
applied to a copy in ``build/eco/src``, where the copy's generator wrote the
expected beats from the copy's model. Those files are in its commit
(3523075). From then on the sources themselves carry the flag, the expected
beats are those that the patches made, and the bench still reads its cases
from ``build/eco/src/tests/cases`` unless ``+cases=`` is given, so the case
generator writes every run there as well as to ``tests/cases``, and ``make
bench-cases`` copies the committed ones there before the bench and the
sign-off run. The rest of this section describes the release as it was
built. The change's sign-off configuration points the design and
the bench at that copy. Only ``test=edges`` changes: the other eleven runs'
stimulus and expected beats equal those of 1.3, which the change's own checks
compare, since its power runs and reset check drive the committed bench.

The model sets bit 118 from the signed w that the program writes to staging
slot 3, the same word that the clip code uses. ``test=edges`` gets a last
phase with identity matrices, so that the clip w is the vertex's own w, which
a trial run of the model confirms for every case. It sends each of these
values of w on both lanes, at the origin and off it:

.. list-table::
   :header-rows: 1

   * - w
     - Flag
   * - 0 (at the point (0, 0, 0, 0) and with x, y or z nonzero)
     - 1
   * - 0xFFFFFFFF (-1 LSB), 0x80000000, -1.0, -0.25
     - 1
   * - 1 LSB, 0x7FFFFFFF, 1.0, 0.5, and 1 << k for k from 0 to 30
     - 0

The walking one catches a zero detect that misses any single bit. Each
flagged value is then paired with each clear one in both orders, so each
lane takes both the first and the second vertex of a pair. Back-to-back runs
change the flag from vertex to vertex (0 1 0 1, then 1 1 0 0 1 0 0 1, then
1 1 0) while ``vtx_ready`` stalls at random, a two-sided section gives three
beats a vertex, and two core resets fall in a vertex packet with flagged
vertices inside the block and between the beats of a flagged vertex, each
followed by a reload and a mix of flags. The generator stops if a case misses
a lane, if the model's bits 119:96 disagree with the w that was sent, or if a
vertex has the wrong number of beats. The run grows from 12,321 to 23,112
core cycles, and its watchdog budget from 17,500 to 34,000.

The bench compares all 128 bits of every beat, so bits 118 and 117:96 were
compared already. It also fails any header with bit 119 or bits 117:96 set,
whatever the expected file says, names a mismatch in bit 118 as such, and
counts the flagged vertices (106 of 358 in ``test=edges``).

Forced by hand into the patched RTL, a flag held at 0, a flag without w[31],
a zero detect without bit 0, 17 or 30, lane 1's flag held at 0, the lanes'
flags swapped and the flag written to bit 117 each failed ``test=edges``
alone. The one without w[31] is a planted fault of the change's sign-off
(``wflag_no_sign``), since the sign-off's mutant draw put no mutant in the
new logic. On the patched copy the mutant check caught 30 of 30 and 20 of 20
with no survivor, coverage reached 98.6% of lines and branches, and seeds 1
to 16 from random initial values passed 192 of 192 runs
(``DESIGN=build/eco/src/design.json bash tests/seeds/run.sh``). The
formatter's unit bench failed on the patched RTL until its own model of the
header took bit 118 (``eco/unit.patch``); it passes on the copy, in CI.
