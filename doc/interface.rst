=========================
Moraine-TnL interface
=========================

The engine has a packet input on the west edge, clocked by ``fabric_clk``, and
a vertex output on the east edge, clocked by ``core_clk``. The two clocks are
asynchronous. Test pins are on the south edge.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``fabric_clk``
     - in
     - 1
     -
     - packet clock, 100 MHz
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - packet-side reset, active low
   * - ``pkt_data``
     - in
     - 64
     - ``fabric_clk``
     - packet word
   * - ``pkt_valid``
     - in
     - 1
     - ``fabric_clk``
     - ``pkt_data`` holds a word
   * - ``pkt_ready``
     - out
     - 1
     - ``fabric_clk``
     - the engine takes the word at this edge
   * - ``core_clk``
     - in
     - 1
     -
     - engine clock, 140 MHz (160 MHz in the fast grade)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - engine reset, active low
   * - ``vtx_data``
     - out
     - 128
     - ``core_clk``
     - output beat
   * - ``vtx_valid``
     - out
     - 1
     - ``core_clk``
     - ``vtx_data`` holds a beat
   * - ``vtx_ready``
     - in
     - 1
     - ``core_clk``
     - the rasterizer takes the beat at this edge
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in every test mode; bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - shift clocks
     - 1 while scan chains shift
   * - ``scan_in``
     - in
     - 8
     - shift clocks
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift clocks
     - chain outputs

A word moves on a rising clock edge at which both valid and ready are high.
Valid may rise without waiting for ready, and data must stay stable while
valid is high and ready is low. In functional mode ``test_mode`` and
``scan_en`` are held low.

Packets
=======

A packet is a header word followed by ``length`` payload words. Where a payload
word carries two 32-bit values, the first value is in bits 31:0 and the second
in bits 63:32. Values are S15.16 unless stated otherwise.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - packet type
   * - 55:48
     - ``length``, the number of payload words that follow
   * - 47:0
     - fields of the type, zero where unused

.. list-table:: Packet types
   :header-rows: 1

   * - Type
     - Name
     - Length
     - Header fields
     - Payload
   * - 0x01
     - VERTEX
     - 6
     -
     - (x, y), (z, w), (nx, ny), (nz, unused), (r, g), (b, a)
   * - 0x02
     - MATRIX
     - 8
     - bit 0: 0 modelview, 1 projection; bits 15:8: exponent ``E``
     - 16 mantissas, column-major, two per word
   * - 0x03
     - STACK
     - 0
     - bit 0: 0 modelview, 1 projection; bit 1: 0 push, 1 pop
     -
   * - 0x04
     - LIGHT
     - 11
     - bits 2:0: light number
     - the 21 light values, two per word
   * - 0x05
     - MATERIAL
     - 9
     -
     - the 17 material values, two per word
   * - 0x06
     - LIGHTMODEL
     - 2
     -
     - scene ambient r, g, b, a
   * - 0x07
     - ENABLE
     - 0
     - bit 0: lighting; bits 15:8: lights 0 to 7; bit 16: two-sided lighting
     -
   * - 0x08
     - VIEWPORT
     - 3
     -
     - (sx, ox), (sy, oy), (sz, oz)
   * - 0x09
     - MICROCODE
     - 1 to 64
     - bits 5:0: first store word
     - one micro-instruction per word
   * - 0x0A
     - FLUSH
     - 0
     -
     -

A packet of any other type is taken with its payload and ignored. Values in a
payload word that a packet does not use are ignored.

Matrices
--------

A MATRIX packet replaces the current level of the modelview or projection
stack. Element ``k`` (row ``k mod 4``, column ``k / 4``) stands for
``m_k * 2^(E-16)``, so a host that sends S15.16 values uses ``E = 0``. A host
that wants full precision for small elements (a projection with ``2/1280``)
normalizes the block itself. The modelview stack has 16 levels and the
projection stack 2. A push copies the current level to the next and makes that
current; a pop makes the level below current. A push at the top level and a pop
at level 0 are ignored. After reset both stacks are at level 0.

Lights and material
-------------------

.. list-table:: Light values (LIGHT packet)
   :header-rows: 1

   * - Values
     - Meaning
   * - 0 - 2
     - ambient colour r, g, b
   * - 3 - 5
     - diffuse colour r, g, b
   * - 6 - 8
     - specular colour r, g, b
   * - 9 - 12
     - position x, y, z, w in eye coordinates; w = 0 makes the light directional
   * - 13 - 15
     - spot direction x, y, z in eye coordinates, a unit vector
   * - 16
     - spot exponent, 0 to 128
   * - 17
     - cosine of the spot cutoff angle; -1.0 turns the spot off
   * - 18 - 20
     - constant, linear and quadratic attenuation

