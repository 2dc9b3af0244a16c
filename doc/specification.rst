=====================================
Moraine-TnL specification
=====================================

Moraine-TnL is the vertex engine of an instrument-cluster display controller. It
takes 64-bit packets from the command processor on ``fabric_clk``, runs the
OpenGL ES 1.0 Common-Lite vertex pipeline in S15.16 fixed point on ``core_clk``,
and sends transformed, lit and clipped vertices to the rasterizer as 128-bit
beats. The block is ``moraine_tnl`` in IHP SG13G2, signed off flat in the slow
corner (1.08 V, 125 C) at two speed grades on one layout: ``core_clk`` at
140 MHz (the standard grade) and at 160 MHz (the fast grade). The ports and packets are specified in the
interface document; this document describes how the engine is built.

.. contents::
   :local:
   :depth: 1

Units and data flow
===================

Packets enter at the west edge through a registered input stage and an 8 x 64
asynchronous FIFO with gray pointers. The decoder reads the FIFO on the core
clock. Vertex packets are written into the input vertex buffer that is filling,
and configuration packets go to the banks, registers or microcode store that
they name. Two vertices are stored per 64-bit buffer word (vertex 2k in the low
half for lane 0, vertex 2k+1 in the high half for lane 1), so one read feeds
both lanes.

The sequencer runs micro-instructions from the 64-word microcode store and
drives both lanes in lockstep. Each lane is a pipelined 32 x 32 multiplier, a
64-bit saturating accumulator, a 20-entry register file and a write-back stage.
The Newton unit computes reciprocal, inverse square root, log2 and exp2 for both
lanes. The lanes write each finished output value through the output formatter
straight into its place in the output buffer, and the formatter writes each
vertex's header (marker, two-sided flag, clip code and the flag of a zero or
negative w) when the sequencer hands the pair over. The east port
drains the buffer in 128-bit beats.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Instance
     - Module
     - Clock
   * - Packet input, FIFO, reset handshake
     - ``u_fifo``
     - ``tnl_fifo``
     - fabric write, core read
   * - Packet decoder and bank copy engine
     - ``u_decoder``
     - ``tnl_decoder``
     - core
   * - Microcoded sequencer and clock control
     - ``u_sequencer``
     - ``tnl_sequencer``
     - core
   * - MAC lanes
     - ``u_lane0``, ``u_lane1``
     - ``tnl_lane``
     - core
   * - Newton unit
     - ``u_newton``
     - ``tnl_newton``
     - core
   * - Output formatter and east port
     - ``u_formatter``
     - ``tnl_formatter``
     - core

The lane count is the top-level parameter ``LANES``. Two lanes is the built
configuration. With one lane the sequencer runs each vertex program twice per
buffer word, once for each half.

Number formats
==============

S15.16
------

Every value at the ports is a two's complement 32-bit integer ``m`` that stands
for ``m / 65536``. The range is -32768.0 to 32767.99998, and one LSB is
1.526e-5.

Register values
---------------

A lane register holds a 32-bit mantissa ``m`` and an 8-bit signed exponent
``e`` (-128 to 127), and stands for ``m * 2^(e-16)``. A plain S15.16 value has
``e = 0``. Results of the Newton unit and of normalized matrix write-back carry
their own exponent, so that a reciprocal of a large number or a tiny
determinant keeps 30 significant bits.

Block-normalized matrices
-------------------------

A matrix is stored as 16 mantissas followed by one exponent word (17 words),
column-major (element at row ``r``, column ``c`` is word ``4c + r``). Element
``k`` stands for ``m_k * 2^(E-16)``, where ``E`` is the signed integer in bits
7:0 of the exponent word (bits 31:8 are its sign extension). Matrices that
the engine computes are normalized so that the largest magnitude has exactly
31 significant bits. Loaded matrices are stored as the host sends them. The
3 x 3 normal matrix is the exception. It has 9 mantissas (word ``3c + r``) and
no exponent, and its largest magnitude has exactly 25 significant bits, since
the lit programs scale the eye normal by the normal's own length (see the
Microcode document).

Accumulator and write-back
--------------------------

