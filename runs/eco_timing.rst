======================================
ECO timing against the sign-off timing
======================================

The ECO stage read setup at the slow corner worse than the sign-off on the
same path, and the cause had not been found (Timing ECO after routing). We
traced it on the release 1.1 layout. Every experiment timed the final
database of 1.1 (``6_final.odb``) in the router with the ECO's own set-up and
changed one item of it. The sign-off's figures are those of its full run on
1.1, which times the same layout with OpenSTA and its own extraction.

On 1.1 the worst setup end is the same both ways, ``u_lane0.accumulator[27]``
to ``u_lane0.w2_value[0]``, at +0.255 ns in the ECO and +0.315 ns in the
sign-off. The sequencer's ROM read (``u_sequencer.rom_address[0]`` to
``rom_rdata[46]``) reads +1.342 against +1.417 ns.

Cause
=====

The timer and the constraints are not the cause. With the sign-off's own
SPEF files read in place of the ECO's extraction, the router's timer gives
the sign-off's slack within 1 ps on both paths, and within 2 ps at the
fast-corner hold end. Over all ends the difference is under 1 ps in the
median and within 6 ps at the 5th and 95th percentiles, output ports aside. The
difference lies in the parasitics, in two errors that partly cancel.

1. Every via has a tenth of the kit's resistance. The flow's detailed
   placement replays the platform's layer values without a corner, and this
   writes the platform's via figures (2 ohm, TopVia1 0.4 and TopVia2
   0.22 ohm) into the database's technology over the kit's 20, 4 and
   2.2 ohm. The databases from ``3_5_place_dp.odb`` on carry them. The
   sign-off restores the kit's values before it extracts. The ECO's net
   resistance was 0.23 of the sign-off's in total, and a fifth of it in the
   median on clock nets. With the kit's values it is 0.5% low in total, and
   within 1% on nine nets in ten.
2. The router's extractor reads more capacitance than the sign-off's. Per
   net it is 3.6% higher in the median (10th to 90th percentile, -0.7% to
   +10.6%) on signal nets and 6.5% higher on clock nets. No option of the
   extractor closes this. Context depth and coupling reach move it by up to
   two points, and the older extraction engine brings the median to +1.1%,
   with the same spread.

The lower resistance hid part of the extra capacitance. On the worst path,
the ECO's launch clock came 37 ps late and its data path 40 ps slow, against
a capture clock 17 ps late. With the kit's via values the clock tree reads
slower still, since its nets run through many vias, and the setup error
grows to 80 ps.

A third difference concerns the port paths only. The port budgets count from
the register nearest the mean clock arrival. The ECO read its constraints
before any parasitics, so it picked that register (``u_formatter.staged``)
on clock arrivals without wires. The sign-off reads its SPEF first. Reading
the parasitics first moved input hold at the slow corner by 47 ps, to within
26 ps of the sign-off.

Two things cannot be matched in the router. Its timer times an output's
budget with ``-reference_pin`` against the late arrival at that pin, less
the reconvergence credit, where OpenSTA takes the early arrival. Output hold
reads 0.106 ns lower than the sign-off at the fast corner (``vtx_data[120]``,
+0.122 against +0.228 ns with the same SPEF), and more at the slow corner.
Output setup at the fast corner is off by about 0.1 ns as well. Inputs agree.
The router also gives outputs a reconvergence credit for the clock path that
they share with the reference register, so their slack depends on which
register that is. The released ECO's register shares the formatter's clock
gate with the output registers, and its slow-corner output hold came near
the sign-off's by that credit alone. In a session with both corners, one
reference register serves both, where the sign-off picks one for each
corner. With the sign-off's SPEF this moved port hold at the fast corner by
4 ps at most.

Experiments
===========

Slack in ns on ``6_final.odb`` of 1.1, both corners in one session, the
ECO's constraints unless noted. Setup is at the slow corner. The SRAM hold
end is ``g_lane1.u_lane1.w2_result[11]`` into ``A_ADDR[7]`` of the lane 1
light bank at the fast corner, the sign-off's worst hold. The slow hold end
is ``u_newton.slot_length[3]`` into the scan data pin of
``u_lane0.accumulator[35]``.

.. list-table::
   :header-rows: 1

   * - Set-up
     - Worst setup
     - ROM read
     - SRAM hold
     - Slow hold
   * - sign-off
     - 0.315
     - 1.417
     - 0.082
     - 0.224
   * - ECO as released
     - 0.255
     - 1.342
     - 0.058
     - 0.158
   * - mode constraints in place of the ECO's
     - 0.255
     - 1.342
     - 0.058
     - 0.158
   * - without ``layer_rc.tcl``
     - 0.255
     - 1.342
     - 0.058
     - 0.158
   * - slow corner alone
     - 0.255
     - 1.342
     - -
     - 0.158
   * - parasitics read before the constraints
     - 0.255
     - 1.342
     - 0.058
     - 0.158
   * - the sign-off's SPEF files
     - 0.315
     - 1.415
     - 0.083
     - 0.224
   * - the kit's via resistance
     - 0.236
     - 1.342
     - 0.087
     - 0.166
   * - the kit's vias, older extraction engine
     - 0.285
     - 1.369
     - 0.082
     - 0.197
   * - the kit's vias, capacitance times 0.976
     - 0.294
     - 1.382
     - 0.080
     - 0.177
   * - the kit's vias, capacitance times 0.964
     - 0.325
     - 1.403
     - 0.076
     - 0.183

