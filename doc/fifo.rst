Packet input and FIFO
=====================

The packet input (``u_fifo``, ``tnl_fifo``) takes 64-bit words from the command
processor on ``fabric_clk`` and hands them to the decoder on ``core_clk``. It is
built like the "asynchronous FIFO with gray counter" reference design, with a
write gray counter, a read gray counter and a dual-port store. Where that design
derives full and empty from latched status flags, we compare each pointer with a
copy of the other one that has passed a two-flop synchronizer (``tnl_sync``).
The store is eight flop entries of 64 bits.

Write side
----------

``pkt_data`` and ``pkt_valid`` go straight into the input register
(``in_data``, ``in_valid``) next to the pins, and ``pkt_ready`` is a register
output. A word is taken at an edge where ``pkt_valid`` and ``pkt_ready`` are both
high. At the next edge it leaves the input register into entry
``wr_bin[2:0]``, unless the FIFO is full, in which case it waits there.

Because ``pkt_valid`` is not decoded before the input register, the logic that
sets ``pkt_ready`` cannot know whether a word arrives at the current edge, so it
assumes one does whenever ``pkt_ready`` is high. ``pkt_ready`` is set for the
next cycle when the input register will be empty after this edge, or when the
FIFO will still have room at the next edge:

.. code-block:: text

   held_next  = (in_valid & ~take) | pkt_ready
   count_next = wr_bin + write - bin(rd_gray_seen)
   pkt_ready <= fabric RUN next & core seen in RUN & (~held_next | count_next < 8)

``rd_gray_seen`` only lags the true read pointer, so the count is never too low
and no word is lost. The lag is what limits the rate. The write side sees an
entry freed three to five fabric cycles after the word was written (two core
synchronizer stages, the read and two fabric stages), so ``count_next`` stays at
seven or less while words arrive every cycle. With the core reading every cycle
the port takes one word per ``fabric_clk`` cycle.

Every entry has its own write enable (``write & wr_bin[2:0] == index``), so
synthesis can build each entry from enable flops or gate it.

Read side
---------

.. list-table:: Read side (to ``u_decoder``, ``core_clk``)
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``rd_valid``
     - out
     - the read side is in RUN and ``rd_gray`` differs from the synchronized
       write pointer
   * - ``rd_data``
     - out
     - ``entry[rd_bin[2:0]]``, as an AND-OR of the entries with ``rd_select``,
       a one-hot copy of ``rd_bin[2:0]`` in four copies, one for each 16
       bits, set to entry 0 in CLEAR and rotated on each pop
   * - ``rd_take``
     - in
     - pops the word at the edge where ``rd_valid`` is high. The decoder
       raises it only in cycles in which its own clock runs.
   * - ``rd_flush``
     - out
     - high while the read side is not in RUN. The decoder drops the packet it
       has started.

An entry is written at the same edge as the write pointer that covers it, and
that pointer needs two ``core_clk`` edges to reach ``rd_valid``, so ``rd_data``
is stable whenever ``rd_valid`` is high.

Packet tracker
--------------

The write side follows the packet framing of every word that leaves the input
register, whether the word is written or dropped. ``remaining`` holds the number
of payload words still due in the current packet. A word that arrives with
``remaining`` at zero is a header and loads ``remaining`` from bits 55:48.

When the FIFO is cleared after a reset, ``dropping`` is set if a packet is
still open. From then on, the rest of that packet is taken at the port and
dropped, and the next header is written again. For example, if the core is reset
after the header and two payload words of a VERTEX packet were taken, the FIFO
takes and drops the four payload words that follow, and the first word the
decoder sees after the reset is the next header. The tracker is cleared only by
``fabric_rst_n``, so after a fabric reset the command processor starts again
with a header.

Reset handshake
---------------

A plain asynchronous reset of both sides would clear one pointer while the
other side still uses it. Instead each side runs a four-state machine
(``tnl_fifo_handshake``) whose 2-bit gray state is synchronized into the other
domain, together with the other side's reset. The request for a side is the
reset of the other side, as seen through its synchronizer. Its own reset forces
the state into STOP asynchronously and holds it there.

.. list-table:: Handshake states
   :header-rows: 1

   * - State
     - Code
     - What the side does
     - Next state
   * - RUN
     - 00
     - normal operation
     - STOP when the request is seen
   * - STOP
     - 01
     - ``pkt_ready`` low, or no reads and ``rd_flush`` high. A word in the
       input register is dropped (and counted by the tracker).
     - CLEAR when the other side is seen out of RUN
   * - CLEAR
     - 11
     - own pointer held at zero, ``dropping`` set from the tracker
     - WAIT when the request is gone and the other side is seen in CLEAR or
       WAIT
   * - WAIT
     - 10
     - waits for the other side
     - RUN when the other side is seen in WAIT or RUN

