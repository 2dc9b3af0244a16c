Packet decoder
==============

The decoder (``u_decoder``, ``tnl_decoder``) reads the packet FIFO on the core
clock, one word per cycle. It writes vertex components into the input buffer
that is filling and hands a buffer to the sequencer when it holds 32 vertices or
when a packet asks for it. A configuration packet waits until the sequencer is
idle, takes the bank ports with ``cfg_own`` and writes the matrix, light and
scratch banks, the microcode store or the decoder's state registers. A small
copy engine (``u_copy``, ``tnl_decoder_copy``) moves a matrix level on a push and
the staged light records when lighting is turned on. The decoder also decides
when the derived-matrix and light-prepare programs must run.

The decoder runs on a gated clock. Each pop, bank write, buffer write,
store write and ``job_valid`` is ANDed with ``clk_en``, the registered enable of
its root clock gate, so each of them happens only at an edge that the decoder
also sees. Its outputs are registers or functions of registers, so they hold
while the clock is stopped.

Interfaces
----------

.. list-table::
   :header-rows: 1

   * - Group
     - Signals
     - Use
   * - FIFO
     - ``rd_valid``, ``rd_data``, ``rd_take``, ``rd_flush``
     - ``rd_take`` pops the word shown this cycle. ``rd_flush`` drops the packet in
       progress.
   * - Jobs
     - ``job_valid``, ``job_kind``, ``job_buffer``, ``job_count``, ``job_ready``
     - a job moves at an edge with ``job_valid`` and ``job_ready`` high
   * - Sequencer state
     - ``seq_idle``
     - high while no job runs
   * - Activity
     - ``active``
     - high while the decoder has work or a pending strobe or job
   * - Banks
     - ``cfg_own``, ``mtx_*``, ``lgt_*``, ``scr_*``, ``scr0_rdata``, ``scr1_rdata``
     - ``mtx_*`` and ``lgt_*`` reach both lanes' copies. ``scr_en[1:0]`` selects the
       scratch banks. Reads come from the lane 0 copies.
   * - Input buffers
     - ``ivb_we``, ``ivb_sel``, ``ivb_addr``, ``ivb_wdata``, ``ivb_wmask``
     - one 32-bit half per write
   * - Microcode store
     - ``uc_we``, ``uc_addr``, ``uc_wdata``
     - one 64-bit word per write
   * - Configuration state
     - ``lighting_en``, ``light_en``, ``light_dir``, ``two_sided``, ``mv_level``,
       ``p_level``, ``entry_table``
     - read by the sequencer

Job kinds are 0 for a vertex buffer, 1 for the derived-matrix program and 2 for
the light-prepare program. ``job_buffer`` and ``job_count`` matter only for kind
0.

We assume two things of the sequencer. It raises ``job_ready`` only when it has
finished the previous job, so the buffer of that job is free once a new job is
accepted. ``seq_idle`` is low while a job runs, and it may still read high in the
cycle after an acceptance. The decoder ignores ``seq_idle`` in that cycle.

State
-----

.. list-table::
   :header-rows: 1

   * - Register
     - Reset
     - Meaning
   * - ``fill_buffer``
     - 0
     - input buffer being filled, also ``job_buffer``
   * - ``vertex_count``
     - 0
     - vertices in the filling buffer (``n``), also ``job_count``
   * - ``mv_level``, ``p_level``
     - 0
     - current stack levels
   * - ``lighting_en``, ``light_en``, ``two_sided``
     - 0
     - from the last ENABLE packet
   * - ``light_dir``
     - 0
     - bit ``i`` is set when light ``i`` was loaded with ``w = 0``
   * - ``entry_table``
     - 0
     - bits 31:0 of the last word written to microcode word 0
   * - ``pending``
     - 0
     - one bit per staged record: lights 0 to 7, material (8), light model (9)
   * - ``derived_dirty``
     - 0
     - the derived-matrix program must run before the next vertex
   * - ``prepare_dirty``
     - 0
     - the light-prepare program must run before the next vertex once lighting
       is on
   * - ``cfg_own``
     - 0
     - the decoder owns the bank ports

The banks and the microcode store are undefined after a core reset, and the
host loads them again.

State machine
-------------

.. list-table::
   :header-rows: 1

   * - State
     - Work
     - Leaves when
   * - ``S_HEADER``
     - takes a header and decides the first step of the packet
     - a header is taken
   * - ``S_JOB``
     - holds ``job_valid``
     - the job is accepted
   * - ``S_JOB_WAIT``
     - waits for the end of a program
     - ``seq_idle`` is seen after the guard cycle
   * - ``S_WAIT_IDLE``
     - waits for an idle sequencer, then sets ``cfg_own``
     - ``seq_idle`` is seen after the guard cycle
   * - ``S_PAYLOAD``
     - pops the payload and writes one value per cycle
     - the last payload word is popped
   * - ``S_POST``
     - matrix exponent word, stack push or pop, ENABLE update
     - next cycle
   * - ``S_SELECT``
     - picks the lowest pending record
     - a copy starts or nothing is pending
   * - ``S_COPY``
     - runs the copy engine
     - the last write is issued
   * - ``S_RELEASE``
     - lets the last write finish, then clears ``cfg_own``
     - next cycle