One MAC cycle multiplies operand A (``mA``, ``eA``) by operand B (``mB``,
``eB``). The product ``p = mA * mB`` is exact in 64 bits. The term exponent is
``q = eA + eB`` (9 bits, signed). The accumulator starts at zero for the first
term of a result and adds ``+p`` or ``-p`` for each term, saturating to the
64-bit range after every addition. The accumulator then stands for
``acc * 2^(q-32)``. All terms of one result must have the same ``q``; the
write-back uses the ``q`` of the last term.

The write-back computes ``r = acc * 2^(q-16)`` as an integer with rounding half
up, that is with ``s = 16 - q``:

* ``s >= 63``: ``r = 0``;
* ``1 <= s <= 62``: ``r = (acc + 2^(s-1)) >> s``, computed in 65 bits;
* ``s <= 0``: ``r = acc * 2^(-s)``, saturated to the 64-bit range.

``sat32(r)`` clamps ``r`` to -2^31 .. 2^31-1. The write-back modes are:

.. list-table:: Write-back modes
   :header-rows: 1

   * - Code
     - Mode
     - Mantissa written
     - Exponent written
   * - 0
     - SAT
     - ``sat32(r)``
     - 0
   * - 1
     - MAX0
     - ``max(0, sat32(r))``
     - 0
   * - 2
     - CLAMP01
     - ``sat32(r)`` clamped to 0 .. 65536
     - 0
   * - 3
     - KEEP
     - ``sat32`` of ``acc`` rounded at ``s = 16``
     - ``q`` clamped to -128 .. 127
   * - 4
     - NSCAN
     - nothing; the scan register takes ``max(scan, nbits(acc))``
     - nothing
   * - 5
     - NWRITE
     - ``sat32`` of ``acc`` rounded at ``s = scan - 31``
     - ``q - 16 + s`` clamped to -128 .. 127
   * - 6
     - MASKF
     - ``sat32(r)`` if the selected flag is set, else 0
     - 0
   * - 7
     - EXPW
     - ``q`` clamped to -128 .. 127, sign-extended to 32 bits
     - 0

``nbits(acc)`` is the bit length of ``acc`` for ``acc >= 0`` and of ``-acc - 1``
for ``acc < 0`` (0 for an accumulator of 0 or -1). The scan register is cleared
by the CLRS instruction. In NWRITE with a scan register of 0 the result is
mantissa 0 and exponent 0. KEEP and EXPW serve to copy register values with
their exponents through the multiplier, with B = ONE.

Destination FLAG sets flag ``fsel`` to ``sat32(r) > 0`` in mode SAT and to
``sat32(r) >= 0`` in mode MAX0. Destination NEWTON sends ``acc`` and ``q``
unsaturated to the Newton unit (see below), whatever the mode.

Micro-instruction set
=====================

A micro-instruction is one 64-bit word. The sequencer fetches from a program
space of 256 words. Words 0 to 63 are the microcode store, which the host loads
with MICROCODE packets after every core reset. Words 64 to 255 are the routine
ROM, which is fixed in the logic and holds the long common sequences (the
transforms, the light loop bodies, the derived-matrix and light-prepare work).
The programs in the store are short and call routines with CALL, so a host can
replace a whole program, or any routine, by code of its own in the store.

We chose the ROM because the complete set of vertex, derived-matrix and
light-prepare programs needs about 160 words of vector micro-instructions, and
the store holds 64.

Word 0 of the store is the entry table and is never executed:

.. list-table:: Entry table (word 0)
   :header-rows: 1

   * - Bits
     - Program
   * - 7:0
     - vertex program, lighting off
   * - 15:8
     - vertex program, lighting on (one- and two-sided)
   * - 23:16
     - derived-matrix program
   * - 31:24
     - light-prepare program

Bits 63:60 hold the opcode: 0 for VMAC, 1 for CTRL.

VMAC
----

A VMAC issues ``nres x nterm`` MAC cycles (at most 16), one per cycle, result by
result. For result ``i`` (0 to ``nres-1``) and term ``t`` (0 to ``nterm-1``) the
A operand is read at ``abase + i*a_rstride + t*a_tstride`` and the B operand at
``bbase + i*b_rstride + t*b_tstride``, and the result is written at
``dbase + i``.

