=========================================
Mutant survivors of the sequencer draws
=========================================

The default draw of the sign-off's mutant check is fully caught, but the
draws with ``--seed 2`` to ``--seed 5`` left twelve survivors in the
sequencer and its clock control, and the draw with ``--seed 4`` fell below the
bar with 25 of 30 over all modules. We read each mutated line, worked out what
it changes at the ports, and added a test where a change could be shown.

To see the port effect of a survivor before writing a test, we built the
bench over the draw's mutated netlist (``mutated.v`` in the out folder) with a
monitor that prints ``vtx_valid``, ``vtx_data`` and ``pkt_ready`` whenever
they change, and compared every run of each survivor with the run of the
unmutated netlist. The monitor and the probes below were scratch copies of the
bench, kept out of the repository.

Survivors
=========

.. list-table::
   :header-rows: 1
   :widths: 8 32 35 25

   * - Draw and number
     - Mutated line
     - Port effect
     - Answer
   * - 5 of seed 2 (all)
     - ``tnl_sequencer_scoreboard.sv:98``, ``pipe`` not reset
     - one core cycle of output timing after a short core reset
     - argued, survives
   * - 14 of seed 2 (all)
     - ``tnl_clock_control.sv:54``, ``hold != 0`` stuck at 0 in the formatter's
       enable
     - none, power only
     - argued, survives
   * - 96 of seed 2 (control)
     - ``tnl_sequencer_scoreboard.sv:98``, ``bank_wait`` not reset
     - none
     - argued, survives
   * - 106 of seed 2 (control)
     - ``tnl_sequencer_control.sv:414``, ``slot_emit_two_sided`` loaded when
       no slot is loaded
     - none
     - argued, survives
   * - 94 of seed 3 (control)
     - ``tnl_sequencer_control.sv:378``, ``slot_a_reg_read`` not reset
     - none
     - argued, survives
   * - 101 of seed 3 (control)
     - ``tnl_sequencer_control.sv:420``, SYNC never decoded
     - timing of ``pkt_ready`` and beats
     - caught by ``test=transform``
   * - 6 of seed 4 (all)
     - ``tnl_sequencer_control.sv:534``, ``more_pairs`` stuck at 1 where the
       last END clears ``job_active``
     - none reachable
     - argued, survives
   * - 17 of seed 4 (all)
     - ``tnl_sequencer_scoreboard.sv:65``, bit 19 of the idle response mask
       of lane 0 set
     - timing of beats
     - caught by ``test=transform``
   * - 109 of seed 4 (control)
     - ``tnl_sequencer_control.sv:434``, every first term takes the register
       check
     - timing of ``pkt_ready`` and beats
     - caught by ``test=transform``
   * - 24 of seed 5 (all)
     - ``tnl_clock_control.sv:48``, bit 0 of the formatter's hold counter
       stuck at 0
     - none, power only
     - argued, survives
   * - 98 of seed 5 (control)
     - ``tnl_sequencer_issue.sv:117``, ``emit_waiting`` stuck at 0
     - timing of ``pkt_ready`` and beats
     - caught by ``test=backpressure``

The tests
=========

Two host programs, described in the section Hand-over and interlock programs
of Moraine-TnL verification, carry the four new catches. Both are appended to
the end of their runs with their own random generators, so the beats of the
rest of each run are unchanged.

The colour-first program (``tests/cases/colour_first.uc``, end of
``test=backpressure``) writes a pair's colour right after the previous pair's
EMIT, while that hand-over is still armed. Survivor 98 lets the write go at
once, and it lands in the slots of the pair before::

  tnl_tb: first mismatch at beat 613 (vertex 205), expected entry 613, core cycle 21851
  tnl_tb:   expected 000087b40000215c00003127000071d0
  tnl_tb:   got      0000c28100005e62000092720000a919
  BENCH FAIL backpressure: beat 613 mismatch

