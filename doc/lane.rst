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
register in R2 in ``t+6``, after the write. The W2 write goes straight into the
flops, so it needs no bypass. Newton results are written later and read from
where they wait (see Register file).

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
half of A (signed) and the lower half (unsigned) times the byte. A and B are
held in one register each, so an operand bit drives every half product that
uses it. A negated term is handled in M2 as well.
Each partial is complemented before it is shifted, and a one is added at the
bottom of every partial (``2^0 + 2^8 + 2^16 + 2^24``), which gives ``-p``
without any logic in the accumulate loop. ``-p`` cannot overflow, because
``|p| <= 2^62``. The term sign is registered once with the partials and drives
all complement gates.

AC adds the product to the accumulator, or to zero for ``op_first``, in 65 bits
and saturates the sum to the 64-bit range. The loop is a single adder and a
saturation multiplexer.

W1 scales the accumulator by ``2^-s``. For NWRITE ``s = scan - 31`` is kept
in a register of its own (``scan_shift``), which loads ``nbits - 31`` in the
cycle in which the scan register loads ``nbits`` and is -31 when that is 0,
so the shifter's amount starts at a flop. For KEEP ``s = 16``, and for every other mode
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

The register file (``tnl_lane_regfile``) holds ``REGISTERS`` words of a 32-bit
mantissa and an 8-bit exponent in flops without reset, so a program must write
a register before reading it. ``REGISTERS`` is a parameter of ``tnl_lane`` from
1 to 32, 32 by default, and register numbers stay 5 bits wide. A word at or
above ``REGISTERS`` reads as zero, mantissa and exponent, and ignores both the
W2 write and Newton results. Its release and Newton request go out as for any
other register. Each word loads only when written, which lets synthesis gate
its clock. Reset clears the park described below, but not the words.

The W2 write and the Newton results share one write port. A second port would
put a 2:1 multiplexer in front of every flop, about 3,250 cells per lane.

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
     - ``w2_register``
     - mantissa, for ``op_accumulate``
   * - write
     - W2
     - ``w2_register``
     - mode result
   * -
     - any cycle without a W2 write
     - oldest parked result
     - parked result
   * - Newton result
     - any cycle with ``nt_rsp_valid``
     - ``nt_rsp_dest``
     - ``nt_rsp_mant``, ``nt_rsp_exp``, into the park

The destination register is decoded in W1 into a one-hot register
(``w2_register``), which selects both the word that W2 writes and the word that
read C returns, so neither starts from an address decoder.

A Newton result is parked at the end of the cycle ``r`` in which it arrives. It
is written into its word in a later cycle in which W2 writes no register, the
oldest parked result first. Until then reads A, B and C take it from the park
instead of the word. Every read therefore gives exactly what a file that wrote
the result at the end of ``r`` would give, which is how the two write ports of
release 1.0 behaved. The sequencer releases the register in ``r``, and the
first reader reads it in R2 at ``r+2``, so a result written in ``r+1`` would
need no bypass. Behind a run of register writes, though, a result can wait for
many cycles.

Two rules keep the park in program order:

* A W2 write to a word cancels a parked result for that word.
* A newer result for a word cancels the parked one and is parked itself.

A result that arrives in the cycle in which W2 writes its own word is dropped,
because the W2 write won in that case in release 1.0 too. The sequencer never
lets this happen.

A W2 write that meets a parked result for its word is always the younger of
the two. A register is pending in the
scoreboard from the issue of a NEWTON result's last term until its response, and
the first term of a REG result waits while its destination is pending. A REG
result for that register issues in ``r`` at the earliest and writes in W2 at
``r+7``. A REG result ahead of the NEWTON result keeps the register pending
until its release in W1 and writes one cycle later, before the NEWTON result's
first term can issue.

Two park slots are enough. The sequencer lets at
most two Newton operations per lane be in flight, counted from the issue of the
last term to the response. The W2 slot of a Newton result writes no register,
so it is a free cycle for the park, and it comes no later than the response,
since the Newton unit answers one cycle after the request at the earliest (10
cycles in practice). Now take any run of cycles from ``s`` to ``t``. A result
arriving in it whose own W2 slot lies after ``s`` brings a free cycle within
the run. Every other result arriving in it belongs to an operation that was
issued before ``s`` and answered at ``s`` or later, and there are at most two of
these. The park, which loses one result in every free cycle, never holds more
than two.