The first step of a packet is chosen in this order, and the same choice is made
again after each job:

#. VERTEX or FLUSH with ``derived_dirty``: issue job 1 and wait for its end.
#. VERTEX or FLUSH with ``lighting_en`` and ``prepare_dirty``: issue job 2 and
   wait for its end.
#. FLUSH or a configuration packet with ``n > 0``: hand the buffer over (job 0).
#. A configuration packet: wait for ``seq_idle``, then write.
#. Otherwise the payload is read, or the packet ends if it has none.

A vertex packet normally goes straight from ``S_HEADER`` to ``S_PAYLOAD`` and back,
so it takes 12 cycles: the header and 11 component writes. The seven words of a
vertex packet arrive from the fabric in about 10 core cycles, so a steady vertex
stream is limited by the decoder at one vertex per 12 cycles.

Packets
-------

A payload word that carries two values is written in two cycles, low value first,
and popped in the second. A word whose second value is unused is popped after
one cycle. A packet always pops ``length`` payload words, and words beyond
the values of its type are dropped.

.. list-table::
   :header-rows: 1

   * - Packet
     - Values written
     - Target
   * - VERTEX
     - 11 components
     - filling buffer, word ``16 * (n / 2) + c``, half ``n mod 2``
   * - MATRIX
     - 16 mantissas, exponent word
     - current level of the chosen stack, exponent at offset 16
   * - STACK
     - 17 copied words on a push
     - next level
   * - LIGHT
     - 21 values
     - light bank or staging
   * - MATERIAL
     - 17 values
     - light bank or staging
   * - LIGHTMODEL
     - 4 values
     - light bank or staging
   * - ENABLE
     - none
     - state registers, then the pending records
   * - VIEWPORT
     - 6 values
     - matrix bank 248 to 253
   * - MICROCODE
     - one word per payload word
     - store words ``start``, ``start + 1``, wrapping at 64
   * - FLUSH
     - none
     - hand-over only
   * - other types
     - none
     - payload dropped, no hand-over

A vertex is counted after its sixth payload word, and ``job_count`` is the count
at the hand-over. The buffer is handed over as soon as ``n`` reaches 32, and the
decoder reads no further word until the job is accepted. Then it switches
``fill_buffer`` and clears ``n``. Both halves of ``ivb_wdata`` carry the value, and
``ivb_wmask`` selects the half.

A matrix level lies at matrix bank word ``17P`` (projection) or ``51 + 17L``
(modelview ``L <= 10``), and at word ``17(L - 11)`` of both scratch banks above
that. The exponent word is header bits 15:8 sign-extended. For example, a
MATRIX with ``E = -6`` at modelview level 12 writes its mantissas to scratch
words 17 to 32 and ``0xfffffffa`` to word 33. A push at the top level (15 or 1)
and a pop at level 0 leave the level as it is and change no state.

The viewport words are written as ``ox``, ``sx``, ``oy``, ``sy``, ``oz``, ``sz`` at
248 to 253, so the low value of each payload word goes to the odd address.

Light records and staging
-------------------------

A LIGHT packet sends the cutoff cosine after the spot exponent, but the light
record keeps it ahead of the spot direction. Value ``j`` of the packet goes to
record offset ``o(j)``:

.. list-table::
   :header-rows: 1

   * - Packet values ``j``
     - Record offsets ``o(j)``
   * - 0 to 12
     - 0 to 12
   * - 13 to 15 (spot direction)
     - 14 to 16
   * - 16 (spot exponent)
     - 17
   * - 17 (cutoff cosine)
     - 13
   * - 18 to 20
     - 18 to 20

Material and light-model values keep their order. With lighting on, a record
goes to the light banks at its place (light ``i`` at ``28i + o``, material at
``224 + j``, light model at ``241 + j``), and its pending bit is cleared. With
lighting off it goes to the staged words of the scratch banks instead, as the
scratch bank map gives them, and its pending bit is set. The light banks are
never enabled while ``lighting_en`` is low. ``light_dir[i]`` takes ``(value 12 ==
0)`` in both cases.

An ENABLE packet that leaves lighting on copies every pending record from the
staging into the light banks, lowest record first, and clears each bit after
its copy. For example, light 5 staged with lighting off sits in staged words 105
to 125. Word 105 (offset 0) is in scratch bank 1 at word 212, and the copy
writes it to light bank word 140.

Copy engine
-----------

The engine keeps one bank read in flight. A read goes out in one cycle,
its data is in ``*_rdata`` two cycles later, and the engine registers the write in
the cycle after that. With one read in flight the bank's capture register holds
the data until it is written, even if ``clk_en`` stops the decoder in between.

