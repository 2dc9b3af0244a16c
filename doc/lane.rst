MAC lane
========

A lane (``tnl_lane``) multiplies two operands per cycle, adds the product into
a 64-bit saturating accumulator and, on the last term of a result, scales the
accumulator and writes it to its register file, a bank, the formatter staging,
a flag or the Newton unit. Both lanes take the same controls from the sequencer
in lockstep. The only difference between them is the half of the input buffer
word that they read: a lane uses half ``LANE ^ op_ivb_half``, where half 0 is
bits 31:0. The lane has no stall of its own, since all interlocks are in the
sequencer.

Pipeline
--------

.. list-table:: Lane pipeline
   :header-rows: 1

   * - Stage
     - Work
     - Loaded at the end of the stage
   * - R2
     - register file read, operand select, ``q = eA + eB``
     - multiplier inputs, term controls, block exponent
   * - M1
     - A times each byte of B
     - four partial products
   * - M2
     - shifted sum of the partials, negation for ``op_negate``
     - product register
   * - AC
     - accumulate and saturate to 64 bits
     - accumulator, result controls and ``s`` on the last term
   * - W1
     - scale and round, NSCAN, NWRITE and CLRS, Newton request, release
     - W2 value and exponent, scan register
   * - W2
     - ``sat32``, write-back mode, accumulate into the register
     - register file word, flag

A term enters with ``op_valid``. CLRS (``op_clr_scan``) takes a slot like a term
and acts when it reaches W1, so it clears the scan register after the NSCAN
and NWRITE results issued before it and before those issued after it. A block
exponent load (``op_exp_load``) acts in R2 and leaves nothing in the pipeline.
Only the last term of a result goes on from AC to W1.

The release follows a result through the stages like this. If the last term is
in R2 in cycle ``t``, then ``sb_release`` and ``nt_req`` are asserted in cycle
``t+4`` and the register file is written at the end of ``t+5``. The sequencer
can issue a dependent instruction in ``t+4``, and that instruction reads the
register in R2 in ``t+6``, after the write. The register file is plain flops,
so we need no bypass.

Controls
--------

The sequencer drives the ``op_*`` inputs from registers, aligned in R2 with
the registered bank and buffer read data.

.. list-table:: Operand and destination codes
   :header-rows: 1

   * - Input
     - Code
     - Meaning
   * - ``op_a_kind``
     - 0
     - register ``op_a_reg`` with its exponent
   * -
     - 1, 2, 3
     - ``mtx_rdata``, ``lgt_rdata``, ``scr_rdata``, with the block exponent if
       ``op_a_block_exp`` is set and exponent 0 otherwise
   * -
     - 4
     - input buffer half, exponent 0
   * -
     - 5
     - ONE (mantissa 0x00010000, exponent 0)
   * - ``op_b_kind``
     - 0, 1, 2
     - register ``op_b_reg``, input buffer half, ONE
   * - ``op_dest_type``
     - 0 to 7
     - REG, NEWTON, FMT, FLAG, MTX, LGT, SCR, none
   * - ``op_dest_addr``
     -
     - register number (bits 4:0), bank word (7:0) or staging slot (3:0)

With ``op_exp_load`` the lane takes bits 7:0 of ``lgt_rdata`` for kind 2, of
``scr_rdata`` for kind 3 and of ``mtx_rdata`` otherwise. The unused codes
(``op_a_kind`` 6 and 7, ``op_b_kind`` 3) give a zero operand.

Datapath
--------

The multiplier cuts B into bytes. M1 forms the four 40-bit products of A with
each byte, the top byte signed and the others unsigned, and M2 adds them at
their byte offsets. Each product is the sum of two half products, the upper
half of A (signed) and the lower half (unsigned) times the byte. The operand
registers are duplicated so that no operand bit drives more than one half
product (four copies of A, two of B). A negated term is handled in M2 as well.
Each partial is complemented before it is shifted, and a one is added at the
bottom of every partial (``2^0 + 2^8 + 2^16 + 2^24``), which gives ``-p``
without any logic in the accumulate loop. ``-p`` cannot overflow, because
``|p| <= 2^62``. The term sign is registered with the partials in eight copies,
one per half partial, since a single flop driving all complement gates was
slow in the placed block.

AC adds the product to the accumulator, or to zero for ``op_first``, in 65 bits
and saturates the sum to the 64-bit range. The loop is a single adder and a
saturation multiplexer.

