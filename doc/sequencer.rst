=========
Sequencer
=========

The sequencer (``tnl_sequencer``) turns jobs from the decoder into the stream
of MAC cycles that drives both lanes. It runs in three stages. The fetch reads
micro-instructions from the 64-word store ahead of need. The control stage
holds one micro-instruction and expands it into micro-operations, one per cycle,
each with its addresses and lane controls worked out in full. The issue stage
(R0) holds a micro-operation until the interlocks allow it, starts its bank or
buffer read and passes its lane controls through two registers, so they reach
the lanes at R2 together with the read data. The sequencer also holds the clock
control (``u_clock_control``), which drives the root gate enables of all units.

The sequencer is built from these modules:

.. list-table::
   :header-rows: 1

   * - Module
     - Instance
     - Contents
   * - ``tnl_sequencer_fetch``
     - ``u_fetch``
     - fetch address, three-word queue, program flow and light loop
   * - ``tnl_sequencer_control``
     - ``u_control``
     - job state, VMAC expansion, micro-operation register
   * - ``tnl_sequencer_issue``
     - ``u_issue``
     - interlock checks, R0 reads, R1 and R2 registers, EMIT hand-over
   * - ``tnl_sequencer_scoreboard``
     - ``u_issue.u_scoreboard``
     - pending registers, Newton counts, write timers
   * - ``tnl_clock_control``
     - ``u_clock_control``
     - root gate enables, on ``free_clk``

All of it except the clock control runs on the sequencer's gated clock.

Fetch
=====

The store returns a word two cycles after ``uc_en`` and holds it until the next
read. The fetch issues one read per cycle while the queue has room for the word,
counting the reads still in flight, so a stalled control stage never loses a
word. A word that arrives while the queue is empty goes straight to the control
stage in the same cycle. With single-cycle VMACs back to back, this gives one
word per cycle with the queue empty.

No branch depends on a computed value. LOOP, ENDL, BDIR and BNTWO depend only
on the configuration and the current light, and only LOOP and ENDL change the
light. We therefore resolve all program flow in the fetch, as the words arrive,
and no branch ever reaches the control stage:

* JMP, LOOP, ENDL, BDIR and BNTWO are dropped. When one is taken, the read
  issued in the cycle before is discarded and the next read goes to the target.
* LOOP and ENDL update the fetch's light. Every word passed on carries the
  light it runs for, and the control stage uses that light for LGTI.
* An END is passed on to the control stage. If another vertex pair (or half)
  follows, the next read goes to the program entry, otherwise fetch stops.
  Every run of a program starts with light 0.

The fetch keeps its own copy of the vertex index for the END decision. A branch
costs nothing when the fetch is ahead of the control stage, which is the usual
case because most VMACs take several cycles. In a run of single-cycle VMACs,
with the queue empty, a branch not taken costs one issue cycle and a taken one
costs two.

LOOP selects the lowest set bit of ``light_en``, or jumps if there is none. ENDL
selects the next set bit above the current light and jumps, or falls through
after the last one. BDIR jumps when ``light_dir[light]`` is set and BNTWO when
``two_sided`` is low. With ``light_en = 1010_0110`` the loop body runs for
lights 1, 2, 5 and 7, in that order.

Control stage
=============

The control stage loads the next word when its current one is done. A VMAC
produces its micro-operations in this order:

#. One exponent read, if the A source is a bank (MTX, LGT, LGTI, SCR, CURMV,
   CURP) and ``aexp`` is 1 or 2. It reads ``abase + 16`` or ``abase + 9`` plus
   the source offset and reaches the lanes as ``op_exp_load`` with the bank's
   ``op_a_kind``.
#. One MAC cycle for each result ``i`` and term ``t``, results in order and the
   terms of a result in order. In cross mode there are three results of two
   terms, and term 0 of result ``i`` takes ``a[(i+1)%3] b[(i+2)%3]`` while term 1
   takes ``a[(i+2)%3] b[(i+1)%3]`` negated.

For example, the MVP transform (``nres = nterm = 3``, A at MTX 34 with
``a_tstride = 4``, ``a_rstride = 1``, ``aexp = 1``) issues the exponent read at
MTX 50, then reads MTX 34, 38, 42, 46 for result 0, then 35, 39, 43, 47, and so
on, in 17 cycles.

The A source sets the lane code, the bank and an offset that is added to
``abase + i*a_rstride + t*a_tstride``:

.. list-table::
   :header-rows: 1

   * - ``asrc``
     - ``op_a_kind``
     - Read at R0
     - Offset
   * - REG
     - 0
     - none (register ``op_a_reg``)
     - 0
   * - MTX
     - 1
     - ``mtx_raddr``
     - 0
   * - LGT
     - 2
     - ``lgt_raddr``
     - 0
   * - LGTI
     - 2
     - ``lgt_raddr``
     - ``28 * light``
   * - SCR
     - 3
     - ``scr_raddr``
     - 0
   * - CURMV, level 0 to 10
     - 1
     - ``mtx_raddr``
     - ``51 + 17 * mv_level``
   * - CURMV, level 11 to 15
     - 3
     - ``scr_raddr``
     - ``17 * (mv_level - 11)``
   * - CURP
     - 1
     - ``mtx_raddr``
     - ``17 * p_level``
   * - IVB
     - 4
     - ``ivb_raddr = 16 * pair + offset``
     - 0

Term 0 of a VMAC with ``aone`` set has ``op_a_kind`` 5 (ONE) and reads nothing.
Every MAC cycle with a bank A operand and ``aexp`` set has ``op_a_block_exp``
high. ``op_b_kind`` is 0 for REG (and ONEREG from term 1 on, at
``bbase + i*b_rstride + (t-1)*b_tstride``), 1 for IVB and 2 for ONE (and ONEREG
term 0). The buffer read uses ``ivb_rbuf = job_buffer``, and ``op_ivb_buf``
repeats it at R2.

The destination maps onto ``op_dest_type`` as follows, with ``op_dest_addr`` set
to ``dbase + i``:

.. list-table::
   :header-rows: 1

   * - ``dtype``
     - ``op_dest_type``
     - Note
   * - REG, NEWTON, FMT, FLAG, MTX, LGT
     - 0, 1, 2, 3, 4, 5
     -
   * - LGTI
     - 5
     - ``28 * light`` is added to the address
   * - SCR
     - 6
     -
   * - any but NEWTON, with ``wbmode`` NSCAN
     - 7
     - nothing is written

A NEWTON destination keeps type 1 in mode NSCAN, because the lane sends the
Newton request whatever the mode.

Opcodes other than 0 and 1, and CTRL codes 9 to 15, take one control cycle and
do nothing. ``aexp = 3`` is taken as no exponent.

Issue stage
===========

The issue stage checks the micro-operation against the scoreboard and either
sends it or holds it. Micro-operations never pass one another. A register
becomes pending when the last term of its result issues. Setting it at the last
term rather than the first lets the later terms of a result read its own
destination (the old value), and nothing else can issue in between.

.. list-table:: Interlocks
   :header-rows: 1

   * - Micro-operation
     - Waits while
   * - MAC reading A or B from a register
     - that register is pending in either lane
   * - first term of a REG or NEWTON result
     - the destination register is pending in either lane
   * - bank read (MAC with a bank A operand, exponent read)
     - a bank-destination result is less than eight cycles past its last term
   * - first term of an FMT result
     - ``fmt_busy`` is high, or an EMIT is armed or held
   * - first term of a NEWTON result
     - a lane would have more than two Newton operations in flight
   * - EMIT
     - an earlier EMIT is armed or held
   * - SYNC
     - an operation is in R1 to W2, or a Newton operation is outstanding

.. list-table:: Scoreboard
   :header-rows: 1

   * - State
     - Set
     - Cleared
   * - register pending (32 bits)
     - last term of a REG result issues
     - ``sb_release`` of lane 0 names it (W1)
   * - Newton pending (32 bits per lane)
     - last term of a NEWTON result issues
     - ``nt_rsp_valid[lane]`` with ``nt_rsp_dest[lane]``
   * - Newton count (per lane, 0 to 2)
     - last term of a NEWTON result issues
     - a response in that lane
   * - bank write timer
     - 7, when the last term of a bank result issues
     - counts down to 0
   * - staging write timer
     - 6, when the last term of an FMT result issues
     - counts down to 0
   * - pipeline occupancy
     - a MAC, exponent read or scan clear issues
     - shifts out after 7 cycles

A release or a Newton response counts in the cycle it arrives, so a reader can
issue in that cycle. The reader reads the register file two cycles later, after
the producer's W2 write in the cycle between, or after the Newton write made in
the response cycle. As in the lane pipeline, a result whose last term issues at
``c`` can be read by a micro-operation issued at ``c + 6``.

A bank result whose last term issues at ``c`` writes at W2 in ``c + 7``. The next
bank read may issue at ``c + 8``, so it never meets the write on the bank port
and always sees the new word. This rule covers all three banks together and also
the results of one VMAC. A VMAC that reads MTX and writes MTX (the derived
matrices) therefore waits seven cycles after each result.