.. list-table:: VMAC fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 59:58
     - ``nres``
     - results minus one
   * - 57:56
     - ``nterm``
     - terms minus one
   * - 55:53
     - ``asrc``
     - 0 REG, 1 MTX, 2 LGT, 3 LGTI, 4 SCR, 5 CURMV, 6 CURP, 7 IVB
   * - 52:45
     - ``abase``
     - A base address (register number in bits 4:0 for REG)
   * - 44:42
     - ``a_tstride``
     - A step per term, 0 to 7
   * - 41:39
     - ``a_rstride``
     - A step per result, 0 to 7
   * - 38:37
     - ``aexp``
     - exponent of a bank A operand: 0 none (``eA = 0``), 1 the word at
       ``abase + 16``, 2 the word at ``abase + 9``; for CURMV and CURP the
       offset counts from the start of the current level, not from ``abase``
   * - 36:35
     - ``bsrc``
     - 0 REG, 1 IVB, 2 ONE (mantissa 65536, exponent 0), 3 ONEREG (ONE for
       term 0, then REG at ``bbase + i*b_rstride + (t-1)*b_tstride``)
   * - 34:30
     - ``bbase``
     - B base (register number, or buffer word offset 0 to 15)
   * - 29:27
     - ``b_tstride``
     - B step per term
   * - 26:24
     - ``b_rstride``
     - B step per result
   * - 23:21
     - ``dtype``
     - 0 REG, 1 NEWTON, 2 FMT, 3 FLAG, 4 MTX, 5 LGT, 6 LGTI, 7 SCR
   * - 20:13
     - ``dbase``
     - destination base (register, bank word or staging slot)
   * - 12:10
     - ``wbmode``
     - write-back mode
   * - 9:8
     - ``nop``
     - Newton operation: 0 RCP, 1 RSQ, 2 LOG2, 3 EXP2
   * - 7:4
     - ``neg``
     - bit ``t`` set: term ``t`` is subtracted
   * - 3
     - ``cross``
     - cross-product addressing
   * - 2
     - ``fsel``
     - flag select for FLAG and MASKF
   * - 1
     - ``acc``
     - add the result to the destination register (REG destination, SAT
       family modes), saturating to 32 bits
   * - 0
     - ``aone``
     - the A operand of term 0 is the constant 1.0 (mantissa 65536, exponent
       0); terms 1 and up read A at ``abase + i*a_rstride + t*a_tstride``

Bank and buffer addresses wrap within the source (256 bank words, 16 buffer
words per pair). A program may use only the 20 registers r0 to r19, and the
assembler refuses any other register. A REG operand carries its register
exponent. MTX, LGT and SCR are the lane's own banks at absolute addresses.
LGTI adds ``28 * light`` to the address, where ``light`` is the current light of
the light loop. CURMV reads the current modelview level (matrix bank word
``51 + 17L`` for ``L <= 10``, scratch bank word ``17(L-11)`` above), and CURP
the current projection level (matrix bank word ``17P``). IVB reads the
draining input buffer at word ``16 * pair + offset`` and takes the lane's
half. A destination of NEWTON writes the Newton result to register
``dbase + i``. A bank destination LGTI adds ``28 * light``.

With ``cross`` set the instruction has three results of two terms, and element
``k`` of a 3-vector operand lies at ``base + k * tstride``. Result ``i`` is
``a[(i+1)%3] * b[(i+2)%3] - a[(i+2)%3] * b[(i+1)%3]``, the cross product
``a x b``; the ``neg`` field is ignored.

A bank A operand with ``aexp`` set costs one extra cycle, in which the sequencer
reads the exponent word.

CTRL
----

.. list-table:: CTRL operations (bits 59:56), target in bits 7:0
   :header-rows: 1

   * - Code
     - Name
     - Action
   * - 0
     - END
     - end of program
   * - 1
     - EMIT
     - wait until the formatter is free, then hand it the staged vertices
   * - 2
     - SYNC
     - wait until every result in flight is written
   * - 3
     - JMP
     - jump to target
   * - 4
     - LOOP
     - select the lowest enabled light, or jump to target if there is none
   * - 5
     - ENDL
     - select the next enabled light and jump to target, or fall through
   * - 6
     - BDIR
     - jump to target if the current light is directional
   * - 7
     - BNTWO
     - jump to target if two-sided lighting is off
   * - 8
     - CLRS
     - clear the scan register
   * - 9
     - CALL
     - push the next address on the return stack (4 entries) and jump to
       target
   * - 10
     - RET
     - jump to the address on top of the return stack and pop it
   * - 11
     - BNLIT
     - jump to target if lighting is off

