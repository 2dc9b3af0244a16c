===========
Release 2.0
===========

Release 2.0 is a 160 MHz grade of the block on a new layout, signed off
at 160 MHz and at the standard 140 MHz on that one layout, and it carries
the w flag of release 1.3.1 in its RTL. This record follows its runs in
order.

The w flag in the sources
=========================

The RTL, model, case generator, top-level bench and formatter unit bench
took the changes that release 1.3.1 kept as patches (6b18f8d), and the case
generator wrote the expected beats again. Every file of the bench and every
expected-beat file equals those of the 1.3.1 copy, and ``signoff lock``
passes (20 of 20 files). Only ``test=edges`` changed.

The bench reads its cases from ``build/eco/src/tests/cases`` when no
``+cases=`` is given, and the sign-off names the power run as
``test=workload``, so adding ``+cases=tests/cases`` to the bench's runs was
tried first and dropped: the power check then found no run of that name::

    ERROR power        0 of 1 items passed, 79 s
            error run: power.workload is plusargs, or one of the bench's runs: test=workload,cases=cases, ...

The case generator now writes every run to that folder as well, and
``make bench-cases`` copies the committed cases there before the bench and
the sign-off.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff lock``
     - LOCK PASS, 0 of 20 locked files missing or changed
   * - ``make bench`` (lock, design, bench)
     - 16 of 16 items, 12 of 12 runs, 39 cycles per vertex
   * - formatter unit bench
     - pass
   * - ``make probe-reset-fabric``
     - PROBE PASS, seeds 1 to 4
   * - release 1.3.1's hand-off netlist (MD5 ``a5ee9487...``, from the
       working build and the clean build alike) against the RTL of HEAD,
       ``make prove-final`` with the hints of HEAD's synthesis
     - EQUIVALENT, 1 minute

The last row shows that the folded RTL is the function of the signed-off
1.3.1 layout. A layout of the folded RTL at 140 MHz was not built, since
release 2.0 builds its own.

Trial placement at 6.25 ns
==========================

The core period became a variable of the constraints. ``constraints/func.sdc``
keeps 7.142 ns unless the mode or the flow sets another, and takes 3% of it,
rounded up to the picosecond, as setup uncertainty (0.215 ns at 7.142 ns,
0.188 ns at 6.25 ns). The flow's constraints, synthesis and timing reports
take the period from ``CORE_PERIOD``, 6.25 ns by default. The trial ran the
folded RTL through the layout scripts of 1.3 unchanged (``make place
FLOW_DIR=build/t1/flow``, 2 minutes 20 seconds from synthesis to placement).
Placed ``core_clk`` WNS is -1.275 ns and TNS -29.1 ns over 134 of 13,873
endpoints, against the bar of -0.31 ns. ``fabric_clk`` meets (0.000 ns).
Synthesis at 6.25 ns gives 47,491 cells and 728,609 um2 against 47,280 cells
and 726,573 um2 at 7.142 ns. The floorplan check passes all but
utilization: 52.6% placed and 54.1% once routed at the growth of 1.3,
against 53% +- 1.