The resident programs could not show this. Their first FMT write of a pair
comes long after the previous EMIT, and a probe of the backpressure run showed
no hand-over held for more than three cycles, because with a full output
buffer the next pair already waits at its first FMT write for ``fmt_busy``.

The FMT alias program (``tests/cases/fmt_alias.uc``, end of
``test=transform``) runs 160 unlit vertices whose middle 96 must take the
cycle model's 79 cycles a pair, 3,788 to 3,796 core cycles. It shows the three
timing survivors:

* 109 makes the colour write to slot 11 wait for the pending RCP result in
  r11: 4,512 cycles.
* 101 lets the next pair start before the reads leave the pipeline: 3,504
  cycles.
* 17 drops lane 0's pending result in r19, so the read of r19 leaves when lane
  1 answers. Lane 0 answers up to two cycles later at some phases of the
  Newton unit's priority: 3,776 cycles.

With the resident programs, 101, 109 and 17 moved ``pkt_ready`` edges and
beats by a few cycles in most runs, but every beat kept its value, and the
rate windows of the resident programs hold no SYNC, no FMT write to a slot
whose register has a result pending, and no Newton result in r19. The RTL
reads a register two cycles after issue, which covers the two-cycle lag of
lane 0 under survivor 17. A probe of the unmutated RTL found lane skews of -2
to +2 cycles on r19 in the six runs probed (workload, config, exponents,
edges, stack and reset_core), and the cycle model found no skew above 2 for
any of 936 variants of a host program with LOG2 and RCP requests 0 to 12
cycles apart, so we found no value change for 17.

Each catch was first shown with the fault applied by hand to a scratch copy of
the RTL, all twelve runs, with only the named run failing. The four patches
stand in ``tests/faults/`` as ``[[fault]]`` entries of
``signoff/moraine_tnl.toml``.

Survivors with no test
======================

**5, pipe not reset.** ``pipe`` is the seven-stage record of operations in
R1 to W2, feeding SYNC and ``in_flight``. During a reset the sequencer's gate
is open, because the enables reset to 1, and no operation issues, so the
register shifts in zeros at each core edge. A core reset of three edges plus
the synchronizer's two leaves two of seven bits. A probe of
``test=reset_core`` showed ``pipe`` at ``1100000`` at the release. The stale
bits hold ``in_flight`` and so ``seq_idle`` and the sequencer, lane and Newton
enables for up to two more cycles. No job can reach the sequencer that soon,
because ``pkt_ready`` returns at least eight fabric cycles after the release,
so no value changes. The longer enables still shift later events, and in
``test=reset_core`` the vertices after the last reset leave one core cycle
earlier (the first at 52,076 instead of 52,077). The bench checks beats and
rate windows, not exact cycles, and the specification fixes no cycle here, so
only a cycle-exact reference of the implementation could see this.

**14 and 24, formatter hold-off.** Unit 4 of the clock control is the
formatter (``enable[4]`` in the mutated netlist). Survivor 14 drops the
four-cycle hold-off, so the gate follows ``wake[4]`` one cycle late, and 24
shortens it to two cycles (4, then 2 read as the stored 3, then 0). The wake
condition covers ``emit_pending``, ``staging_busy`` and ``formatter_active``,
which holds ``staged``, ``busy``, unequal pointers and the port's pending
beats (``in_flight``, ``held``, the skid count and ``vtx_valid``). The edge
after the last active cycle still comes, because the enable follows the wake
by one cycle, and it clears ``offered`` and ``valid_before`` and loads
``vtx_data`` with the read data, which no longer changes. The only flop that
a later edge would still change is ``ready_seen``, which follows ``vtx_ready``.
It is read only together with ``offered``, and once the formatter wakes,
``offered`` rises only at an edge that also reloads ``ready_seen``. No run
showed a difference in any port value, ``vtx_data`` included. The gate closes
sooner and opens more often across short gaps, which is power only.