W1 scales the accumulator by ``2^-s``. For NWRITE ``s = scan - 31`` is formed
in W1 from the scan register. For KEEP ``s = 16``, and for every other mode
``s = 16 - q``, both prepared in AC. The shifter covers three ranges:

* ``s >= 63`` gives 0.
* ``1 <= s <= 62`` uses ``floor(acc / 2^(s-1))``, adds one and halves. This is
  the same as ``(acc + 2^(s-1)) >> s`` and needs only an incrementer after the
  shifter. For example, with ``s = 16``, 0x18000 rounds to 2 and -0x8000 rounds
  to 0.
* ``s <= 0`` shifts left by ``-s`` and saturates to the 64-bit range when
  ``nbits(acc) - s > 63`` and ``acc`` is not zero. For example,
  ``acc = -1`` gives -2^63 at ``s = -63`` and saturates to -2^63 at ``s = -64``.

NSCAN uses the same leading-bit counter for ``nbits(acc)``. W1 also
replaces the value by ``q`` clamped for EXPW, and by 0 for NWRITE with an empty
scan register. It prepares the exponent to be written (``q`` clamped for KEEP,
``q + scan - 47`` clamped for NWRITE, 0 otherwise). W2 saturates the 64-bit
value to 32 bits, applies MAX0, CLAMP01 or MASKF, and adds the old register
mantissa for ``op_accumulate``.

Register file
-------------

The register file holds 32 words of a 32-bit mantissa and an 8-bit exponent in
flops without reset, so a program must write a register before reading it.
Each word loads only when written, which lets synthesis gate its clock.

.. list-table:: Register file ports
   :header-rows: 1

   * - Port
     - Stage
     - Address
     - Data
   * - read A
     - R2
     - ``op_a_reg``
     - mantissa, exponent
   * - read B
     - R2
     - ``op_b_reg``
     - mantissa, exponent
   * - read C
     - W2
     - destination register, one-hot from W1
     - mantissa, for ``op_accumulate``
   * - write
     - W2
     - destination register, one-hot from W1
     - mode result
   * - Newton write
     - any cycle with ``nt_rsp_valid``
     - ``nt_rsp_dest``
     - ``nt_rsp_mant``, ``nt_rsp_exp``

The destination register is decoded in W1 into a one-hot register
(``w2_register``), which selects the word for the W2 write, and four copies of
it select one byte each of read C, so neither starts from an address decoder. The sequencer never lets both write
ports hit one word in the same cycle. If they did, the W2 write would win.

Flags and scan register
-----------------------

.. list-table:: Lane state outside the register file
   :header-rows: 1

   * - Register
     - Bits
     - Reset
     - Written
     - Read
   * - ``block_exponent``
     - 8
     - 0
     - R2, ``op_exp_load``
     - R2, bank A operand with ``op_a_block_exp``
   * - ``scan_length``
     - 6
     - 0
     - W1, NSCAN (maximum with ``nbits``), CLRS (cleared)
     - W1, NWRITE
   * - ``flags``
     - 2
     - 0
     - W2, FLAG destination
     - W2, MASKF

Because the scan register is only used in W1 and the flags only in W2, both
follow issue order without any check. A FLAG result directly followed by a
MASKF result sees the new flag, and an NWRITE directly after the last NSCAN
sees the final maximum.

A FLAG result sets ``flags[op_fsel]`` to ``m >= 0`` in MAX0 and to ``m > 0`` in
all other modes, where ``m`` is ``sat32`` of the value scaled for the mode,
before clamping or masking.

Write-back
----------

.. list-table:: Destinations
   :header-rows: 1

   * - Destination
     - W1
     - W2
   * - REG
     - ``sb_release`` with the register number
     - register file write of mantissa and exponent
   * - NEWTON
     - ``nt_req`` with ``nt_x`` (the accumulator), ``nt_q``, ``nt_op`` and
       ``nt_dest``
     -
   * - FMT
     -
     - ``fmt_we``, slot ``op_dest_addr[3:0]``, mantissa
   * - FLAG
     -
     - flag write
   * - MTX, LGT, SCR
     -
     - ``bank_we``, ``bank_sel`` 0, 1 or 2, ``bank_addr``, mantissa
   * - none
     -
     -

The W1 outputs are registers. The W2 outputs are decoded from the W2 registers
and reach the bank ports and the staging registers in the same cycle. The bank
and staging data are taken before the register accumulate, which only a REG
destination uses, so the read C path is not part of their timing.