Issue rules
-----------

The sequencer issues at most one MAC cycle per cycle and never reorders. A MAC
cycle waits while a register that it reads, or the register that its result
will write, has a result pending in either lane. A bank read waits while a
bank write is in flight. A result for the formatter staging waits while the
formatter has no room for a pair in the output buffer. A result for NEWTON waits while that lane has two Newton
operations in flight. These interlocks are in hardware, so the programs need no
padding, and SYNC is needed only before a program ends with bank writes that a
later program reads.

MAC lane
========

Pipeline
--------

.. list-table:: Lane pipeline
   :header-rows: 1

   * - Stage
     - Work
   * - R0
     - sequencer issues; bank and buffer addresses go to the SRAMs
   * - R1
     - SRAM access; read data registered at the macro
   * - R2
     - register file read, operand select, multiplier input registers
   * - M1, M2
     - 32 x 32 signed multiplier, product register
   * - AC
     - accumulate and saturate, one-cycle loop
   * - W1
     - shift and round; Newton request; scoreboard release
   * - W2
     - saturate, mode, write to register file, bank or staging

A dependent instruction can issue in the cycle its producer is in W1, so the
latency from the last term of a result to the first read of it is six cycles.

Newton unit
===========

The Newton unit document gives the algorithms, the seed tables, the error
bounds and the schedule of the four request slots.

The unit takes one request per lane per cycle: operation, a 64-bit signed
operand ``x`` and exponent ``q``, standing for ``x * 2^(q-32)``, and a
destination register. It returns a register value (mantissa, exponent) to that
lane, at most 20 cycles after the request is registered, whatever the other
requests in flight (at most two per lane).

Memories
========

.. list-table:: Matrix bank (``u_mtx_bank0``, ``u_mtx_bank1``)
   :header-rows: 1

   * - Words
     - Contents
   * - 0 - 33
     - projection levels 0 and 1 (``17P``)
   * - 34 - 50
     - combined matrix P x MV
   * - 51 - 237
     - modelview levels 0 to 10 (``51 + 17L``)
   * - 238 - 247
     - normal matrix (3 x 3), then the constant 16384.0 with which the lit
       programs scan the normal
   * - 248 - 253
     - viewport ``ox``, ``sx``, ``oy``, ``sy``, ``oz``, ``sz``
   * - 254 - 255
     - unused

.. list-table:: Light bank (``u_lgt_bank0``, ``u_lgt_bank1``)
   :header-rows: 1

   * - Words
     - Contents
   * - ``28i + 0`` - ``28i + 8``
     - light ``i`` ambient, diffuse and specular colour (r, g, b each)
   * - ``28i + 9`` - ``28i + 12``
     - position x, y, z, w
   * - ``28i + 13``
     - cosine of the spot cutoff
   * - ``28i + 14`` - ``28i + 16``
     - spot direction x, y, z
   * - ``28i + 17``
     - spot exponent
   * - ``28i + 18`` - ``28i + 20``
     - constant, linear and quadratic attenuation
   * - ``28i + 21`` - ``28i + 27``
     - light-prepare results for light ``i``
   * - 224 - 240
     - material (emission, ambient, diffuse, specular RGBA, shininess)
   * - 241 - 244
     - scene ambient RGBA
   * - 245 - 255
     - light-prepare results

.. list-table:: Scratch bank (``u_scr_bank0``, ``u_scr_bank1``)
   :header-rows: 1

   * - Words
     - Contents
   * - 0 - 84
     - modelview levels 11 to 15 (``17(L-11)``)
   * - 85 - 159
     - spills
   * - 160 - 254
     - staged light and material words
   * - 255
     - unused

Light-prepare writes the words that the vertex programs read: products of
the light and material colours, and for a directional light the direction
folded into the normal matrix, which replaces the spot direction and
attenuation words of that light. The Microcode document lists every such word.