The worst case is two Newton results followed by a single-term REG result in
every cycle. Both results park and stay there until the writes stop. A third
Newton result can issue only in the cycle of the first response, and its free
W2 slot writes the oldest parked result long before its own response arrives.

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
and reach the bank ports and the formatter staging port in the same cycle. The bank
and staging data are taken before the register accumulate, which only a REG
destination uses, so the read C path is not part of their timing.

A few combinations are not defined by the instruction set, and the lane handles
them as follows. NSCAN writes nothing and gives no release whatever the
destination, but a NEWTON destination still sends its request. ``op_accumulate``
has no effect outside a REG destination in SAT, MAX0, CLAMP01 or MASKF. Bank
and staging destinations take only the mantissa of KEEP and NWRITE.

``active`` is asserted while any stage holds work. That covers an
``op_valid``, ``op_exp_load`` or ``op_clr_scan`` request in R2, a term or CLRS
in M1 to AC, a result or CLRS in W1, a write in W2 and a parked Newton result.

Timing and size
---------------

The figures below are from the synthesis of the whole block (``make synth``) at
7.142 ns in the slow corner (1.08 V, 125 C). The block has 53,549 cells, 868,920
um2 of standard cells and 8,394 flops, against 58,974 cells, 929,667 um2 and
8,736 flops in release 1.0. Lane 0 has 15,366 cells and lane 1 15,537. The table
splits lane 0 by giving each gate to the registers that it feeds most, so the
read multiplexers of A and B count with the operand registers.

.. list-table:: Cells of lane 0
   :header-rows: 1

   * - Part
     - Cells
     - Area (um2)
     - Flops
     - Cells in 1.0
     - Area in 1.0
   * - register file, park and write port
     - 3,493
     - 93,349
     - 1,372
     - 6,180
     - 111,854
   * - operand registers, read A and B
     - 2,403
     - 27,267
     - 64
     - 2,418
     - 32,630
   * - ``tnl_lane_multiplier``
     - 5,674
     - 64,867
     - 225
     - 5,656
     - 64,919
   * - rest of the pipeline, ``w2_register``
     - 3,796
     - 49,545
     - 336
     - 3,846
     - 55,757
   * - Total
     - 15,366
     - 235,028
     - 1,997
     - 18,100
     - 265,159

The park adds 92 flops per lane, and the single operand, sign and select
registers save 263.

The stage arrivals below are the latest endpoint of each stage in the block's
timing with fan-out wire loads and ideal clocks, clock-to-output included. The
endpoints need their data at 6.2 to 6.7 ns in this timing.