A few combinations are not defined by the instruction set, and the lane handles
them as follows. NSCAN writes nothing and gives no release whatever the
destination, but a NEWTON destination still sends its request. ``op_accumulate``
has no effect outside a REG destination in SAT, MAX0, CLAMP01 or MASKF. Bank
and staging destinations take only the mantissa of KEEP and NWRITE.

``active`` is asserted while any stage holds work. That covers an
``op_valid``, ``op_exp_load`` or ``op_clr_scan`` request in R2, a term or CLRS
in M1 to AC, a result or CLRS in W1, and a write in W2.

Timing and size
---------------

We synthesized one lane at 7.142 ns in the slow corner (1.08 V, 125 C), with
1.0 ns input delay and 2.0 ns output delay at its pins. The default build meets
the clock with 0.08 ns to spare by the synthesis layout estimate, because area
recovery lengthens every stage up to the clock. A build for speed reaches a
6.03 ns period by the same estimate. The stage arrivals below are from timing
with ideal clocks and fan-out wire loads, clock-to-output included.

.. list-table:: Stage arrival in ns
   :header-rows: 1

   * - Stage
     - Default build
     - Speed build
   * - R2 (from the ``op_*`` inputs)
     - 6.18
     - 6.07
   * - M1
     - 7.06
     - 6.96
   * - M2
     - 6.91
     - 6.22
   * - AC
     - 6.87
     - 4.30
   * - W1
     - 7.05
     - 6.49
   * - W2 to the register file
     - 5.43
     - 5.16
   * - W2 to the bank and staging ports
     - 4.36
     - 4.26

The accumulate loop runs from the accumulator and the ``op_first`` bit through
the 65-bit adder and the overflow test to the saturation multiplexer. It cannot
be pipelined, so it has a budget of 5.5 ns of logic, which leaves the rest of
the period for clock skew and wires. The speed build closes it at 4.30 ns.
Without a bound, synthesis lets it grow to 6.87 ns to save area. A 5.5 ns
maximum delay into the accumulator brings it down to 5.38 ns for 32 more
cells, so the block constraints must carry that bound.

.. list-table:: Cells of one lane (hierarchy kept)
   :header-rows: 1

   * - Module
     - Cells
     - Area (um2)
   * - ``tnl_lane_regfile``
     - 8,293
     - 132,104
   * - ``tnl_lane_multiplier``
     - 5,873
     - 64,986
   * - ``tnl_lane_shifter``
     - 1,814
     - 16,625
   * - ``tnl_lane_writeback``
     - 584
     - 5,491
   * - ``tnl_lane`` (pipeline, accumulator, control)
     - 2,226
     - 35,096
   * - Total
     - 18,790
     - 254,303

The lane has 1,873 flops, 1,280 of them in the register file, and the flat
build has 18,960 cells. The W2 read port takes 624 cells (7,776 um2) of the
register file.

These figures are from the lane as first written. The copies of the operand,
sign and destination registers that the placed block needed (Datapath and
Register file above) bring a lane to about 18,150 cells in the block's flat
synthesis, against 17,750 before them.

Unit bench
----------

``tests/lane/run.sh`` builds ``tb_lane`` in Verilator and runs it for three
seeds (``LANE=0`` selects the other half of the buffer word). The bench acts as
the sequencer, with a scoreboard that reads a register two cycles after its
release and answers Newton requests after 1 to 20 cycles with random values.
Every cycle it compares the releases, Newton requests, register file writes,
bank, staging and flag writes and ``active`` with ``lane_reference_pkg``. The
reference computes the write-back rules in 128-bit integers. At the end it
compares the register file, flags and scan register.

The bench first loads all registers through KEEP and then runs directed cases:

* accumulator saturation both ways, and recovery from saturation
* ``s`` from 56 to 66 on a full accumulator
* left shifts of 0 to 238 places on small and extreme values
* rounding ties at ``s`` of 1, 16 and 40
* 16 NSCAN results followed by 16 NWRITE results, and CLRS between neighbours
* FLAG and MASKF
* KEEP and EXPW with ``q`` clamped at both ends
* CLAMP01
* accumulate with 32-bit saturation

After that, 200,000 cycles of random results follow, with gaps, block
exponents and CLRS between them.

.. list-table:: Bench results, lane 1
   :header-rows: 1

   * - Seed
     - Cycles
     - Results
     - Checks passed
     - Failed
   * - 1
     - 200,007
     - 43,281
     - 1,400,082
     - 0
   * - 2
     - 200,022
     - 42,802
     - 1,400,187
     - 0
   * - 3
     - 200,017
     - 42,759
     - 1,400,152
     - 0
