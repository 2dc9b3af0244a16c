==========================
Park test at the top level
==========================

The sign-off mutant check of the release 1.1 RTL caught 29 of 30 mutants in
its draw over all modules and 20 of 20 in control logic. It left one
survivor::

  note: survivor 5 (all): rtl/tnl_lane_regfile.sv:71: bit 41 of 'park[0]' stuck at 0, in the logic of
  g_lane1.u_lane1.u_regfile.g_word[10].g_stored.load (Yosys's $memrd_v2, pin DATA, bit 41 of 45)

Bit 41 of a park entry is bit 1 of its register number, so the mutant keeps
word 10 of lane 1 from loading a parked Newton result. The resident programs
send Newton results only to r0, r11 and r15 to r19, and the register test only
to r14 to r19, so no run of the top-level bench ever wrote a result from the
park into r10. The lane's unit bench checks every read against a model of the
park, but the mutant check runs only the top-level bench, which sees beats.

We added a host program for the edges run, ``tests/cases/park.uc``, which the
section Park test program of Moraine-TnL verification describes. It parks
LOG2 results in pairs of words behind a stream of register writes, so that
each of r0 to r19 is read from the park through ports A, B and C in both
lanes, and it also has a W2 write cancel a parked result and a newer result
replace one. Before that it writes all 20 words from the park through slot 0,
and later reads use them, which is what catches the survivor. The edges run
loads the program after the register test and runs it on three pairs of
unlit vertices. ``tests/cases/gen_cases.py`` checks the program's schedule
in the cycle model at all four phases of the Newton unit's priority and stops
unless the park holds every result where the program reads it.

A probe bound into both lanes of a Verilator build of the bench, kept out of
the repository, printed the park, the reads A and B, the W2 writes and the
responses in every cycle of the edges run. For each of the three pairs, the
515 events from 12 cycles before the first response to 12 cycles after the
last matched the cycle model at one of its phases. These lines show the first
pair parked in both lanes from ``c+17`` (lane 1) and ``c+19`` (lane 0) until
the accumulate reads it through A and B in R2 at ``c+22`` and ``c+23`` and
through C in W2 at ``c+27`` and ``c+28``::

  cycle  R2 A  R2 B  W2      response    park lane 0  park lane 1
  c+17   r19   -     r14     r0 (1)      -            -
  c+18   r12   -     r15     r1 (1)      -            r0
  c+19   r13   -     r16     r0 (0)      -            r0,r1
  c+20   r14   -     r17     r1 (0)      r0           r0,r1
  c+21   r15   -     r18                 r0,r1        r0,r1
  c+22   r0    r0    r19                 r0,r1        r0,r1
  c+23   r1    r1    r12                 r0,r1        r0,r1
  ...
  c+26   -     -     r15                 r0,r1        r0,r1
  c+27   -     -     r0 acc              r0,r1        r0,r1
  c+28   -     -     r1 acc              r1           r1

Faults
------

Ten faults of the park were planted as patches in ``tests/faults/`` and added
as ``[[fault]]`` entries of ``signoff/moraine_tnl.toml``. Six of them need
the lane number in the register file, so their patches pass ``LANE`` down from
``tnl_lane``. We ran each on a scratch copy of the RTL with the cases from
before the park test and with the new ones, all twelve runs each, and the
sign-off's fault check on all ten
(``signoff run signoff/moraine_tnl.toml --only faults``, 155 s). The check
reports every fault caught, the runs of the unpatched copy all passing.

.. list-table::
   :header-rows: 1

   * - Fault
     - Cases before
     - Now, first failing run and line
   * - bit 1 of the parked address taken as 0 where word 10 of lane 1 loads
       from the park (the survivor)
     - pass
     - ``test=edges``: first mismatch at beat 117 (vertex 55), expected
       ``000735e1...``, got ``0002e1d9...``
   * - address bit 3 of slot 0 stuck at 0 in lane 0
     - 11 runs fail
     - ``test=workload``: first mismatch at beat 1 (vertex 1)
   * - address bit 0 of slot 1 stuck at 1 in lane 1
     - pass
     - ``test=edges``: first mismatch at beat 116 (vertex 54)
   * - address bit 4 of slot 1 stuck at 0 in lane 0
     - pass
     - ``test=edges``: first mismatch at beat 115 (vertex 54)
   * - a W2 write does not cancel a parked result
     - pass
     - ``test=edges``: first mismatch at beat 114 (vertex 53)
   * - a newer result does not cancel the parked one
     - pass
     - ``test=edges``: first mismatch at beat 115 (vertex 54)
   * - read C without the park
     - pass
     - ``test=edges``: first mismatch at beat 114 (vertex 53)
   * - read C from slot 0 only
     - pass
     - ``test=edges``: first mismatch at beat 117 (vertex 55)
   * - read A without the park in lane 1
     - pass
     - ``test=edges``: first mismatch at beat 116 (vertex 54)
   * - read B without the park in lane 0
     - 10 runs fail
     - ``test=workload``: first mismatch at beat 1 (vertex 1)

The two faults that the old cases caught show up in the stock programs as
well. Every Newton result passes through slot 0, those for r11 and r15 with
bit 3 set among them, and the stock programs read some parked words through
B. With the new cases both also fail ``test=edges``, at beat 61 and beat 71,
before the park test starts.

Results
-------

The mutant check (``--only mutants``, 157 s both times) with the default draw:

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - all modules
     - 29 of 30, survivor 5
     - 30 of 30, mutant 5 caught by ``test=edges``
   * - control logic
     - 20 of 20
     - 20 of 20

Only the edges run changed. ``edges.exp`` gains the 12 beats of the six park
test vertices after entry 113, ``edges.stim`` gains the load and the vertices,
and the watchdog budget of the run rose from 15,000 to 17,500 core cycles.
Every other ``.exp`` and ``.stim`` file is byte-identical. The bench figures
are from ``signoff run signoff/moraine_tnl.toml --only lock,design,bench``
into ``build/signoff/bench_before`` and ``build/signoff/bench``, and the edges
run alone was repeated five times with each set of cases on one build.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - design, bench
     - 14 of 14, 16 of 16
     - 14 of 14, 16 of 16
   * - ``test=edges`` core cycles
     - 9,738
     - 11,569
   * - ``test=edges`` beats and vertices
     - 120 and 56
     - 132 and 62
   * - ``test=edges`` simulation, five runs
     - 0.032 to 0.060 s
     - 0.039 to 0.075 s
   * - twelve runs together (``rtl_simulation_s``)
     - 2.744 s
     - 2.779 s
   * - bench check with its build
     - 15 s
     - 17 s
   * - coverage, lines and branches
     - 2292 and 1363
     - 2292 and 1364

The branch that coverage gained is slot 1 moving to slot 0 in
``tnl_lane_regfile.sv``. The lane's unit bench (``tests/lane/run.sh``) passed
its 12 runs, ``tests/ucode/run.py`` 46 of 46 and ``tests/newton/test_model.py``
264,594 checks. ``python3 tests/cases/gen_cases.py`` then left only the edges
files changed. Each new stop of the generator was seen on a bad input, as
Moraine-TnL verification lists.

The generator's check rests on the cycle model. It matched the RTL here, but
the margins are small. A pair that answered two cycles later than it does
would be written from the park before its read C, and one that answered four
cycles earlier before its reads A and B. Lock was not applicable, gate-level
simulation was not run, and the simulator was not used. The mutant check ran
with its default draw only.