.. list-table:: Stage arrival in ns, lane 0 and lane 1
   :header-rows: 1

   * - Stage
     - Now
     - Release 1.0
   * - R2 (from the sequencer's ``op_*`` registers)
     - 4.63, 4.73
     - 4.01, 4.16
   * - M1
     - 7.51, 7.52
     - 7.73, 7.61
   * - M2
     - 7.38, 7.26
     - 7.81, 7.36
   * - AC
     - 5.27, 5.22
     - 5.31, 5.38
   * - W1
     - 7.49, 7.16
     - 7.80, 7.46
   * - W2 to the register file
     - 8.25, 9.32
     - 6.69, 6.86

R2 is 0.6 ns later. Its latest path runs from the operand kind through the
select of A, which now has the park as one more source. Every bit of
the write data now drives the 32 flops of its column directly, and synthesis
leaves the buffers of these 40 nets per lane to layout. In this timing the
unbuffered net adds 1.9 ns to the W2 path, which reaches it at 6.32 and 7.40 ns.
The layout estimate of synthesis counts those buffers as built and finds the
clock met with 0.10 ns to spare (0.009 ns in release 1.0). Its latest path is
lane 0's M1, from ``operand_b`` to the partial products.

Release 1.0 carried four copies of A, two of B, eight of the term sign and four
of the read C select because its placed block needed them (Placement bar, Fixes
kept). There a single sign flop reached its complement gates through 1.5 ns of
buffers, and a single one-hot bit reached the 32 gates of its word's read
through 2.3 ns. Synthesis does not see this, so only placement can show whether
the single registers close. The copies are the known fix.

The accumulate loop runs from the accumulator and the ``op_first`` bit through
the 65-bit adder and the overflow test to the saturation multiplexer. It cannot
be pipelined, so it has a budget of 5.5 ns of logic, which leaves the rest of
the period for clock skew and wires. In a synthesis of the lane alone, a build
for speed closed it at 4.30 ns, and without a bound synthesis let it grow to
6.87 ns to save area. The block constraints therefore carry a 5.5 ns maximum
delay into the accumulator.

Unit bench
----------

``tests/lane/run.sh`` builds ``tb_lane`` in Verilator for both lanes with 32
and with 20 registers and runs each build for three seeds (``LANE`` and
``REGISTERS`` pick one build). The 12 runs take about two minutes. The bench
acts as the sequencer, with a scoreboard that reads a register two cycles after
its release, or one cycle after its Newton response, and answers Newton
requests after 1 to 20 cycles with random values. Every cycle it compares the
releases, Newton requests, W2 register writes, bank, staging and flag writes
and ``active`` with ``lane_reference_pkg``. The reference computes the
write-back rules in 128-bit integers. At the end it compares the register file,
flags and scan register.

Two more models check the register file in every cycle. One is the file of
release 1.0, in which both writes land at the end of the cycle and the W2 write
wins, and every read A, B and C must equal it. The other applies the park rules
above to the responses and W2 writes and must agree with the valid slots and
their registers in order. More than two parked results fail as an overflow.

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
* Newton results behind runs of back-to-back register writes, with responses
  after 2, 3, 5, 8, 13 and 20 cycles. These cases read parked registers from
  one cycle after arrival on, park a newer result for a parked register,
  accumulate into a parked register, keep the park full with a new pair of
  Newton results at every pair of responses, and issue three Newton results in
  a row.
* responses that arrive in the W2 cycle of a write to their own register, which
  the sequencer never allows

After that, 200,000 cycles of random results follow, with gaps, block
exponents and CLRS between them. With 20 registers, about three eighths of
the random register numbers fall on the missing words.

.. list-table:: Bench results, both lanes
   :header-rows: 1

   * - Registers
     - Seed
     - Cycles
     - Results
     - Checks passed
     - Failed
   * - 32
     - 1
     - 200,006
     - 44,338
     - 2,014,452
     - 0
   * - 32
     - 2
     - 200,016
     - 43,795
     - 2,014,479
     - 0
   * - 32
     - 3
     - 200,009
     - 43,733
     - 2,014,259
     - 0
   * - 20
     - 1
     - 200,018
     - 44,353
     - 2,014,608
     - 0
   * - 20
     - 2
     - 200,014
     - 43,823
     - 2,014,502
     - 0
   * - 20
     - 3
     - 200,009
     - 43,739
     - 2,014,311
     - 0

Lane 0 and lane 1 give the same counts, because the stimulus does not depend on
the lane. With 32 registers and seed 1, the park held two results in 411
cycles. Reads found their register parked 804 times one cycle after arrival,
152 times after two, 144 after three and 373 times later. Six accumulates read
a parked register, six W2 writes and six newer results cancelled a parked one,
and eight responses met the W2 write of their register.

Each fault below was put into a copy of the lane or the bench and run for lane
1 and seed 1, with 32 registers unless noted.

.. list-table:: Planted faults
   :header-rows: 1

   * - Fault
     - Checks failed
     - First message
   * - read A without the park bypass
     - 143
     - read A of r7 gives fffffffe e-32, expected 00000003 e-12
   * - read C without the park bypass
     - 17
     - register write 1 r14 fedcb970 e0, expected 1 r14 fffdade3 e0
   * - W2 write does not cancel a parked result
     - 50
     - active 1, expected 0
   * - newer result does not cancel a parked one
     - 31
     - read A of r14 gives d8ee948b e-8, expected fffdaf0b e-9
   * - result kept when W2 writes its register in the same cycle
     - 69
     - active 1, expected 0
   * - one park slot
     - 254
     - read B of r14 gives fedcba98 e-100, expected d8ee948b e-8
   * - results for missing words parked (24 registers)
     - 21
     - park 01 r24 r24, expected 00 r0 r0
   * - parked result left out of ``active``
     - 31
     - active 0, expected 1
   * - bench allows three Newton operations in flight
     - 37
     - park overflow, 3 results parked
