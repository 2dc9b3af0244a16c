Output formatter
================

The output formatter (``u_formatter``, ``tnl_formatter``) collects each finished
vertex in per-lane staging registers, packs it into 128-bit beats, and queues
the beats in the 256-beat output buffer (``u_obuf_lo`` and ``u_obuf_hi`` on one
address). The east port (``tnl_formatter_port``) reads the buffer and drives
``vtx_data`` and ``vtx_valid``. Beats leave in the order they were packed.

Staging and emit
----------------

The lanes write staging slots at W2 through ``stg_we``, ``stg_slot`` and
``stg_data``, one 32-bit slot per lane and cycle. Slot 7 is never read and has no
register.

.. list-table:: Staging slots
   :header-rows: 1

   * - Slot
     - Value
   * - 0 - 3
     - clip coordinates ``xc``, ``yc``, ``zc``, ``wc``
   * - 4 - 6
     - window coordinates ``xw``, ``yw``, ``zw``
   * - 8 - 11
     - front colour r, g, b, a
   * - 12 - 15
     - back colour r, g, b, a

The sequencer raises ``emit_valid`` and holds it until ``emit_ready``, which is
``~busy & clk_en``, so a vertex is only taken at an edge where the formatter's
clock runs. At that edge the formatter latches ``emit_count`` and
``emit_two_sided`` and the clip code of each lane, and raises ``busy``. It packs
lane 0 first and lane 1 second when the count is 2 (with ``LANES = 1`` only lane
0). ``busy`` falls at the edge that writes the last beat, and the sequencer may
write the staging again from the next cycle.

Beat packing
------------

The formatter writes one beat per cycle into the buffer, in the layout given in
the interface document. Beat 0 holds the marker, the two-sided flag, the clip
code and ``xw``, ``yw``, ``zw``. Beat 1 holds the front colour and beat 2, only
when two-sided, the back colour.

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

.. list-table:: Buffer pointers
   :header-rows: 1

   * - Register
     - Width
     - Meaning
   * - ``write_pointer``
     - 9
     - next entry to write, advanced by each beat written
   * - ``read_pointer``
     - 9
     - next entry to read, advanced when the read is issued

The buffer is empty when the pointers are equal, and full when they differ
only in bit 8. A read frees its entry at once, because the macro latches the
data at the read edge. While the buffer is full the packer waits, with ``busy``
high.

The buffer has one port. When the packer has a beat to write, the write takes
the cycle and the read waits, so each write can cost the port one beat slot.
The port runs at one beat per cycle while no beats are being written.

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
and nothing is lost or read twice.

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
slot is staged and not yet emitted, while packing, while the buffer holds a
beat, while a read is in flight or held, while the skid holds a beat, and while
``vtx_valid`` is high. The clock must run in every cycle where ``active`` is
high, and in every cycle where the lanes write the staging or the sequencer
raises ``emit_valid``. The output buffer runs on ``core_clk``, and every access
comes from a cycle in which ``active`` is high, so no access falls in a cycle
without a formatter edge. The port registers hold while the clock is stopped.

Verification
------------

The unit bench (``tests/formatter``) runs in Verilator for two lanes and for
one, with the buffer macros' models behind ``tnl_sram``. It plays the sequencer
(random partial staging writes, one- and two-vertex emits, one- and two-sided)
and the rasterizer (``vtx_ready`` always high, always low, random, in runs), and
gates the clock from ``active`` like the sequencer, with random extra edges.
Clip inputs include ``x = w`` and ``x = -w``, values one either side of both,
``w = 0x80000000``, ``0x7FFFFFFF``, zero and negative ``w``. Every beat is compared
with a reference model.

.. list-table:: Bench results, four seeds for each lane count
   :header-rows: 1

   * - Figure
     - Result
   * - emits and beats per run
     - 1,174 to 1,327 emits, 3,163 to 4,746 beats
   * - drain rate with no writes
     - 1.0000 beats per cycle over 200 cycles
   * - most beats waiting while the port stalls
     - 261 to 264 (buffer full and packing halted)
   * - writes while the port had a beat
     - 1,400 to 2,050 per run
   * - run time, two builds included
     - 14 s

A port that issues one read too many (``PLANT=1 tests/formatter/run.sh``) fails
with wrong beats from the first stall on.