The same RTL at 7.142 ns placed at -0.471 ns in release 1.3, so the shorter
period costs about what it takes away (0.892 ns less 0.027 ns of
uncertainty), and the paths that fail are those that were nearest the bar
before. ``scripts/path_groups.py`` sorts every endpoint of ``core_clk``
into groups by its start and end registers (``place_groups.rst`` beside the
placement):

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints
     - Failing
     - WNS (ns)
     - TNS (ns)
     - Worst path
   * - clock-gate enables
     - 731
     - 0
     - 0.424
     - 0.00
     - ``u_ucode.rdata[]`` to ``clockgate``
   * - macro pins
     - 1399
     - 1
     - -0.271
     - -0.27
     - ``u_ucode.rdata[]`` to ``u_ucode.g_64x64.u_sram/A_MEN``
   * - sequencer issue to the lanes and Newton
     - 221
     - 4
     - -0.337
     - -0.71
     - ``u_sequencer.u_issue.op_b_reg[]`` to ``u_lane0.m1_term[]``
   * - lane multiply
     - 1088
     - 15
     - -0.203
     - -1.46
     - ``u_lane0.operand_b[]`` to ``u_lane0.u_multiplier.partial[][]``
   * - lane register file
     - 3568
     - 0
     - 0.019
     - 0.00
     - ``g_lane1.u_lane1.w2_register[]`` to ``g_lane1.u_lane1.u_regfile.mantissa[][]``
   * - lane accumulate and write-back
     - 1141
     - 57
     - -0.466
     - -7.87
     - ``u_lane0.scan_length[]`` to ``u_lane0.w2_value[]``
   * - Newton multiplies
     - 634
     - 42
     - -0.424
     - -7.85
     - ``u_newton.mul_b_high[]`` to ``u_newton.u_mul.high[]``
   * - Newton table and front end
     - 100
     - 1
     - -0.109
     - -0.11
     - ``u_newton.front_grant[]`` to ``u_newton.u_front.stage_carry``
   * - Newton slots and grants
     - 908
     - 0
     - 0.049
     - 0.00
     - ``u_newton.product_pass[]`` to ``u_newton.slot_operand[]``
   * - sequencer fetch
     - 791
     - 0
     - 0.028
     - 0.00
     - ``u_sequencer.u_fetch.rom_d2`` to ``u_ucode.read_pending``
   * - sequencer issue and scoreboard
     - 404
     - 0
     - 0.539
     - 0.00
     - ``u_lane0.w1_result[]`` to ``u_sequencer.u_issue.u_scoreboard.newton_pending[]``
   * - sequencer control
     - 360
     - 0
     - 0.328
     - 0.00
     - ``u_lane0.w1_result[]`` to ``u_sequencer.u_control.job_active``
   * - FIFO read and decoder
     - 575
     - 14
     - -1.275
     - -10.82
     - ``u_fifo.rd_bin[]`` to ``u_decoder.state[]``
   * - formatter and output buffers
     - 1607
     - 0
     - 0.637
     - 0.00
     - ``g_lane1.u_lane1.w2_result[]`` to ``u_formatter.read_pointer[]``
   * - input vertex buffers and banks
     - 132
     - 0
     - 0.480
     - 0.00
     - ``u_lane0.w1_result[]`` to ``u_ivb0.read_pending``
   * - other
     - 214
     - 0
     - 0.182
     - 0.00
     - ``u_lane0.w1_result[]`` to ``g_lane1.u_mtx_bank1.read_pending``

Register pairs of the failing endpoints:

.. list-table::
   :header-rows: 1

   * - Group
     - From
     - To
     - Worst slack (ns)
   * - FIFO read and decoder
     - ``u_fifo.rd_bin[]``
     - ``u_decoder.state[]``
     - -1.275
   * - FIFO read and decoder
     - ``u_fifo.rd_bin[]``
     - ``u_decoder.job_valid_q``
     - -1.173
   * - FIFO read and decoder
     - ``u_fifo.rd_bin[]``
     - ``u_decoder.job_kind_q[]``
     - -0.904
   * - FIFO read and decoder
     - ``u_fifo.rd_bin[]``
     - ``u_decoder.light_dir[]``
     - -0.653
   * - lane accumulate and write-back
     - ``u_lane0.scan_length[]``
     - ``u_lane0.w2_value[]``
     - -0.466
   * - Newton multiplies
     - ``u_newton.mul_b_high[]``
     - ``u_newton.u_mul.high[]``
     - -0.424
   * - Newton multiplies
     - ``u_newton.mul_a[]``
     - ``u_newton.u_mul.high[]``
     - -0.385
   * - Newton multiplies
     - ``u_newton.mul_b_low[]``
     - ``u_newton.u_mul.low[]``
     - -0.360
   * - sequencer issue to the lanes and Newton
     - ``u_sequencer.u_issue.op_b_reg[]``
     - ``u_lane0.m1_term[]``
     - -0.337
   * - macro pins
     - ``u_ucode.rdata[]``
     - ``u_ucode.g_64x64.u_sram/A_MEN``
     - -0.271
   * - lane multiply
     - ``u_lane0.operand_b[]``
     - ``u_lane0.u_multiplier.partial[][]``
     - -0.203
   * - lane multiply
     - ``g_lane1.u_lane1.operand_a[]``
     - ``g_lane1.u_lane1.u_multiplier.partial[][]``
     - -0.182
   * - lane accumulate and write-back
     - ``u_lane0.accumulator[]``
     - ``u_lane0.w2_value[]``
     - -0.154
   * - lane multiply
     - ``g_lane1.u_lane1.operand_b[]``
     - ``g_lane1.u_lane1.u_multiplier.partial[][]``
     - -0.147
   * - lane accumulate and write-back
     - ``g_lane1.u_lane1.accumulator[]``
     - ``g_lane1.u_lane1.w2_value[]``
     - -0.121
   * - Newton multiplies
     - ``u_newton.grant[]``
     - ``u_newton.mul_b_low[]``
     - -0.112
   * - Newton table and front end
     - ``u_newton.front_grant[]``
     - ``u_newton.u_front.stage_carry``
     - -0.109
   * - Newton multiplies
     - ``u_newton.grant[]``
     - ``u_newton.mul_a[]``
     - -0.101
   * - Newton multiplies
     - ``u_newton.grant[]``
     - ``u_newton.mul_b_high[]``
     - -0.092
   * - lane accumulate and write-back
     - ``g_lane1.u_lane1.w1_result[]``
     - ``g_lane1.u_lane1.w2_value[]``
     - -0.074
   * - sequencer issue to the lanes and Newton
     - ``u_sequencer.u_issue.op_a_reg[]``
     - ``u_lane0.m1_term[]``
     - -0.046
   * - sequencer issue to the lanes and Newton
     - ``u_sequencer.u_issue.op_a_reg[]``
     - ``u_lane0.operand_a[]``
     - -0.030