Staged words are numbered ``21i + j`` for light bank word ``28i + j`` of light
``i``, ``168 + j`` for material word ``224 + j`` and ``185 + j`` for scene
ambient word ``241 + j``. Staged word ``n`` is kept in scratch bank ``n mod 2``
at word ``160 + n / 2``, so each bank holds half of them (95 words) and 75
words are left for spills. A one-lane build keeps ``u_scr_bank1`` for the
staged words alone, with the decoder as its only user, and builds no other
memory of lane 1.

.. list-table:: Input vertex buffers (``u_ivb0``, ``u_ivb1``), word ``16p + c``
   :header-rows: 1

   * - ``c``
     - Component
   * - 0 - 3
     - position x, y, z, w
   * - 4 - 6
     - normal x, y, z
   * - 8 - 11
     - colour r, g, b, a
   * - 7, 12 - 15
     - not written

Each buffer holds 16 pairs (32 vertices).

Every macro is enabled only for an access. In idle (clocks running, no
packets) no macro is enabled, and with lighting off the light banks are never
enabled, because light, material and light-model packets then go to the
scratch banks. The memory enable is forced low while ``scan_en`` is high.

Throughput
==========

A vertex pair in the throughput case (one directional light, a material with
specular colour and fractional shininess) issues 77 MAC cycles and their
exponent reads and one CLRS, and the sequencer starts the next pair while the
last results of the previous one are still in flight. The Microcode document
gives the schedule of one pair cycle by cycle. It comes to 80 cycles per pair
in the cycle model. The bench's throughput run measures 40.00 cycles per
vertex over 500 vertices in steady state, which meets the goal of 40 with no
margin, and the same at shininess 128. The first directional light's sequence
lies in the store rather than the ROM, because a routine call and return cost
two fetch bubbles per pair. With ``LANES = 1`` each vertex takes the pair's
80 cycles.

The decoder takes 12 core cycles to write a vertex into the input buffer and
the west port 7 fabric cycles (about 10 core cycles) to take its packet, so
neither limits the lanes. The output buffer drains one beat per cycle, and a
vertex needs two beats.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk`` (func)
     - ``core_clk``
     - 7.142 ns
     - 0.215 ns
     - 0.05 ns
   * - ``core_clk`` (func, fast grade)
     - ``core_clk``
     - 6.25 ns
     - 0.215 ns
     - 0.05 ns
   * - ``fabric_clk`` (func)
     - ``fabric_clk``
     - 10.0 ns
     - 0.30 ns
     - 0.05 ns
   * - both (shift)
     - same ports
     - 40.0 ns
     - 1.2 ns
     - 0.05 ns

The fast grade takes the standard grade's setup uncertainty, which is more
than 3% of its period (0.1875 ns). Every other limit, port budget and mode is
the same at both grades, and the fast grade gives 160 MHz / 40 = 4.00 M
vertices/s with one directional light against 3.50 M at 140 MHz.

The functional clocks are asynchronous. The only paths between them are the
FIFO's gray pointers and reset handshake states through two-flop
synchronizers, the FIFO's entries read under a synchronized pointer, and the
reset requests. Each is bounded by ``set_max_delay`` of one core period with
the hold check removed.

Each domain has an active-low reset that is asserted at once and released
through a two-flop reset synchronizer in its own domain. In test mode the
synchronizers are bypassed, so the tester controls both resets. The two sides
of the FIFO never clear their pointers on a reset pin directly. Each side stops
on its own clock edge when it sees a reset request from either pin, and the two
sides clear and restart together through a handshake (the Packet input and
FIFO document). Each reset pin must stay low for at least three cycles of each
clock (30 ns at the nominal clocks), and ``pkt_ready`` is high again at most 16
``fabric_clk`` cycles after the later release. The Resets document gives what
each port shows.

A fabric reset alone drops the packet being received. A vertex packet is
dropped whole, and an interrupted configuration packet leaves its target
undefined until the host sends it again. The core keeps its banks and finishes
the vertices already decoded. A core reset alone clears the decoder, sequencer,
lanes, Newton unit, formatter and output buffer, holds ``vtx_valid`` low and
leaves the banks and the microcode store undefined, so the host must load the
microcode and the configuration again. The fabric side then drops the rest of
the interrupted packet before the next header enters the FIFO.

