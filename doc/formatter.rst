Output formatter
================

The output formatter (``u_formatter``, ``tnl_formatter``) writes each finished
vertex straight into the 256-beat output buffer (``u_obuf_lo`` for bits 63:0
and ``u_obuf_hi`` for bits 127:64) as the lanes produce its values. Every slot
has a fixed beat and position, so we only need to know where the next vertex
pair starts. The formatter keeps in registers only the clip coordinates, which
the beat header needs, and writes the header when the sequencer hands the
vertices over. The east port (``tnl_formatter_port``) reads the buffer and
drives ``vtx_data`` and ``vtx_valid``. Beats leave in the order of the
vertices, lane 0 before lane 1.

Staging writes
--------------

The lanes write their slots at W2 through ``stg_we``, ``stg_slot`` and
``stg_data``, one 32-bit slot per lane and cycle. Both lanes run in lockstep, so
when both write in one cycle they write the same slot.

.. list-table:: Staging slots
   :header-rows: 1

   * - Slot
     - Value
     - Kept in
   * - 0 - 3
     - clip coordinates ``xc``, ``yc``, ``zc``, ``wc``
     - formatter registers
   * - 4 - 6
     - window coordinates ``xw``, ``yw``, ``zw``
     - beat 0, bits 95:64, 63:32, 31:0
   * - 8 - 11
     - front colour r, g, b, a
     - beat 1, bits 127:96 to 31:0
   * - 12 - 15
     - back colour r, g, b, a
     - beat 2, bits 127:96 to 31:0

Slot 7 is dropped, and so are slots 12 to 15 unless the configuration is
two-sided (``lighting_en & two_sided``). A program must write every slot of
beats 0 to 2 for each vertex it emits, because the buffer keeps nothing from
the last vertex. The clip coordinates are registers and keep their values from
one vertex to the next.

The clip registers have no reset. Until a lane has staged its clip
coordinates, the clip code in its header (bits 29:24) is unknown, and so are
data pins 24 to 29 and 56 to 61 of each buffer macro, which carry the headers
whenever no slot is written. A header is written only at a hand-over, and a
program writes the clip coordinates of each vertex before its EMIT (Interface,
Microcode load), so an unknown clip code never reaches the buffer. In the
sign-off's comparison of the final netlist with the RTL, random input never
makes a lane stage a vertex, so those 24 pins stay unknown in the RTL and are
compared only by proof. ``make check-reset`` runs the transform case on the
routed netlist from unknown flops, latches and macro contents and fails on any
unknown ``vtx_data`` bit while ``vtx_valid`` is high. A four-state run of the
RTL through the same case, with a probe on both macros, saw these 12 pins of
each macro unknown until the first staging write and never an unknown bit
written under an open mask (Runs, final netlist proof).

The vertex pair is placed at the write pointer (``base``), lane 0 first:

.. list-table:: Pair layout, ``n`` = 3 when two-sided, else 2
   :header-rows: 1

   * - Beat
     - Lane 0 entry
     - Lane 1 entry
   * - 0
     - ``base``
     - ``base + n``
   * - 1
     - ``base + 1``
     - ``base + n + 1``
   * - 2
     - ``base + 2``
     - ``base + n + 2``

Both buffer macros are single-port. Lane 1 stores its beats with the two halves
swapped, so when both lanes write the same slot, one goes to ``u_obuf_hi`` and
the other to ``u_obuf_lo``, each with its own address and a write mask for its
32 bits. For example, slot 8 (front r, bits 127:96) of lane 0 goes to bits 63:32
of ``u_obuf_hi`` at ``base + 1``, and slot 8 of lane 1 to bits 63:32 of
``u_obuf_lo`` at ``base + n + 1``. The configuration must not change between
the first staging write of a pair and its hand-over, which the decoder ensures
by changing it only while the sequencer is idle.

Hand-over
---------

The sequencer raises ``emit_valid`` and holds it until ``emit_ready``, which is
``~busy & clk_en``. At the edge that takes the hand-over, the formatter writes
the header word (bits 127:96 of beat 0) of each vertex and advances the write
pointer by ``n`` or ``2n``. Lane 0's header goes to ``u_obuf_hi`` and lane 1's
to ``u_obuf_lo``, so both are written in that one cycle. No staging write can
fall in that cycle, because the next pair's FMT results wait for the hand-over
and take seven cycles to reach W2. With ``LANES = 1``, or ``emit_count`` of 1,
only lane 0 is handed over, and lane 1's entries are written over by the next
pair. The two-sided bit of the headers and the step of the write pointer come
from ``emit_two_sided``, which equals the configuration, so that the headers and
the pointer agree in any case.

