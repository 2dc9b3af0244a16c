============================================
Mutant draws: survivors in the lane datapath
============================================

The default draw of the sign-off mutant check is caught in full (30 of 30, 20
of 20), but draws with other seeds left survivors. Five of them sit in the
lanes and the Newton unit:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Draw
     - Mutant
     - What it changes
   * - seed 2, 6
     - ``tnl_newton_front.sv:164``, ``in_length[3]`` stuck at 0 in
       ``in_length == 7'd0``
     - A Newton operand of bit length 8 (magnitude 128 to 255) is taken as
       zero, so RCP and RSQ answer the largest value and LOG2 the smallest.
   * - seed 2, 107
     - ``tnl_newton.sv:510``, bit 25 of the constant write mask of lane 0's
       slot write inverted
     - A lane 0 request also writes bit 4 of slot 3's EXP2 shift with bit 4
       of its own shift.
   * - seed 3, 2
     - ``tnl_lane_writeback.sv:72``, ``mode[2]`` inverted in
       ``mode == MODE_MAX0``, lane 1
     - A FLAG result in MAX0 of exactly 0 clears the flag instead of setting
       it.
   * - seed 3, 13
     - ``tnl_lane_shifter.sv:49``, ``widened[57]`` stuck at 0, lane 0
     - A negative value shifted left (``s <= 0``) without saturation loses
       bit 57, one of its sign bits, so ``sat32`` gives -2^31.
   * - seed 4, 20
     - ``tnl_lane_writeback.sv:58``, bit 1 of ``MODE_CLAMP01`` inverted in
       ``add_enable``, lane 1
     - A CLAMP01 result with ``acc`` into a register replaces the register
       instead of adding to it.

The resident programs do not reach these cases in the runs. No 8-bit Newton
operand changed a beat. NWRITE only normalizes P x MV, the cofactors and
1/det, which scan to far more than 31 bits, so ``s`` stays positive. The one
MAX0 flag is the spot cone test, whose value was never exactly 0 in lane 1,
and CLAMP01 results only go to the staging slots, where ``acc`` has no
effect.

Operand test
------------

We added a host program for the edges run, ``tests/cases/operands.uc``, which
the section Operand test program of Moraine-TnL verification describes. The
edges run loads it after the three lit vertices at its end and sends three
pairs of unlit vertices, whose normal and colour carry the operands:
``nx * ny`` of 128 to 240 LSB for RCP, LOG2 and RSQ, a negative ``nz`` of at
most 2^13 LSB that NWRITE shifts left by 1 to 8, a red of 0 for the MAX0 flag
(with MASKF of alpha to show it) and a CLAMP01 of blue accumulated onto green.
The vertices come from a generator of their own, so the 62 vertices before
them keep their beats and beat numbers, and 6 vertices (12 beats) are added.
``gen_cases.py`` runs the program on a model lane per vertex and stops unless
every case shows in both lanes.

Each mutant was planted by hand in a scratch copy of the RTL (the lane ones
pass ``LANE`` down from ``tnl_lane``, since a mutant acts in one lane only),
and all twelve runs were played on each build. Only ``test=edges`` fails,
at the first new beat of the lane that carries the case::

  in_length[3] stuck at 0      beat 132  expected 8000000055555555ffe795c09f400000
                                         got      800000007fffffff800000009f400000
  widened[57] stuck at 0       beat 132  expected 8000000055555555ffe795c09f400000
                                         got      8000000055555555ffe795c080000000
  MAX0 flag, mode[2] inverted  beat 135  expected 00005d0a00013d654d2fd8f40000000a
                                         got      0000000000013d654d2fd8f40000000a
  CLAMP01 without acc          beat 135  expected 00005d0a00013d654d2fd8f40000000a
                                         got      00005d0a000100004d2fd8f40000000a

Slot 3's EXP2 shift
-------------------

The slot write mutant changes no output. ``slot_fixed_shift`` is read only by
the front end, in the cycle in which the slot holds the front grant, and a
slot takes the grant within four cycles of its request, since at most four
slots wait and one is granted in every cycle. A stray bit written at the end
of cycle ``t`` can therefore matter only if lane 1 took slot 3 at ``t0`` with
``t0 < t <= t0 + 3``, and lane 0 requested at ``t`` while lane 1 did not take
slot 3 again.

Both lanes take the same controls, so they request in the same cycles, and in
a cycle in which lane 1 takes slot 3 its own write of the whole field follows
lane 0's and wins. Lane 1 takes slot 3 only while slot 2 is busy, so at ``t0``
its older operation has not answered yet and lane 1 has two in flight. The
scoreboard holds the first term of the next Newton result until the count
less this cycle's response drops below two, that is until the older
operation's response at ``t0 + 1`` or later. The request of that result
follows its issue by at least six cycles (R0 to W1), so no request comes
before ``t0 + 7``. By then slot 3 has been through the front end, and the next
time lane 1 takes slot 3 it writes the whole field again. A core reset clears
the slots and the scoreboard together.

The mutant planted by hand in the same way passes all twelve runs. No test at
the ports can show it. The check's prover cannot settle it in a
minute because the argument rests on the scoreboard's limit and on the lanes
running in lockstep, which are outside the Newton unit. A probe in a scratch
copy of the RTL agreed over all twelve runs: lane 1 took slot 3 3,344 times,
the front end read it at most 3 cycles later, the next request came at least
16 cycles later, and no lane 0 request ever met slot 3 still waiting.

Results
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - Survivor
     - Before
     - After
   * - seed 2
     - 6, ``in_length[3]``
     - survived
     - caught, ``test=edges`` beat 132
   * - seed 2
     - 107, slot 3 shift bit 4
     - survived
     - survives, changes no output
   * - seed 3
     - 2, MAX0 flag in lane 1
     - survived
     - caught, ``test=edges`` beat 135
   * - seed 3
     - 13, ``widened[57]`` in lane 0
     - survived
     - caught, ``test=edges`` beat 132
   * - seed 4
     - 20, CLAMP01 accumulate in lane 1
     - survived
     - caught, ``test=edges`` beat 135

The whole draws after the change, with the survivors of other units still in
them:

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules, before
     - All modules, after
     - Control, before
     - Control, after
   * - default
     - 30 of 30
     - 30 of 30
     - 20 of 20
     - 20 of 20
   * - seed 2
     - 26 of 30
     - 27 of 30
     - 13 of 20
     - 14 of 20
   * - seed 3
     - 28 of 30
     - 30 of 30
     - 17 of 20
     - 17 of 20
   * - seed 4
     - 25 of 30
     - 26 of 30
     - 19 of 20
     - 19 of 20

The seed 2 control figure rose by one more than the operand test explains.
Its survivor 110 (``w1_result.mode != MODE_NSCAN`` stuck at 1 in lane 1's
``w2_valid``) survived the earlier run, which ran on a loaded machine, and was
proved equivalent in the later one. The control draw of seed 2 now sits
exactly on its bar of 14, so it depends on that proof finishing within its
minute. The before figures of seeds 3 and 4 come from runs on a clean copy of
the committed tree.