There are two modes. In ``func`` both test pins are low. In ``shift`` both
clock ports run at 25 MHz, ``scan_en`` and ``test_mode`` are high and every
functional flop is on one of eight scan chains (the spare flops of the layout
are not). Chain 0 holds the fabric domain and chains 1 to
7 the core domain, balanced within 10%, so no chain crosses clocks and no
lockup latch is needed. Synchronizer stages are stitched first stage then
second, and no chain ends on a first stage. Capture runs in functional mode at
the functional clocks.

Clock gating
============

Each core unit has one root gate beside the clock root (``u_cg_decoder``,
``u_cg_sequencer``, ``u_cg_lane0``, ``u_cg_lane1``, ``u_cg_newton``,
``u_cg_formatter``), enabled by a register in the sequencer's clock control.
An enable rises one cycle before the unit must act and falls four cycles after
its last activity, and all of them are held high while the core reset is
asserted. A unit's handshake outputs are qualified with its own enable, so a
unit never pops a FIFO word or takes a job in a cycle where its clock is
stopped. Inside the units, synthesis infers a gate for every register group
with a common load enable (register-file words, pipeline stages, staging and
buffer registers). In the Newton unit the multiplier's operand, product and
result registers load only with their stage's valid (the grant, ``mul_valid``
and the last pass), so the multiplier stays still between operations. The
FIFO entries have explicit gates on ``fabric_clk``.
Every gate, root, explicit or inferred, is ``sg13g2_slgcp_1`` with its test
enable on ``scan_en``. Free-running flops are the synchronizers, the clock
control, the FIFO pointers and handshake, and the SRAM read-capture flags.

Floorplan
=========

The die is a 3:2 rectangle sized for 53% utilization, counted as standard
cells without fill plus the macros over the core less the keep-out. A 250 um
square at the northeast corner is kept clear of cells, macros, wires and grid
on every layer. Routing uses Metal1 to TopMetal1, and nothing is drawn on
TopMetal2.

The lanes are mirrored about the horizontal centre line, lane 0 in the south
half and lane 1 in the north half. Each half has a row of macros along its
die edge with the pin edge facing the centre. The south row holds
``u_mtx_bank0``, ``u_lgt_bank0`` and ``u_obuf_lo``. The north row holds
``u_mtx_bank1``, ``u_lgt_bank1`` and ``u_scr_bank1``, and ``u_obuf_hi`` stands
in a second tier at the east end of the north half, 40 um below the keep-out.
The input vertex buffers stand back to back on the centre line at the west,
east of the FIFO strip, and the microcode store and ``u_scr_bank0`` are at the
centre. The Physical design document gives the positions, the outline
derivation, the pins and the power grid with its ten TopMetal1 supply pins.

Sizes and margins
=================

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - Standard cells after synthesis
     - 47,318 and 726,589 um2 (release 1.1: 46,985 and 722,374 um2;
       release 1.0: 58,974 and 929,667 um2)
     - synthesis of the release 1.2 RTL, sign-off count (run of 7031e2b)
   * - Lane
     - about 13,200 cells each, 2,400 of them the register file
     - synthesis
   * - Newton unit
     - about 10,600 cells
     - synthesis
   * - Macros
     - 720,142 um2
     - kit LEF sizes
   * - Outline at 53%, routed
     - 2229 x 1486 um (release 1.0: 2382 x 1588 um)
     - the Physical design document
   * - SRAM read path
     - 5.13 to 5.29 ns clock to output plus 5% derate, which leaves about
       1.3 ns for wire, skew and setup, so the capture register stands within
       100 um of the pins
     - kit Liberty, slow corner
   * - Accumulate and saturate
     - at most 5.5 ns of logic from the product register, one cycle
     - lane synthesis reaches 5.44 ns
   * - Newton latency
     - 13 to 17 cycles (LOG2 10 to 14) measured, at most 18 by the schedule,
       against 20
     - Newton unit bench
   * - Minimum reset length
     - three cycles of each clock
     - the handshake model in the FIFO unit tests

Planned size by unit
--------------------