.. list-table:: Header word as stored
   :header-rows: 1

   * - Bits
     - Contents
   * - 127
     - 1, first beat of a vertex
   * - 126
     - two-sided
   * - 125:120
     - clip code
   * - 119
     - ``follow``, set in lane 0's header when lane 1's vertex comes next
   * - 118:96
     - zero

The read side clears bit 119 on the way out, so the beats are as the interface
document gives them.

``busy`` is a register. It is high in the cycle after each hand-over, and
otherwise while the buffer, as it stood one cycle earlier, cannot take a whole
pair (``2n`` entries, or ``n`` with one lane) beyond the write pointer. The late
view can only overstate the fill, because without a hand-over only reads change
it. The sequencer holds every FMT result while ``busy`` is high, so the space of
a pair is free before its first slot is written, and it stays free until the
hand-over. When the buffer has room, the next pair's FMT results can issue two
cycles after the hand-over.

The clip code compares each coordinate with ``w`` as signed 33-bit values, as
the sign of ``x + w`` for ``x < -w`` and of ``w - x`` for ``x > w``. A 32-bit
compare would fail for ``w = 0x80000000`` (-32768.0), whose negation does not
fit. With 33 bits, ``x < -w`` holds for every ``x`` and ``x > w`` for every
``x`` but ``0x80000000``, so such a vertex gets a clip code of ``0x3F``. A vertex
with ``x = w = 1.0`` is inside on that plane, and ``x = 0x00010001`` sets bit 1.
For example, a two-sided vertex with clip code ``000010`` starts with the byte
``0xC2`` in bits 127:120 of beat 0 and takes three buffer entries.

Output buffer
-------------

.. list-table:: Formatter registers
   :header-rows: 1

   * - Register
     - Width
     - Meaning
   * - ``write_pointer``
     - 9
     - first entry of the next pair, advanced at each hand-over
   * - ``read_pointer``
     - 9
     - next entry to read, advanced when the read is issued
   * - ``clip``
     - 4 x 32 per lane
     - clip coordinates
   * - ``staged``
     - 1
     - a slot was written since the last hand-over
   * - ``remaining``
     - 2
     - beats of the current vertex still to come out of the buffer
   * - ``swapped``
     - 1
     - the current vertex is lane 1's
   * - ``follow``
     - 1
     - the next vertex is lane 1's

The buffer is empty when the pointers are equal. A read frees its entry at
once, because the macro latches the data at the read edge. The port reads both
macros at ``read_pointer``, and only in a cycle in which neither is written, so
each staging or header write can cost the port one beat slot. A pair takes at
most 12 write cycles (11 slot writes and the headers) against a pair time of
about 80 cycles. The port runs at one beat per cycle while nothing is written.

Lane 1's beats come out of the buffer with their halves swapped, so the
formatter tracks the vertices in the beats that the port reads. A beat read
with ``remaining = 0`` is a header. Its bit 126 gives the length of the vertex,
and its bit 119 says whether the next vertex is swapped. ``swapped`` then
applies to every beat of that vertex, and the halves are put back before the
beat enters the skid buffer. The tracker moves only when the port takes a beat
from the read data register, so its state always belongs to the beat on
``obuf_rdata``. A header is never read before it is written, because the write
pointer passes a vertex only at its hand-over.

Both macros share one write mask, decoded from the slots alone. Each of its
bits drives 64 macro pins, so we keep the hand-over out of it. A header always
takes bits 63:32, which is the mask in a cycle without a staging write.

East port
---------

A read issued in cycle *t* gives its data on ``obuf_rdata`` in cycle *t* + 2.
The data stays there until the next read, so the macro's read register serves
as a fourth place to hold a beat, after the port register and the two skid
entries. A read is issued only while at most three of the four places are taken
or reserved:

.. code-block:: text

   credits    = vtx_valid + skid entries + held beat + read in flight
   read_issue = buffer not empty & no write this cycle & credits <= 3

At full rate the port register, the held beat and one read in flight give three
credits, so a read issues every cycle. When ``vtx_ready`` falls, the held beat
and the reads still in flight fill the two skid entries and the read register,
and nothing is lost or read twice. While the buffer holds beats and nothing
is written, ``vtx_valid`` is high at every edge, whatever the pattern of
``vtx_ready``, so a beat moves at every edge at which ``vtx_ready`` is high.