.. list-table:: Material values (MATERIAL packet)
   :header-rows: 1

   * - Values
     - Meaning
   * - 0 - 3
     - emission r, g, b, a
   * - 4 - 7
     - ambient r, g, b, a
   * - 8 - 11
     - diffuse r, g, b, a
   * - 12 - 15
     - specular r, g, b, a
   * - 16
     - shininess, 0 to 128

The engine follows the OpenGL ES 1.0 lighting equation with a local viewer
turned off, colour material off and normalization of the eye-space normal
always on. Spot and attenuation apply to positional lights only. The vertex
alpha is the material's diffuse alpha when lighting is on and the vertex alpha
when it is off.

Light, material and light-model packets that arrive while lighting is off are
kept and take effect when an ENABLE packet turns lighting on. They never touch
the light banks while lighting is off.

Configuration order
-------------------

Configuration packets take effect in stream order with the vertices. Every
vertex that arrived before a configuration packet is computed with the old
state, and every vertex after it with the new state. The engine waits until the
vertices ahead have left the lanes before it applies a configuration packet, so
configuration packets slow the stream but never race it. A MICROCODE packet
replaces programs only between vertex batches in the same way.

A FLUSH packet sends every vertex received so far to the lanes without waiting
for the input buffer to fill. Vertices are always output in arrival order.

Microcode load
--------------

The microcode store holds unknown words after power-up, and a reset in the
middle of a MICROCODE packet leaves it partly written. The engine therefore runs
no program until a MICROCODE packet has been written in full. A flag records
this. A core reset clears it, every MICROCODE packet clears it when the
decoder starts to write it, and its last payload word sets it. While the flag is clear, VERTEX
and FLUSH packets are taken with their payloads and ignored, and no vertex,
derived-matrix or light-prepare program starts. Every other packet takes effect
as usual, and the programs that it calls for run before the first vertex or
FLUSH that arrives once the flag is set.

The host must load the microcode after every core reset and before its first
vertex. The flag follows the last MICROCODE packet only, so a host that loads
the store in several packets sends all of them before any vertex. A MICROCODE
packet with no payload changes neither the store nor the flag.

A vertex program must write every output word of the beats that it emits
(window coordinates, front colour, and back colour when two-sided) for each
vertex, and the clip coordinates before its EMIT. A word that the program does
not write is undefined in the beat, since the formatter writes staged words
straight into the output buffer and keeps no copy from the vertex before. The
stock programs write every word.

Output beats
============

Each vertex leaves as two beats, or three with two-sided lighting.

.. list-table:: Output beats
   :header-rows: 1

   * - Beat
     - Bits
     - Contents
   * - 0
     - 127
     - 1, first beat of a vertex
   * -
     - 126
     - 1 when a back colour beat follows
   * -
     - 125:120
     - clip code
   * -
     - 119
     - zero
   * -
     - 118
     - w flag: 1 when the vertex's clip-space w is zero or negative, else 0
       (zero in release 1.3 and earlier)
   * -
     - 117:96
     - zero
   * -
     - 95:64, 63:32, 31:0
     - window x, y, z
   * - 1
     - 127:0
     - front colour r (127:96), g, b, a (31:0)
   * - 2
     - 127:0
     - back colour, same layout

Colours are clamped to 0.0 .. 1.0, so bit 127 of a colour beat is always 0 and
a receiver can find the first beat of a vertex after either side was reset.

.. list-table:: Clip code bits (clip coordinates)
   :header-rows: 1

   * - Bit
     - Set when
   * - 0
     - x < -w
   * - 1
     - x > w
   * - 2
     - y < -w
   * - 3
     - y > w
   * - 4
     - z < -w
   * - 5
     - z > w

Window coordinates are ``sx * x/w + ox`` and likewise for y and z. For a
vertex with ``w <= 0`` they are computed the same way and mean nothing, and
such a vertex has a nonzero clip code unless x, y and z are zero too (the
point (0, 0, 0, 0) gets code 0).

Bit 118 of beat 0 marks such a vertex. It is 1 exactly when w, the S15.16
word that the program writes to the clip coordinates' w slot, is zero or
negative as a signed 32-bit number (0x00000000 and 0x80000000 to
0xFFFFFFFF), and 0 for every positive w. A receiver that draws only vertices
with clip code 0 should also drop those with bit 118 set. The flag is the
same for one-sided and two-sided vertices and for both lanes, and bits 119
and 117:96 stay zero. Releases 1.3 and earlier give 0 in bit 118 for every
vertex, and release 1.3.1 added the flag with no other change to a bit, beat
or handshake.

Resets
======

The Resets document gives the minimum length of each reset, what each port
shows during and after it, and the recovery time. In short, each reset pin must
stay low for at least three cycles of each clock, no port takes a transfer while
the logic behind it is in reset, and ``pkt_ready`` is high again at most 16
``fabric_clk`` cycles after the later release.