The block was planned at about 31,000 cells. Release 1.0 synthesized to
58,974 and release 1.1, after the area recovery below, to 46,985, under the
ceiling of 62,000. The table gives the plan's estimate for each unit beside
its synthesized count in both releases, and what makes the unit larger where
it is. Cells are counted by ``tools/unit_cells.py`` on the synthesized
netlist (``build/flow/synth/unit_cells.rst``), which counts a few cells more
than the sign-off's size check.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, 1.1
     - Cells, 1.0
     - Estimate
     - Why it is larger
   * - ``u_fifo``
     - 931
     - 938
     - 2,000
     - It is smaller. The eight 64-bit entries are registers (512 flops)
       behind their own clock gates, with a 64-bit input register.
   * - ``u_decoder``
     - 1,930
     - 2,035
     - 1,500
     - A 64-bit data register, the entry table, one address register per
       bank, and the copy engine for stack pushes and staged light records,
       which the plan did not count.
   * - ``u_sequencer``
     - 3,643
     - 3,837
     - 2,500
     - The routine ROM (words 64 to 255) is logic, not a macro. The fetch
       queue holds three 64-bit words, and the scoreboard keeps 96 pending
       bits (32 for registers, 64 for Newton results).
   * - ``u_lane0``
     - 13,166
     - 18,102
     - 6,500
     - The register file is flops, 20 words of mantissa and exponent in 1.1
       (32 in 1.0) with two read ports and the accumulate port. The 32 x 32
       multiplier keeps 160 bits of partial products. The plan's figure did
       not allow for the register file in flops.
   * - ``u_lane1``
     - 13,294
     - 18,206
     - 6,500
     - As lane 0.
   * - ``u_newton``
     - 10,448
     - 11,026
     - 7,000
     - Four request slots, so that four operations stay in flight, each with
       its own operand, term, exponent and shift registers, the seed tables
       as logic, and the 28 x 32 multiplier with registered half products.
   * - ``u_formatter``
     - 1,600
     - 3,046
     - 3,500
     - It is smaller. In 1.1 only the clip coordinates are registers, beside
       a two-entry skid buffer of 128-bit beats and the 128-bit port
       register.
   * - top level
     - 1,985
     - 1,796
     - 1,500
     - The read-capture registers at the eleven SRAMs (512 flops and their
       read flags), which stand beside the macros rather than in a unit, and
       in 1.1 the output buffer's address, data and mask selection. The
       plan's line also held the clock gates, which synthesis puts in the
       units instead.
   * - total
     - 46,997
     - 58,986
     - 31,000
     -

Every unit also carries the clock gates that synthesis infers for its
register groups (725 of the 739 gates in 1.2, 683 of 697 in 1.1; the other
14 are the root and FIFO entry gates of the RTL). The scan flops are not in these counts, since
the flops are swapped for their scan twins during layout, one for one.
Synthesized with ``LANES = 1`` the 1.0 block had 38,092 cells (RTL of
fd63299), but the requirements name two lanes and a throughput of one vertex
every 40 cycles, which one lane cannot reach, so the block is built with two.

Area recovery
-------------

Release 1.0 is 58,974 cells and 929,667 um2 of standard cells after synthesis.
Release 1.1 takes at least 20% off both figures (at most 47,179 cells and
743,700 um2) without giving up any function. The split of the 1.0 netlist by
unit and cell type, and the trial syntheses behind the figures below, are in
the run record on the area of release 1.0. Flops are 46% of the area and the
two register files 24%, so the plan starts there. Savings are from trial
syntheses of the whole block and do not add exactly, because synthesis trades
area against the slack that is left.