``vtx_data`` and ``vtx_valid`` are registers next to the pins. They load the
next beat at every edge where the port register is empty or its beat moves
(``~vtx_valid | vtx_ready``). This load enable is the one place where the
``vtx_ready`` pin meets logic before a flop. The rest of the port sees only its
registered copy ``ready_seen``. A sender whose valid and data are registers
must know at each edge whether its beat moved. If ``vtx_ready`` only entered a
register, the port would repeat or lose a beat when ``vtx_ready`` falls, or run
at half rate. After synthesis the path from ``vtx_ready`` to the 129 port
registers has 2.4 ns of slack at the slow corner, with the 2.9 ns input delay.

The skid bookkeeping (``head``, ``count``) learns one cycle late whether the port
register took the skid head. It keeps ``offered`` (a beat was offered to the
port register at the last edge) and ``valid_before`` (``vtx_valid`` before the
last edge), and corrects ``head`` and ``count`` from ``ready_seen`` before they
are used.

Clock enable
------------

The formatter runs on the gated ``clk_formatter``. ``active`` is high while a
slot is staged and not yet handed over, while ``busy`` is high, while the buffer
holds a beat, while a read is in flight or held, while the skid holds a beat,
and while ``vtx_valid`` is high. The clock must run in every cycle where
``active`` is high, and in every cycle where the lanes write a slot or the
sequencer raises ``emit_valid``. The output buffer runs on ``core_clk``. Its
accesses come from staging writes, which the sequencer's staging timer
announces, from a hand-over, which needs ``clk_en``, and from reads, which need
a beat in the buffer. Every access therefore falls in a cycle with a formatter
edge, and no macro is enabled while the engine is idle. The port registers hold
while the clock is stopped.

Verification
------------

The unit bench (``tests/formatter``) runs in Verilator for two lanes and for
one, with the buffer macros' models behind ``tnl_sram``, wired as at the top
level. It plays the sequencer and the rasterizer. For each pair it sets the
two-sided configuration, writes every beat slot of both lanes in lockstep in a
random order with random gaps, writes a random part of the clip slots, and adds
stray writes to slot 7, to the back colour when one-sided, and rewrites of a
slot with a new value. Emits are one- and two-vertex, one- and two-sided, and
``vtx_ready`` is always high, always low, random, or in runs. The bench gates
the clock from ``active`` like the sequencer, with random extra edges. Clip
inputs include ``x = w`` and ``x = -w``, values one either side of both,
``w = 0x80000000``, ``0x7FFFFFFF``, zero and negative ``w``. Every beat is
compared with a reference model, and the bench fails a buffer access in a
cycle without a formatter edge, a staging write in a hand-over cycle, and two
lanes writing different slots in one cycle.

.. list-table:: Bench results, four seeds for each lane count
   :header-rows: 1

   * - Figure
     - Two lanes
     - One lane
   * - emits and beats per run
     - 1,219 to 1,270 emits, 4,362 to 4,531 beats
     - 1,322 to 1,378 emits, 3,131 to 3,291 beats
   * - drain rate with no writes
     - 1.0000 beats per cycle over about 200 cycles
     - 1.0000
   * - most beats waiting while the port stalls
     - 259 to 260
     - 260
   * - cycles with a buffer write while ``vtx_valid`` was high
     - 7,446 to 7,680 per run
     - 7,097 to 8,226 per run

The two builds and eight runs take 12 s. When the port stalls, the bench
fills the buffer until ``busy`` stays high for 40 cycles, sixteen times over,
and requires at least ``261 - 2n`` beats waiting (``n`` per lane), four of them
in the port. A fault planted with ``PLANT`` in ``tests/formatter/run.sh``
must make the bench fail:

.. list-table:: Planted faults, four seeds for each lane count
   :header-rows: 1

   * - ``PLANT``
     - Fault
     - Result
   * - 1
     - the port issues a read with four credits taken
     - every run fails, with wrong beats from beat 44 to 70 on, and ends at
       the watchdog
   * - 2
     - bit 119 (``follow``) left in the beats
     - every two-lane run fails with over 600 wrong header beats. The one-lane
       runs pass, as they never set the bit.
   * - 3
     - ``busy`` lets a pair in with one entry too few
     - every run fails, with 2 to 27 wrong beats after a full buffer
