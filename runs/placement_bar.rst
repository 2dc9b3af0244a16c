=============
Placement bar
=============

The placement bar asks for ``core_clk`` WNS no worse than -0.357 ns at
placement, at the slow corner with its wire capacitance, scan flops, clock
gates, 5% OCV and 3% uncertainty (``flow/report_timing.tcl`` after
``make place``). The third layout's RTL placed at -0.918 ns. Placement runs no
timing repair, so each failing group below is a long wire or a high fan-out
that synthesis had priced as a short one. The rounds were placed with
``make place`` in folders of their own; placement is deterministic, so the
same RTL and settings give the same slack.

Rounds
======

Runs p0 to p7 used the outline of 2315 x 1555 um, p8 and p9 the outline of
2382 x 1588 um.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - WNS / TNS (ns)
     - Worst groups (ns)
   * - p0
     - 5896949
     - -0.918 / -17.2
     - lane 0 ``m2_term`` to ``product`` -0.918, Newton ``mul_b_low`` to
       ``u_mul.low`` -0.484, lane 0 ``w2_result`` to the formatter staging
       -0.357
   * - p1
     - sign copies in M2, bank and staging data before the accumulate,
       Newton multiply split with copies of B
     - -0.624 / -10.5
     - Newton ``mul_a`` to ``u_mul.low`` -0.624, lane 1 ``operand_b`` to
       ``partial`` -0.337
   * - p2
     - p1 with copies of A, Newton copies of A, one-hot destination
     - -0.554 / -4.5
     - lane 0 ``operand_b`` to ``partial`` -0.554, store fetch to
       ``u_ucode`` -0.422
   * - p3
     - p2 again
     - -0.554 / -4.5
     - the same paths and slack
   * - p4
     - p2 with each byte product as two half products
     - -0.865 / -13.3
     - Newton ``mul_a`` to ``u_mul.high`` -0.865
   * - p5
     - p4 with the Newton unit as in 5896949
     - -0.307 / -6.1
     - lane 0 ``accumulator`` to ``w2_value`` -0.307, lane 0 ``w1_result``
       to ``u_mtx_bank1`` -0.282
   * - p6
     - p5 without the half products
     - -0.269 / -1.8
     - Newton ``mul_b_high`` to ``u_mul.high`` -0.269
   * - p7
     - p5 again
     - -0.307 / -6.1
     - the same paths and slack
   * - p8
     - p5 at the new outline
     - -0.523 / -114.8
     - lane 0 ``w2_register`` to ``u_regfile.mantissa`` -0.523, 670
       endpoints
   * - p9
     - p8 with four copies of the read select
     - -0.279 / -1.6
     - Newton ``grant`` to ``mul_b_low`` -0.279, lane 1 ``operand_b`` to
       ``partial`` -0.228

Fixes kept
==========

- The term sign is registered with the partials in eight copies, one per half
  partial, and each partial is complemented before its shift with a one added
  at its bottom. In p0 the single ``m2_term.negate`` flop reached its 256
  complement gates through 1.5 ns of buffers.
- Each of the four byte products takes its own copy of A, and each half of B
  its own copy, since the operand bits fanned out to 32 gates each.
- The bank and staging data are taken from the mode result ahead of the
  register accumulate, which only a register destination uses, so the read of
  the old register value is off their path.
- The destination register is decoded in W1 into a one-hot register. In p8 a
  single one-hot bit drove the 32 gates of its word's read through 2.3 ns of
  buffers::

    0.632    0.632 v u_lane0.w2_register[4]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)
    0.398    1.030 v rebuffer14538/X (sg13g2_buf_2)
    ...
    0.277    2.300 v rebuffer14537/X (sg13g2_buf_1)
                                    -0.523   slack (VIOLATED)

  Four copies, one per byte of the read, took lane 0 off the list in p9.

Fixes tried and dropped
=======================

Splitting the Newton unit's 28 x 17 multiplies and copying their operands
moved its worst path between -0.26 and -0.87 ns from one placement to the
next, so the Newton unit stays as it was. Taking the microcode store address
from a register makes a fetched word arrive three cycles after its read and
needs a four-word queue. It broke the sequencer bench's routine-fetch case
(six store reads where at most four are expected), so it was not kept; the
fetch path reached -0.422 ns in p2 and -0.190 ns in p6 and stays a risk.

Result
======

p9 meets the bar at -0.279 ns with 15 failing endpoints, at the outline that
the RTL freeze fixes. The lane bench (1,400,082, 1,400,187 and 1,400,152
checks over three seeds), the Newton, sequencer and formatter benches, and
the twelve bench runs pass on it, at 39.00 cycles per vertex. The worst
group moves between placements, and a small change elsewhere can bring
the Newton multiply or the fetch path back over the bar.