Port hold with the mode constraints, without the ECO's margin, in ns:

.. list-table::
   :header-rows: 1

   * - Set-up
     - Inputs, fast
     - Outputs, fast
     - Inputs, slow
     - Outputs, slow
   * - sign-off
     - 0.140
     - 0.228
     - 0.382
     - 0.630
   * - ECO as released
     - 0.127
     - 0.172
     - 0.310
     - 0.577
   * - parasitics read before the constraints
     - 0.143
     - 0.124
     - 0.356
     - 0.389
   * - both changes below
     - 0.140
     - 0.119
     - 0.351
     - 0.377
   * - the sign-off's SPEF, parasitics first
     - 0.141
     - 0.125
     - 0.381
     - 0.393

The worst setup path, in ns. The capture clock is the arrival at
``u_lane0.w2_value[0]``:

.. list-table::
   :header-rows: 1

   * - Set-up
     - Launch clock
     - Data path
     - Capture clock
     - Reconvergence credit
     - Setup time
     - Slack
   * - sign-off's SPEF
     - 3.430
     - 5.976
     - 3.121
     - 0.172
     - 0.499
     - 0.315
   * - ECO as released
     - 3.467
     - 6.016
     - 3.138
     - 0.174
     - 0.500
     - 0.255
   * - the kit's vias
     - 3.522
     - 6.039
     - 3.193
     - 0.176
     - 0.500
     - 0.236

The first stage of the data path (``_51604_``, an ``sg13g2_inv_1`` on
138 fF) takes 0.681 ns with the sign-off's SPEF and 0.697 ns in the released
ECO. At the SRAM hold end the launch register's clock arrives at 1.277 ns in
the sign-off, at 1.218 ns in the released ECO and at 1.286 ns with the kit's
vias.

Change
======

The change that brings the ECO's timing near the sign-off's has two parts:
the stage restores the kit's via resistances right after it reads the routed
database (Cont 22, Via1 to Via4 20, TopVia1 4 and TopVia2 2.2 ohm), and it
extracts and reads the parasitics before the constraints, so that the
reference register is picked on extracted clock arrivals. Nothing else
changes. With the change, the database that the stage
writes would keep the kit's via values, so the finishing stage's own report
would extract with them too. Over all ends of the final layout of 1.1
(mode constraints, the ECO's figures less the sign-off's):

.. list-table::
   :header-rows: 1

   * - Check, corner
     - As released, median (5th, 95th percentile)
     - Changed, median (5th, 95th percentile)
   * - setup, slow
     - -5 ps (-69, +17)
     - -8 ps (-81, +4)
   * - hold, slow
     - +3 ps (-22, +32)
     - +4 ps (-11, +29)
   * - setup, fast
     - 0 ps (-13, +25)
     - -2 ps (-25, +1)
   * - hold, fast
     - +1 ps (-18, +16)
     - +1 ps (-4, +10)

Hold at the fast corner, which the ECO repairs, now follows the sign-off
closely at registers and inputs. Outputs read lower than before, 0.11 ns
below the sign-off at the fast corner and 0.25 ns at the slow one, because
the router times their budgets its own way (Cause), so the ECO can pad an
output that the sign-off passes. Setup reads lower than the sign-off everywhere, by the extractor's
extra capacitance, which is the safe side for repair. The extractor and the
output budgets stay as they are, as described under Cause. A scale of about
0.97 on the ECO's capacitance would bring setup near, but it would only
match this layout on average, so it was not adopted.

The ECO stage itself
====================

The stage ran on copies of the routed database of 1.1 through the flow's run
target, with 8 threads as ``flow/config.mk`` sets. The released script
rebuilt ``6_1_fill.odb`` of the release byte for byte. The changed script
made other repairs, so it alters the layout. So did each part of the change
alone: with the kit's vias alone the stage saw -0.017 ns at the same input
and resized ``rebuffer9079`` to ``sg13g2_dlygate4sd1_1`` (1 cell added, 3
resized, 7 nets), and with the parasitics read first alone it saw +0.004 ns
and repaired only the slew miss (1 added, 2 resized, 5 nets). Each DEF
differs from the release's.

.. list-table::
   :header-rows: 1

   * - ECO figure
     - As released
     - Changed
   * - fast hold before, worst end
     - -0.009 (``vtx_data[83]``, input)
     - -0.001 (``vtx_data[83]``, input), with ``vtx_data[120]`` at -0.001
   * - ends that missed hold
     - 1
     - 2
   * - design repair (one slew miss)
     - 2 resized, one ``sg13g2_buf_4``
     - the same
   * - hold repair
     - ``rebuffer9079`` resized to ``sg13g2_buf_1``
     - ``rebuffer9079`` resized to ``sg13g2_dlygate4sd1_1``, ``hold28144``
       (``sg13g2_buf_1``) added
   * - cells added, resized, rerouted nets
     - 1, 3, 7
     - 2, 3, 9