The four worst groups hold 110 of the 134 failing endpoints.

- ``u_fifo.rd_bin`` selects the FIFO's head word among eight entries of 64
  bits, and the decoder decodes that word in the same cycle. The select
  reaches its 512 mux inputs through seven ``rebuffer`` buffers in series
  (2.7 ns), ahead of 2.9 ns of decode logic.
- Lane 0's ``scan_length`` gives the W1 shift of an NWRITE through a
  subtract of 31, then through the shifter's amount tree of 64 bits; its
  flop drives 89 fF, and lane 1's path meets by 0.07 ns.
- The Newton unit's 28 x 16 half products (``u_mul.high``, ``u_mul.low``)
  take 5.6 ns in one cycle, as at 7.142 ns where they met.
- The sequencer's ``op_b_reg`` reaches lane 0's ``m1_term`` across the die.

The 1.0 placement record tried a split Newton multiply with copied operands
(its worst path then moved between -0.26 and -0.87 ns from one placement to
the next) and a registered microcode store address (it broke the
sequencer's routine-fetch case), and dropped both. The read-select copies,
the one-hot destination and the operand copies of that record stand in the
RTL already.
RTL rounds
==========

Each round was placed with ``make place`` in a folder of its own. Placement
is deterministic, so the same RTL, constraints and settings give the same
slack, and a change to the flow's constraints moves every path.

.. list-table::
   :header-rows: 1

   * - Round
     - RTL and constraints
     - Placed WNS / TNS (ns)
     - Worst groups (ns)
   * - trial
     - the folded RTL, flow at 0.188 ns of uncertainty
     - -1.275 / -29.1
     - FIFO read to the decoder -1.275, lane 0 NWRITE shift -0.466, Newton
       M1 -0.424, issue to lane 0 -0.337
   * - r1
     - C1 to C4 (0c9859d), flow at 0.188 ns
     - -0.258 / -3.5
     - Newton ``mul_b_high`` to ``u_mul.high`` -0.258, ``A_MEN`` of
       ``u_mtx_bank1`` -0.215; FIFO and decoder +0.784, issue +0.231
   * - r1 again
     - the same RTL, flow at 0.215 ns (design review X5)
     - -0.523 / -3.8
     - Newton ``mul_b_high`` to ``u_mul.high`` -0.523, every other group
       above -0.16
   * - r2
     - r1 with B recoded to Booth digits in the Newton issue stage
     - -0.297 / -2.8
     - lane 1 ``operand_b`` to ``partial`` -0.297, Newton ``mul_a_high``
       to ``u_mul.high`` -0.222, ``u_formatter.clip`` to ``u_obuf_hi``
       ``A_DIN`` -0.158

Round 1 took the FIFO and decoder from the worst group to one of the best
(+0.784 ns) and the issue paths to +0.231 ns, as the plan expected. The
Newton multiply moved between -0.258 and -0.523 ns when only the flow's
uncertainty changed, as in the placement record of release 1.0, so round 2
took the plan's second attempt: each half of B is recoded into nine radix-4
Booth digits in the issue stage, whose operand data had time to spare, and
M1 only selects and adds the partial products. The Newton unit bench
(22,535 results), the other unit benches, the bench (12 of 12 at both
periods) and the equivalence of the placed netlist pass on it. The worst
group is now the lanes' byte products, which no round changed and which
moved between -0.04 and -0.30 ns from one placement to the next.

Both rounds went on to the GDS with the flow's own timing:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Routed utilization
     - Flops, gated share
   * - trial
     - +0.216 (flow at 0.188 ns)
     - +0.007
     - 53.9%
     - 6,681, 97.8%
   * - r1 (flow at 0.215 ns)
     - +0.082, Newton M2 into ``slot_term``
     - +0.001 with the ECO's port margin
     - 53.8%
     - 6,770
   * - r2
     - +0.131, the macro read into ``u_scr_bank1.rdata``
     - +0.001 with the ECO's port margin
     - 53.96%
     - 6,792, 97.8% (751 gates)

Round 2 keeps the outline of release 1.3: its routed utilization of 53.96%
is within 54%, by 0.04 points. The floorplan check's growth from placed to
routed cell area becomes r2's 1.038 (1.052 at 140 MHz), so that the check
of a placement in CI judges it as routed.

Release runs
============

The first ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
5165dbc built round 2 to the GDS byte for byte as the working tree had
(DEF ``c7c0b025...``, GDS ``906f67d6...``), but the standard grade's
sign-off failed one item::

    FAIL  electrical   18 of 19 items passed, 149 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n

The port's net had one buffer after placement (``load_slew21348``) and after
the tree (``rebuffer9208``), but after global routing it drove
``rebuffer9209`` and the reset synchronizer's ``stage2`` directly: the
repair after global routing had moved the flop off the buffer. The run was
stopped, and the ECO stage now inserts a buffer after every input port that
has logic on it before its own repair (8808b73). On round 2 it found
``core_rst_n`` and ``scan_in[5]``, and setup (+0.131 ns) and hold stayed as
they were. The kit's extra DRC decks ran clean on that first GDS
(2,184 s).

A rehearsal of the fast grade's sign-off on the working build of 8808b73
passed every check but two that a rehearsal cannot: ``faults``, since the
hand-off views of the working build were those of round 1, and
``record``, since no row of the grade had been recorded yet. Its mutant
draw left three survivors (27 of 30, over the bar of 85%):

- ``rtl/tnl_reset_sync.sv:23``, the core reset synchronizer's
  ``test_mode`` stuck at 0;
- ``rtl/tnl_fifo_handshake.sv:63``, ``other_view == WAIT`` stuck at 1 in
  the core handshake;
- ``rtl/tnl_sync.sv:14``, bit 0 of the core handshake's view of the
  fabric state stuck at 0.

At the nominal period the bench's recovery windows catch them, but at
6.25 ns it checks only the limit of 16 cycles. ``tests/faults/fast_survivors.sh``
builds each one in a copy of the sources, runs the bench at 6.25 ns and the
recovery check, which rejects all three::

    test_mode_low: caught, FAIL test=reset_both: core resets in test mode: 9 to 10 fabric cycles, outside 8 to 9
    wait_any: caught, FAIL test=edges: core resets: 7 to 7 fabric cycles, outside 9 to 11
    state_bit0: caught, FAIL test=edges: core resets: 7 to 7 fabric cycles, outside 9 to 11

The second run, from a clean checkout of 8808b73 with an empty build folder,
built the same DEF and GDS as the working build (DEF
``89aaeecc37e6b71b2784b8150fea3047``, GDS ``6020ad011414393f2b64daa77fd1c389``).

Both sign-offs passed, and every own check of both grades:

.. list-table::
   :header-rows: 1

   * - Figure
     - 140 MHz (``moraine_tnl``)
     - 160 MHz (``moraine_tnl-160mhz``)
   * - verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - setup, slow corner, 0.215 ns uncertainty
     - +1.016 ns
     - +0.124 ns
   * - worst setup path
     - ``g_lane1.u_scr_bank1`` ``A_DOUT[31]`` to ``rdata[31]``
     - the same
   * - hold, func / shift, fast corner
     - +0.057 / +0.091 ns
     - +0.057 / +0.091 ns
   * - power, sign-off (typical, workload)
     - 30.695 mW
     - 34.949 mW
   * - IR drop, worse rail
     - 0.321%
     - 0.367%
   * - mutants, all / control
     - 30 of 30 / 20 of 20
     - 27 of 30 / 20 of 20
   * - faults
     - 25 of 25
     - 2 of 2
   * - own power, idle / transform / full load
     - 3.083 / 9.807 / 32.963 mW
     - 3.402 / 10.229 / 37.546 mW
   * - own IR drop at 1.25 times, VDD / VSS
     - 0.361% / 0.427%
     - 0.412% / 0.488%

The whole ``make signoff`` took 106 minutes and exited 0. The kit's extra
DRC decks ran clean on the final GDS in 2,729 seconds, beside the sign-off.
Seeds 1 to 16 from random initial values passed 192 of 192 runs on the same
RTL, and the bench at 6.25 ns 12 of 12.

``signoff run signoff/moraine_tnl.toml --release`` and ``signoff run
signoff/moraine_tnl_160mhz.toml --release`` on the same build, side by side,
then gave SIGNOFF PASS for both (31 passed each, record 20 of 20 against
the rows that the first run wrote, 36 and 35 minutes). CI passed 19 of 19
steps on fresh clones of 5165dbc and d4a4615 (11 and 13 minutes).