.. list-table::
   :header-rows: 1

   * - Copy
     - Read from
     - Write to
     - Cycles per word
   * - push inside the matrix bank
     - matrix bank
     - matrix bank
     - 4
   * - push from modelview level 10 to 11
     - matrix bank
     - both scratch banks
     - 3
   * - push above level 11
     - scratch bank 0
     - both scratch banks
     - 4
   * - staged record
     - scratch bank ``n mod 2``
     - light banks
     - 3

When source and target are the same single-port bank, the next read waits one
cycle after the write. A push therefore takes about 70 cycles, and a light record
about 65. All ten records take about 580 cycles, which only a scene set-up will
see.

Job ordering
------------

.. list-table::
   :header-rows: 1

   * - Packet
     - Sets
   * - MATRIX, VIEWPORT
     - ``derived_dirty``
   * - STACK (push or pop that moves the level)
     - ``derived_dirty``
   * - ENABLE that changes any of its fields
     - ``derived_dirty`` and ``prepare_dirty``
   * - LIGHT, MATERIAL, LIGHTMODEL
     - ``prepare_dirty``

Job 1 clears ``derived_dirty`` and job 2 clears ``prepare_dirty`` when accepted.
The programs run only at the next VERTEX or FLUSH, derived first, and each must
end before the decoder goes on. Job 2 is not issued while lighting is off, and
``prepare_dirty`` then waits for the ENABLE that turns lighting on. A run of
configuration packets between two vertices therefore costs at most one run of
each program.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - configuration packet while the sequencer runs a vertex job or a program
     - a partly filled buffer is handed over first, then the decoder waits for
       ``seq_idle`` and only then raises ``cfg_own``
   * - ``seq_idle`` still high just after an acceptance
     - ignored for that cycle
   * - buffer full while the sequencer still drains the other buffer
     - ``job_valid`` is held and the FIFO is not read until the acceptance
   * - VERTEX after configuration
     - job 1, then job 2, each to its end, then the first component write
   * - FLUSH with ``n = 0`` and nothing dirty
     - no job
   * - ``rd_flush`` during a payload
     - the packet is dropped, a partial vertex is not counted
   * - ``rd_flush`` during a configuration write or copy
     - ``cfg_own`` falls, the target is left partly written, and the dirty and
       pending bits stay as set at the start of the writes
   * - ``rd_flush`` while a job waits for acceptance
     - the job is still handed over, then the packet is dropped
   * - ``clk_en`` low
     - no pop, write or acceptance at that edge

Verification
------------

The unit bench (``tests/decoder/run.sh``) builds ``tb_decoder`` in Verilator and
drives the decoder on a gated clock with random ``clk_en`` stalls and FIFO gaps.
Its FIFO, bank, buffer and store models have the two-cycle read latency of the
SRAM wrapper, and its sequencer model accepts a job only when free, runs it for
a random time and can report ``seq_idle`` one cycle late. A packet-level
reference predicts the jobs and the contents of the banks, buffers and store,
and the bench compares them at 53 checkpoints. It also checks these rules in
each cycle: no bank enable without ``cfg_own``, no ``cfg_own`` while a job runs
or waits, no light bank enable while lighting is off, no buffer write into the
buffer that the sequencer holds or while a program runs, and no pop without a
word.

.. list-table::
   :header-rows: 1

   * - Part
     - Content
   * - directed
     - microcode and entry table, 70 vertices over two full buffers and a FLUSH,
       a matrix at every modelview level with 15 pushes and the ignored 16th,
       pops back to 0 and the ignored pop, the projection stack, all ten records
       staged and copied, direct records, an unchanged ENABLE, unknown types, a
       fabric reset in a vertex, in a matrix write and in a hand-over
   * - random
     - six rounds of 400 packets with stall rates 0, 20 and 40 %, FIFO gaps of
       0 and 30 % and sequencer run times of 1 to 70 cycles

.. list-table:: Results (seed 1 unless stated)
   :header-rows: 1

   * - Run
     - Result
   * - bench, Verilator
     - pass, 53 checkpoints, 1118 jobs (579 vertex, 412 derived, 127 prepare),
       0.14 s of simulation after a 13 s build
   * - bench, seeds 2 to 9
     - pass
   * - bench, the simulator
     - pass, 1177 jobs with a different random stream
   * - planted bugs (``run.sh --mutants``)
     - 7 of 7 caught: wrong cutoff offset, no guard cycle, ``rd_take`` without
       ``clk_en``, swapped buffer halves, early copy write, prepare before
       derived, pop at level 0

Synthesis of the decoder alone in the slow corner (1.08 V, 125 C), with 2 ns
input and output delays, gives 1955 cells, 265 of them registers, and
27,935 um2. The estimate meets 7.142 ns with 0.10 ns to spare after trading
slack for area, and the latest path runs from ``rd_flush`` to the scratch
address register.
