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
phase. Both reset pins are low at time zero, as at power-up, and the bench
releases them after eight cycles of each clock, in a random order and at random
phases. Every reset edge that the bench makes is moved at least 30 ps away from
the edges of both clocks, so no outcome depends on the simulator's event order.

A reset that a run applies later holds its pin low for a given number of rising
edges of both clocks. The minimum of the reset section is three of each, which
is what the runs use unless they say otherwise.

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

A segment starts with what the host sends after a core reset: the microcode
store, viewport, matrices, material, light model, lights and enables.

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

The bench also fails a run in these cases:

* ``vtx_valid`` is high at a core edge during a core reset.
* ``pkt_ready`` is high at a fabric edge during a fabric reset, or after the
  fourth fabric edge of a core reset.
* ``pkt_ready`` is still low 16 fabric cycles after the later pin was released.

During the power-up reset the first edge of each clock is not judged. A flop
whose reset input starts at 0 sees no falling edge and resets only at its first
clock edge, and the bench must not blame the design for the value it held
before that.

SRAM enable counting
--------------------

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

The stimulus can take a snapshot of the counters and later require that no
SRAM was enabled, that no light bank was enabled, or that a given set of SRAMs
was enabled since the snapshot.

``tb/sg13g2_slgcp_1.sv`` models the kit's clock gate. Its latch is open while
``CLK`` is low, and ``GCLK`` is ``CLK`` and the latched ``GATE | SCE``.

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
* Programs run from the loaded store followed by the routine ROM, both taken
  from the assembler.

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
     - data: watchdog budget in core cycles (first line only)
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
     - argument: 1 core, 2 fabric, 3 both, 4 between beats, 8 fabric first;
       data: word position (7:0), delay in ps (23:8), core edges (31:24),
       fabric edges (39:32), skew between the pins in ps (55:40)
   * - 06
     - SEGMENT
     - start of the reload after a core reset
   * - 07
     - READY
     - argument: pattern; data: low cycles (15:0), high cycles (31:16),
       probability of high in 1/256 (39:32)
   * - 08
     - ENABLES
     - argument: 0 snapshot, 1 none, 2 no light bank, 3 the SRAMs whose bits
       are set in data (bit order of ``tnl_tb_pkg``)
   * - FF
     - END
     - end of the stimulus

A RESET applies to the next packet. Position 0 fires when its header is
presented, and position ``j`` when its word ``j`` has been taken. The delay
counts from the driver's next change, a quarter cycle after that edge.

An expected line is a tag (bits 135:128) and a beat (127:0). Tag 00 is a beat,
01 a beat of a lossy vertex, 10 the start of a segment, 20 a mark that prints a
``FIGURE`` line when the next beat is taken, and FF the end.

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
       window, and every SRAM but the scratch banks must be enabled.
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
       short burst of work and a second idle window. No SRAM may be enabled in
       either window.
     - D2
   * - ``test=transform``
     - The workload's frames with lighting off, still carrying the light and
       material packets, at the rate the workload reaches (one vertex every
       507 fabric cycles). No light-bank enable is allowed. Lighting is then
       turned on for two vertices, which checks the staged copies.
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
       and a pop at the bottom.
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
       tiny and huge normals, and a positional light 300 units away.
     - P1
   * - ``test=backpressure``
     - Random ``vtx_ready``, one-cycle toggling, long low bursts, and
       ``vtx_ready`` held low until the 256-beat output buffer is full and the
       lanes stall, with two-sided lighting (three beats per vertex).
     -
   * - ``test=reset_core``
     - Core resets at each word position of a vertex packet and at several
       positions of light, matrix, microcode, enable and flush packets, with
       delays of 0.3 to 12 ns, half of them with vertices still in the lanes.
       Two resets fall between the beats of a vertex with ``vtx_ready`` low,
       two are longer (40 core edges, and 12 core and 9 fabric edges), and one
       hits the reload itself.
     - R6, R9
   * - ``test=reset_fabric``
     - Fabric resets at each word position of a vertex packet, each at six
       delays from a quarter cycle to about 2.8 fabric cycles after the word,
       with traffic running, and one reset of 25 fabric cycles.
     - R10
   * - ``test=reset_both``
     - Both resets at the minimum length, together, the core first or the
       fabric side first, with skews of 0 to 30 ns.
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

Random start state
==================

The sign-off runs the bench in Verilator from the initial values that Verilator
gives, and gate-level simulation repeats every run from random and all-ones
starts. The reset pins are low from time zero, so the first reset acts on
whatever state the flops and memories start in, and nothing is judged before
it acts. Every bench variable has an initializer. Our own runs add
``+verilator+rand+reset+2`` and ``+verilator+seed+N`` to a build with
``--x-initial unique``, which randomizes every flop and memory word of the
design.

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

``+cases=DIR`` reads the case files from another folder.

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
   * - the reference shifted by 0.05 pixel
     - generator stops at 0.0503 for ``test=config``
   * - a program that no run uses added to the required list
     - generator stops
   * - one lane's viewport word changed before a fabric reset
     - generator stops on the loss check

We also ran the bench on eight faults planted in a copy of the RTL. Five made
runs fail: light ``w`` tested the wrong way, the two-sided flag taken from
lighting alone, ``x > w`` off by one LSB, a packet tracker that never drops,
and a matrix packet that leaves the derived matrices as they are. Three passed.
An ENABLE that no longer marks the light-prepare work stale changes nothing,
because the derived-matrix program, which such an ENABLE still starts, does
that work when lighting is on. A clock-gate hold-off of 0 and a formatter
wake-up without the pending emit only change when the clocks run.

Results
=======

All twelve runs pass in Verilator 5.046 at ``+period_ns=7.142``, in under 2 s
together after a build of about 10 s on four threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles
     - Vertices checked
     - Notes
   * - ``test=workload``
     - 47,031
     - 56
     - window 197,094 to 331,735 ns
   * - ``test=throughput``
     - 35,890
     - 820
     - 40.19 cycles per vertex, 40.21 at shininess 128
   * - ``test=idle``
     - 5,632
     - 7
     - no SRAM enable in either window
   * - ``test=transform``
     - 46,551
     - 58
     - no light-bank enable with lighting off
   * - ``test=config``
     - 25,849
     - 91
     -
   * - ``test=stack``
     - 42,688
     - 75
     -
   * - ``test=exponents``
     - 12,024
     - 64
     -
   * - ``test=edges``
     - 5,996
     - 37
     -
   * - ``test=backpressure``
     - 22,021
     - 204
     - output buffer reached 256 beats
   * - ``test=reset_core``
     - 38,111
     - 59
     - 21 resets, 2 between beats, recovery at most 11 fabric cycles
   * - ``test=reset_fabric``
     - 41,474
     - 242
     - 43 resets, 67 lossy vertices lost
   * - ``test=reset_both``
     - 18,350
     - 20
     - 8 resets

The throughput is 0.5% over the goal of 40 cycles per vertex.

With random initial values, seeds 2, 3, 5, 6 and 8 pass every run, and seeds 1,
4 and 7 fail every run at the power-up reset. There the synchronized core reset
starts at 0 and never falls, and the clock control holds every gate enable low
during the reset. The formatter's clock then never ticks, so its port registers
keep their random start values. Seed 4 shows ``vtx_valid`` high during the
reset, and seeds 1 and 7 send a random beat right after it. Gate-level runs from
a random start can meet the same case.