The pointer flops have no reset from the pins. They keep their value through a
reset and are cleared synchronously in CLEAR, which also removes a power-up X in
simulation. The synchronized copy of the other pointer is not cleared, because
``tnl_sync`` has no clear. It is used only in RUN, and by the time a side sees
the other one in WAIT that pointer has been zero for at least one cycle of its
own clock, so the copy has settled to zero as well. ``pkt_ready`` also waits for
the core to be seen in RUN, so the port stays closed while either side is out of
RUN.

Two examples show the normal cases. For a fabric reset alone, the fabric side
drops its input register, the core side sees the request, stops reading and
raises ``rd_flush``, both sides clear their pointers, and the unread words are
gone. The core keeps its banks and finishes the vertices it has decoded. For a
core reset alone, the fabric side sees the request and stops, both sides clear,
and after the release the tracker drops the rest of the interrupted packet.

Why it cannot lock up
---------------------

Once both sides have left RUN, each step waits for the other side to have
reached at least the same step. STOP to CLEAR needs the other side out of RUN,
CLEAR to WAIT needs it in CLEAR or WAIT, and WAIT to RUN needs it in WAIT or RUN.
The two sides are never more than one step apart, and the one ahead waits for
the one behind. A view of the other side can be old, but never wrong: the gray
code changes one bit per step, so a synchronizer delivers either the old or the
new state. An old view only delays a step. A pointer is cleared only in CLEAR,
which a side enters after it has seen the other side out of RUN. The other side
cannot get back to RUN before this side has reached WAIT, so no pointer changes
while the other side reads it.

The one wait that does not depend on the other side's progress is STOP, which
needs the other side to leave RUN, and that happens only if the other side sees
the request. A reset pulse that one synchronizer misses leaves the side that saw
it in STOP and the other in RUN, for good. The own reset is also the only
backward move (from CLEAR or WAIT to STOP), and the other side may still act on
its old view for up to three of its edges. Both problems go away when every
reset lasts long enough for both synchronizers to see it. The minimum length is
given with the resets.

We checked this argument by exhaustive search (``tests/fifo/handshake_model.py``).
The model has both state machines, the reset synchronizers, every
synchronizer of the design with any bit that changes at an edge captured either
way, any interleaving of the two clocks, and a two-entry FIFO whose reads are
checked word by word. Resets are asserted at any time and released after the
minimum length.

.. list-table:: Handshake model
   :header-rows: 1

   * - Reset pin held low for
     - States
     - Result
   * - 3 edges of each clock
     - 73,122
     - no wrong word, every state with both resets released reaches RUN on both
       sides, and a settled RUN is never left
   * - 2 edges of each clock
     - 18,758
     - the core reads a stale word, and without reads 152 released states
       never reach RUN

Clock crossings
---------------

.. list-table:: Crossings
   :header-rows: 1

   * - From
     - To
     - Synchronizer
   * - ``wr_gray``
     - core
     - ``u_wr_ptr_sync``
   * - ``rd_gray``
     - fabric
     - ``u_rd_ptr_sync``
   * - ``u_fabric_handshake.state``
     - core
     - ``u_core_handshake.u_state_sync``
   * - ``u_core_handshake.state``
     - fabric
     - ``u_fabric_handshake.u_state_sync``
   * - ``core_rst_n``
     - fabric
     - ``u_fabric_handshake.u_reset_sync``
   * - ``fabric_rst_n``
     - core
     - ``u_core_handshake.u_reset_sync``
   * - ``g_entry[*]`` (FIFO words)
     - core
     - qualified by ``u_wr_ptr_sync`` through ``rd_valid``. The mux select
       ``rd_select`` is a core register.

Verification
------------

The unit bench (``tests/fifo``) runs in Verilator with both clocks at a random
phase and up to 3% off their nominal periods, from random flop values. It checks
that every word delivered was taken at the port, in order and unchanged, that no
word is lost without a flush, that the first word after a flush is the first
header taken after the reset, that no word is taken during a reset, and the
recovery time. It resets each side alone at every word position of a packet,
both together and staggered, and sends 60 minimum-length pulses at random
points, many of them during the recovery from the one before.

.. list-table:: Bench results, eight seeds
   :header-rows: 1

   * - Figure
     - Result
   * - throughput, core reading every cycle
     - 1.0000 words per ``fabric_clk`` cycle
   * - words taken per seed
     - 6,256 to 7,405
   * - recovery, later release to ``pkt_ready``
     - at most 13 ``fabric_clk`` cycles
   * - run time, build included
     - 8 s

A tracker that never drops a cut packet (``PLANT=1 tests/fifo/run.sh``) fails
every seed, with the first word after a core reset being a payload word. The
bench does not model metastability, which the handshake model covers.