**96, bank_wait not reset.** ``bank_busy`` only holds bank reads. The counter
runs down at each edge of a reset, and after the release the enables' reset
value and the hold-off give the sequencer five more edges. After a core reset
the first job is accepted with the gate open, and its first bank read reaches
the issue stage no sooner than four edges after the acceptance (two-cycle
fetch, control stage, slot). So at least nine edges pass, and the counter
starts at 7 at most, even with a reset of no edge in test mode.

**106, slot_emit_two_sided.** The mutant loads ``lighting_en & two_sided`` at
every edge where no slot is loaded, rather than with the slot. The issue stage
uses it only at an EMIT. The decoder changes ``lighting_en`` and
``two_sided`` only in an enable packet, after it has seen ``seq_idle``, and
presents no job until that packet is done. The next job is accepted at an
edge where the control stage is empty, so no slot is loaded there and the
mutant takes the new value too. Both versions then hold the same value at
every EMIT.

**94, slot_a_reg_read not reset.** The flag only enters ``stall``, which only
matters through ``slot_issue = slot_valid & ~stall``. ``slot_valid`` is reset,
and it rises only at a slot load, which loads the flag as well.

**6, more_pairs in job_active.** ``job_active`` normally falls when the last
END of a job is taken into the control stage. The mutated branch acts only if
that END is still in the control stage with ``job_active`` high, which needs
the END taken at the acceptance of a job fetched ahead, or taken behind another
END. Both need a program whose first word in the control stage is END, and
then the job ahead of it runs the same program and never stalls its END at
the head. The job behind is therefore accepted one cycle before its first word
arrives from the fetch. We tried this in ``test=edges`` with a host program
that is a single END: a full buffer, then a one-pair job that waited and was
fetched ahead. The probe showed the acceptance with ``head_valid`` low and the
END taken a cycle later, through the normal branch. The test was removed, and
a vertex program with no EMIT sends nothing that the bench could compare.

Results
=======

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
   * - ``--seed 2``
     - 26 of 30
     - 26 of 30
     - 13 of 20 (fail)
     - 14 of 20
   * - ``--seed 3``
     - 28 of 30
     - 28 of 30
     - 17 of 20
     - 18 of 20
   * - ``--seed 4``
     - 25 of 30 (fail)
     - 26 of 30
     - 19 of 20
     - 20 of 20
   * - ``--seed 5``
     - 28 of 30
     - 28 of 30
     - 19 of 20
     - 20 of 20

None of the survivors of ``--seed 2`` is caught. Its control draw passes now
only because survivor 110 (``tnl_lane.sv:467``) was proved equivalent in this
run, within the proof's time limit, and the mutant drawn in its place was
caught. Under another load that proof may again stay undecided.

The survivors of other groups in these draws are not answered here. Survivors
2 and 12 of ``--seed 4`` (the decoder's clock enable and its view of
``in_flight``) showed no port difference in any run, the new ones included.

The two runs grew by 7,213 and 980 core cycles. Simulation of all twelve runs
took 2.94 s before and 2.81 s after, as the sign-off's bench check reported it
on a machine shared with other runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles before
     - Core cycles after
   * - ``test=transform``
     - 49,983
     - 57,196
   * - ``test=backpressure``
     - 21,694
     - 22,674

The cycle model gives a SYNC that waits on the Newton unit one cycle less than
the RTL, which waits for its registered Newton count. A first version of the
FMT alias program showed it (58 cycles a pair in the model, 59 in the RTL).
The program now reads its Newton results before the SYNC, and the model was
left as it is.

The sign-off's ``faults`` check (``--only faults``) passed 18 of its 19
items, the four new ones among them, each caught by its named run. The other
item, ``final_netlist_gate``, errs because ``make prove-final`` fails on a
clean copy in a worktree with no built views, which is unrelated to these
changes. The generator stops, as for the other host programs, when a word is
added to ``tests/cases/fmt_alias.hex``.