EMIT does not stall the program. It arms the hand-over and the next
micro-operations go on issuing, so the next vertex pair starts while the last
staging writes of this one are still in the pipeline. If the last FMT result
ahead of the EMIT issues its last term at ``c``, ``emit_valid`` rises at
``c + 8`` at the earliest and stays high until ``emit_ready``. FMT results of the
next pair wait until the hand-over is taken and ``fmt_busy`` is low.

.. list-table:: Outputs to the lanes and banks
   :header-rows: 1

   * - Signals
     - Stage
     - Timing
   * - ``mtx_ren``, ``lgt_ren``, ``scr_ren``, ``ivb_ren`` and their addresses
     - R0
     - combinational from the micro-operation register and the interlock check
   * - ``op_*``
     - R2
     - registered twice after R0
   * - ``emit_valid``, ``emit_count``, ``emit_two_sided``
     - after EMIT
     - registered, and ``emit_valid`` is qualified with ``clk_en``

Issue costs
-----------

The costs below were measured in the unit bench, in issue cycles lost against
one MAC cycle per clock:

.. list-table::
   :header-rows: 1

   * - Case
     - Cycles lost
   * - independent single-cycle VMACs back to back
     - 0
   * - exponent read, SYNC, CLRS, EMIT
     - 1
   * - branch with the fetch ahead
     - 0
   * - branch not taken, in a run of single-cycle VMACs
     - 1
   * - branch taken or JMP, in a run of single-cycle VMACs
     - 2
   * - EMIT and END, then the next vertex pair
     - 3 (next MAC 4 cycles after the last one)

Jobs
====

``job_ready`` is ``clk_en`` and no job active. A job is active from the cycle it
is accepted until the control stage reaches the END of its last program run. The
next job can be accepted at once, because its micro-operations queue behind the
tail of the last job in order.

.. list-table::
   :header-rows: 1

   * - ``job_kind``
     - Program
     - Runs
   * - 0
     - ``entry_table[11:6]`` with lighting on, else ``[5:0]``
     - once per pair ``p`` (LANES = 2) or per vertex ``v`` (LANES = 1)
   * - 1
     - ``entry_table[17:12]``
     - once
   * - 2 and 3
     - ``entry_table[23:18]``
     - once

With two lanes the runs of a vertex job cover ``p = 0`` to
``ceil(job_count/2) - 1``, buffer words ``16p`` to ``16p + 15``, with
``op_ivb_half = 0``. EMIT hands over ``emit_count = 2`` if vertex ``2p + 1`` is
below ``job_count`` and 1 otherwise. For example, a job of 5 vertices runs three
times, with counts 2, 2 and 1. With one lane the program runs once per vertex,
with ``op_ivb_half`` set for odd vertices and ``emit_count = 1``.
``emit_two_sided`` is ``lighting_en & two_sided``.

``seq_idle`` is high when no job is active, the control stage and the issue stage
hold nothing, no operation is in R1 to W2 (so no bank write is pending), no
Newton operation is outstanding and no EMIT is armed or held. A job can be
accepted in a cycle in which ``seq_idle`` is high, and its first bank read
follows four cycles later at the earliest.

Clock control
=============

``tnl_clock_control`` runs on ``free_clk`` and drives one enable per root gate.
Each enable is a register that is high in cycle ``k + 1`` if the unit's wake
condition holds in cycle ``k``. It stays high for four more cycles after the
condition falls, so short gaps do not toggle the gates. In idle, with no packets,
every condition is low and every enable falls five cycles after the last activity.

.. list-table:: Wake conditions
   :header-rows: 1

   * - Enable
     - Wake condition
   * - ``cg_en_decoder``
     - ``fifo_rd_valid``, ``fifo_rd_flush``, ``decoder_active`` or ``job_valid``
   * - ``cg_en_sequencer``
     - ``job_valid``, a job or a micro-instruction in the sequencer, an operation in R1 to W2, an outstanding Newton operation or an EMIT not yet handed over
   * - ``cg_en_lanes``, ``cg_en_newton``
     - ``job_valid``, a job or a micro-instruction in the sequencer, an operation in R1 to W2, an outstanding Newton operation, ``lane_active`` or ``newton_busy``
   * - ``cg_en_formatter``
     - an EMIT in the issue stage, armed or held, a staging write less than seven cycles away, or ``formatter_active``

A gate passes the edge at the end of cycle ``k`` only if its enable is high in
``k``. A unit is therefore never stopped with work to do if every action it takes
in cycle ``k`` is announced by its wake condition in ``k - 1``. We form the
conditions from the state that leads to each action, which gives that lead:

* A MAC issued at ``c`` is in the lanes from R2 (``c + 2``) to W2 (``c + 7``).
  The pipeline occupancy is set from ``c + 1`` to ``c + 7``, so
  ``cg_en_lanes`` is high from ``c + 2`` to at least ``c + 12``. The Newton
  request at W1 (``c + 6``) is covered the same way for ``cg_en_newton``.
* A Newton response in cycle ``r`` is written by a lane and counted by the
  sequencer. The outstanding count is nonzero from the issue of the request to
  ``r``, so the lanes, the Newton unit and the sequencer are all clocked at
  ``r``.
* A staging write at ``c + 7`` is announced by the staging timer, which is
  nonzero from ``c + 1`` to ``c + 6``. Note that the formatter holds the staging
  registers, so its enable covers staging writes as well as the hand-over.
* ``sb_release`` and the ends of the write timers fall inside the pipeline
  occupancy, which keeps the sequencer clocked.

Two handshakes come in without any sequencer state to announce them, and both
are qualified with ``clk_en``, the sequencer's own registered enable.
``job_ready`` includes ``clk_en``, so a job is taken only in a cycle whose edge
reaches the sequencer. ``emit_valid`` includes ``clk_en`` too, so the formatter
cannot take the same vertices twice across a stopped cycle. After reset every
enable is low, and the first ``fifo_rd_valid`` wakes the decoder one cycle
later.

Interface assumptions
=====================

The design relies on these points of the other units:

* The decoder changes the configuration inputs (levels, light enables,
  two-sided, entry table) and writes the microcode store only while
  ``seq_idle`` is high. The control stage reads them directly.
* The formatter raises ``fmt_busy`` in the cycle after it takes a hand-over and
  keeps it high while it still reads the staging registers. An FMT result that
  issues in cycle ``c`` writes its slot at the end of ``c + 7``.
* The formatter qualifies ``emit_ready`` with its own ``clk_en``.
* The Newton unit answers every request, at most two are in flight per lane,
  and a response names the register of its request.
* ``sb_release`` comes from lane 0 only, which is enough because both lanes run
  in lockstep.

Unit bench
==========

The bench (``tests/sequencer``) runs the sequencer in Verilator with timing
models of the other units, each on its own gated clock. The lanes release
registers at W1. The Newton unit answers each request after a random 1 to 20
cycles, in any order. The formatter stays busy for a random 1 to 10 cycles after
each hand-over, and the decoder presents jobs with random gaps.
``tests/sequencer/run.sh`` builds and runs it for two lanes and for one
(``SEED`` sets the random seed). It takes about 16 s, mostly to compile.

A reference model expands every job into the expected list of lane operations
and EMITs in program order. The bench compares each operation at R2, with the
bank or buffer read made two cycles earlier, against that list. A few expected
operations are worked out by hand in the test cases to check the reference
itself. Independently of the list, the bench checks the timing rules:

* A register is never read before its write, or while a Newton result to it is
  pending.
* A bank read never issues before or in the W2 cycle of an earlier bank write.
* A staging write never falls after its own hand-over or inside the
  formatter's busy time.
* At every hand-over, all staging writes of that vertex pair are done.
* No lane ever has more than two Newton operations in flight.
* After a SYNC, nothing issues until every earlier write is done.
* A unit never has work while its gate is closed, and all enables are low
  after each test.

The test programs are hand-assembled. They cover strides, cross mode, CURMV,
CURP and LGTI addressing, exponent reads, the light loop with BDIR and BNTWO,
odd vertex counts, bank and staging order, Newton limits, and back-to-back
issue. The bench also runs 16 random straight-line programs over all operand
kinds and 16 random light loops (LOOP, BDIR, JMP, ENDL and BNTWO around random
blocks) under random light enables, directions and two-sided settings.

.. list-table:: Bench results
   :header-rows: 1

   * - Configuration
     - Tests per seed
     - Seeds
     - Result
   * - LANES = 2
     - 42
     - 1 to 125
     - all pass
   * - LANES = 1
     - 42
     - 1 to 125
     - all pass

.. list-table:: Planted faults (seed 1, both configurations)
   :header-rows: 1

   * - Fault
     - Tests failed
     - First message
   * - bank write timer 6 instead of 7
     - 76 of 84
     - bank read at R0 327 before the bank write at 327
   * - Newton pending left out of the register check
     - 44 of 84
     - B r4 read with a Newton result pending in lane 0
   * - lane enable without the in-flight term
     - 16 of 84
     - lane work with the lane clock stopped