.. list-table:: Area recovery plan
   :header-rows: 1

   * - Change
     - Saving (both lanes where it applies)
     - Effect
   * - Register file with one write port. A Newton result is written through
       the W2 port in a cycle without a W2 write and is parked in the lane
       until then. Reads A, B and C of a parked register take the parked
       value, and a W2 write to a parked register cancels the parked entry,
       since that write is always the newer one.
     - about 6,500 cells and 53,000 um2 in trial, since no flop needs a
       choice between two write data buses, less the parked entries and
       their bypass
     - The write data bus fans out to every word, and the read ports gain a
       bypass. No change to the sequencer, the microcode or throughput. Two
       parked entries per lane are enough (MAC lane document), and the lane
       bench checks that they never overflow.
   * - One copy of operand A, operand B, the term sign and the W2 register
       select, in place of four, two, eight and four
     - 231 flops per lane, about 570 cells and 26,000 um2 in all
     - The copies were added for placed timing on the 1.0 die. A trial
       placement without them on the smaller die meets the placement bar
       with 0.1 ns to spare (run record on the area of release 1.0).
   * - Fewer register words, as the microcode allows (32 to 24 or fewer)
     - about 2,300 cells and 56,000 um2 at 24 words, about 3,500 cells at 20
     - The register field stays 5 bits. A read of a word at or above the
       count gives zero and a write to it is dropped. The assembler rejects
       such a register, and a host's own microcode must keep to the count, so
       a 1.0 store image that uses high registers must be assembled again.
       The programs keep their cycle counts.
   * - Formatter staging written into the output buffer as it is formed,
       with flops only for what the beat header needs
     - up to about 750 flops, since the clip coordinates ``xc``, ``yc`` and
       ``zc`` must be held until ``wc`` arrives
     - Both lanes write staged words in the same cycles, so the buffer needs
       a layout or a holding queue that takes two words a cycle. Buffer space
       for each vertex is reserved before its first staged word, only lanes
       below the emit count and slots of the beat layout write, and the port
       reads only beats of completed vertices. Beat order and content stay as
       they are. Buffer writes per pair rise from 8 to about 16.
   * - At most 8 flops behind one inferred clock gate, in place of the
       synthesis default of 5
     - about 380 cells and 13,000 um2 in trial (879 gates in place of 1,400)
     - Each gate drives 8 clock pins at most, against 64 at the FIFO entry
       gates today, so no buffer is needed behind it.

We leave three other candidates as they are. The Newton unit keeps four
request slots: with one slot per lane, the reciprocal of ``w`` would wait for
the inverse square root, log2 and exp2 chain of the light, about 58 cycles a
pair against 39 with the programs of release 2.1. The sequencer keeps its three-word fetch queue, which
covers the two-cycle store read at one word per cycle. The read-capture
registers at the memories stay, since memory read data must be registered at
once and no unit takes the same data into a register without logic between.

The first three changes reach about 794,000 um2 and 49,600 cells in trial at
24 words, and the formatter change and the wider gates about 740,000 um2 and
48,000 cells. The area target is then met, and the cell target needs 20
register words or fewer, which the microcode must show without a cycle lost.
The smaller outline is a change at chip level, since the outline and the
supply taps move. Scan keeps eight chains, and the seven core chains get
shorter. Throughput, the per-vertex cycle counts and every output beat stay
those of release 1.0.

Power recovery
--------------

Release 1.2 keeps the function, the ports, the outline and every cycle of
release 1.1 and takes power where no work is done. On the layout of 1.1 the
core clock's tree had 359 buffers above the root gates, 303 of them on
branches to the free sinks (the SRAM clock pins, the read flags and the
read-capture gates, the clock control, the FIFO's core-side handshake and the
reset synchronizer), and they toggle in every cycle. They were 4.32 mW of the
6.16 mW of idle power. Under full load the Newton unit took 12.8 mW, 7.1 mW
of it logic, while its multiplier had an operation in only 20% of the cycles.
The run record on the power breakdown gives the figures by kind and unit.

.. list-table:: Power recovery plan
   :header-rows: 1

   * - Change
     - Effect
   * - Tree buffers up to 600 um apart in place of 151 um, and the clock
       nets above the register clusters on Metal4 and Metal5
     - Fewer levels and less wire capacitance in every part of the tree.
       The tree stays balanced over every register and macro clock pin, so
       no timing path changes its skew budget. The clock latency falls by
       about 1 ns, which the hand-off views carry.
   * - Load enables on the Newton unit's operand, product, result and
       front-end stage registers
     - Synthesis gates them, and the multiplier's inputs hold between
       operations. No register is read in a cycle when its valid is low, so
       results and their cycles are unchanged. About 40 more inferred gates.

Two other changes were weighed. A clock gate in front of each SRAM would stop
the macro clocks and take the free sinks off the trunk, but the testbench
accepts only the root and FIFO entry gates as gate cells. Holding the SRAM
read and write enables low outside an access saves the idle clock energy that
the kit prices with the read enable high, but the timer then loses most of
the access energy from its figure (Design review, G7), so the macro enables
stay as they are.