The DEF written from the changed stage's database differs from the
release's in these two cells, four fill cells and the rerouted nets. The
hold buffer goes on the output ``vtx_data[120]``, which misses only in the
router's timing, since the sign-off reads that output 0.1 ns better.

The stage's own figures, with its constraints and margin, in ns:

.. list-table::
   :header-rows: 1

   * - Corner, check
     - Released, before
     - Released, after
     - Changed, before
     - Changed, after
     - Sign-off of the release
   * - slow, setup
     - 0.255
     - 0.255
     - 0.236
     - 0.236
     - 0.315
   * - slow, hold
     - 0.158
     - 0.158
     - 0.166
     - 0.166
     - 0.224
   * - fast, setup
     - 2.474
     - 2.474
     - 2.418
     - 2.418
     - 3.256
   * - fast, hold
     - -0.009
     - 0.007
     - -0.001
     - 0.005
     - 0.082

The stage's fast setup is on ``scan_en`` paths, which the mode constraints
hold by case analysis, and its fast hold includes the 0.12 ns port margin.

Release 1.1.1
=============

The layout of release 1.1 must be rebuilt byte for byte, and every form of
the change alters the ECO's repairs on it, so release 1.1.1 keeps the
released stage, and the change waits for the next change of the layout. The
released stage errs on the safe side for setup (up to 90 ps low at the slow
corner) and reads fast-corner hold within -18 to +16 ps of the sign-off at
nine ends in ten. The ports carry the stage's 0.12 ns hold margin, which
covers that spread.

Not checked
===========

The sign-off was not run on the changed stage's layout, nor finishing, so
its slack there is not known. The changed stage was run once, on 1.1 only,
and not through ``make eco`` from a clean build. The difference in output
budgets was seen on the ports of ``core_clk`` and was not traced inside the
router's timer. Which of the two extractors is nearer the silicon was not
judged.

Release 1.2
===========

The layout changes in release 1.2, so the change went in with it (ee015de).
``flow/kit_vias.tcl`` puts the technology LEF's cut resistances back into the
database right after the flow's detailed placement (Cont 22, Via1 to Via4 20,
TopVia1 4 and TopVia2 2.2 ohm), and ``flow/layer_rc.tcl`` takes each via's
resistance from the database instead of the platform's figure whenever it
replays the layer values. Given a LEF without cut layers (the cell LEF) the
script stops with FLW-0960 and the stage fails. The tree step, the repairs
after it, global and
detailed routing and the ECO stage all time with the kit's vias. The ECO
stage extracts and reads its parasitics before its constraints, so its port
reference is picked on extracted arrivals as in the sign-off.

Worst ends in ns, the ECO stage's own report against the sign-off of the
same layout (1.1: ``make signoff`` on dda6059; 1.2: the ECO log and
``signoff run --only slack`` of the trial build of 7031e2b, whose DEF the
clean-checkout build repeats):

.. list-table::
   :header-rows: 1

   * - Check
     - 1.1 ECO stage
     - 1.1 sign-off
     - 1.2 ECO stage
     - 1.2 sign-off
   * - setup, slow
     - +0.255, ``u_lane0.accumulator[27]`` to ``u_lane0.w2_value[0]``
     - +0.315, the same path
     - +0.345, ``u_newton.product_pass[0]`` to ``u_newton.slot_term[90]``
     - +0.397, the same path
   * - hold, slow
     - +0.158, ``u_newton.slot_length[3]`` to ``u_lane0.accumulator[35]`` (scan data)
     - +0.224, the same path
     - +0.087, ``u_formatter.clip[0][2][31]`` to ``A_DIN[28]`` of ``u_obuf_hi``
     - +0.061, the same path
   * - hold, fast, before the repair
     - -0.009, input ``vtx_data[83]``
     - 
     - -0.008, ``u_lane0.operand_a[28]`` (scan data)
     - 
   * - hold, fast, after the repair
     - +0.002 (one buffer resized, one slew repair)
     - +0.082, ``w2_result[11]`` to ``A_ADDR[7]`` of the lane 1 light bank
     - +0.002 (one buffer added, one resized), at ``u_formatter.u_port.ready_seen``
     - +0.040, ``u_formatter.clip[0][2][31]`` to ``A_DIN[28]`` of ``u_obuf_hi``

Setup now differs by 52 ps where it differed by 60 ps, on the same path
each time, and the layouts differ, so the two parts of the change were not
told apart here. The known cause of what is left is the router's extractor,
which reads 3 to 6% more capacitance per net than the sign-off's, so the
stage stays on the safe side for setup. At the SRAM hold end of 1.2 the stage
reads 26 ps more slack than the sign-off at the slow corner, so there it is
on the unsafe side; the sign-off's own margin at that end is +0.061 ns, and
only these few ends were compared, not all. The stage still reads output budgets against the
late clock arrival (Cause), so its fast-corner hold at the ports stays about
0.1 ns below the sign-off's.
