=============================
Scan and reset netlist checks
=============================

Two checks simulate the routed netlist (``6_final.v``, no power pins) with the
kit's cell models, the bench's SRAM and clock-gate models and no timing.
``make check-scan`` and ``make check-reset`` in ``scripts/netsim.mk`` run them
on ``NETLIST``, which defaults to the flow's final netlist, and leave their
logs and ``report.txt`` under ``build/netsim``. The simulator's command lines
are in ``tools/netsim.mk``.

Scan shift
==========

``scripts/scan_shift.py`` reads the netlist and traces each chain back from
``scan_out[i]`` through buffers, delay cells and inverters to ``scan_in[i]``.
That gives the order of the flops and the inversion at each of them. Every
flop starts at a random value, and the bench runs 64 fabric cycles of
functional traffic with random inputs and both resets high. It then stops
both clocks, raises ``test_mode`` and ``scan_en`` and shifts random bits into
all eight chains for twice the longest chain plus 64 cycles at 40 ns.

For each chain the script finds the delay after which ``scan_out`` repeats
``scan_in`` to the end of the run. It fails when that delay differs from the
chain length in the flow's placement log (``scan chain N: M flops``), when the
pattern never appears, or when ``scan_out`` is unknown after the flush. After
one flush of the longest chain every flop is read. Each must be known and
must hold the bit that its place in the chain gives, and every flop must lie
on a chain.

Reset from unknown flops
========================

``scripts/reset_x.py`` starts the netlist with every flop, latch and SRAM word
unknown. Both reset pins are low from 0 ns and are held for 30 ns, three
cycles of the slower clock, with both clocks running at their nominal
periods. Three runs release the pins together, core first or fabric first,
with 70 ns between them. After the recovery and eight more fabric cycles the
bench sends the packets of ``tests/cases/transform.stim`` and counts the
beats.

.. list-table::
   :header-rows: 1

   * - Output
     - Kind
     - Rule
   * - ``pkt_ready``
     - control
     - 0 before the first clock edge, 0 from the fourth fabric edge until the
       later release, never unknown after it, high within 16 fabric edges of
       the later release and high until the first packet
   * - ``vtx_valid``
     - control
     - 0 before the first clock edge and while ``core_rst_n`` is low, never
       unknown after the release, 0 until the first packet
   * - ``vtx_data``
     - data
     - may be unknown while ``vtx_valid`` is low, fully known in every beat
   * - ``scan_out``
     - test
     - not checked in functional mode

Bit 127 of ``vtx_data`` marks the first beat of a vertex but is read only
with ``vtx_valid``, so it counts as data. Outputs are sampled at the falling
edge of their own clock, and once at 0.65 ns, before any clock edge. Words
sent and no beat seen is a failure too, since the data rule would then have
gone unchecked. The beats are also compared with ``transform.exp`` and the
count of matching beats is reported.

Results
=======

The layout of commit 6b8ff2f (``build/flow3``, 76,104 cells, 8,145 flops)
and the later layout in ``build/flow`` (73,829 cells, 8,735 flops) both
pass::

  chain  expected  measured  inverted  unknown before pattern  unknown after flush
      0       613       613         0                       0                    0
      1      1076      1076         0                       0                    0
      ...
      7      1076      1076         0                       0                    0
  time: netlist 1.3 s, simulation 4.2 s, total 5.5 s
  scan shift: PASS

  run           core release  fabric release  recovery (edges)  words  beats  beats as expected
  together           30.0 ns         30.0 ns                12    744    116                116
  core_first         30.0 ns        100.0 ns                10    744    116                116
  fabric_first      100.0 ns         30.0 ns                10    744    116                116
  time: 9.8 s for 3 runs side by side
  reset: PASS

.. list-table::
   :header-rows: 1

   * - Netlist
     - Chains (measured)
     - Scan check
     - Recovery (fabric edges)
     - Beats as expected
     - Reset check
   * - ``build/flow3``
     - 613, 7 x 1,076
     - 5.5 s
     - 12, 10, 10
     - 116 of 116 in each run
     - 9.8 s, 339 us simulated each
   * - ``build/flow``
     - 613, 2 x 1,161 (chains 1 and 4) and 5 x 1,160
     - 5.7 s
     - 12, 10, 10
     - 116 of 116 in each run
     - 9.9 s

With the seed used here the random start put no unknown into the chains.
Seed 7 with 32 functional cycles left up to 569 unknown bits ahead of the
pattern on chain 1, and a start with every flop unknown left 609 to 1,076 per
chain. Both runs passed.

Bad inputs
==========

``tests/netlist/mutate.py`` writes the bad copies. Swapping the scan inputs
of chain 2, place 500, and chain 5, place 300, fails the scan check::

  FAIL chain 2: traced 876 flops back from scan_out[2] and stopped at port scan_in[5]
  FAIL chain 2: the pattern never appears at scan_out[2], which shows scan_in[5] after 876 cycles
  FAIL chain 5: the pattern never appears at scan_out[5], which shows scan_in[2] after 1276 cycles

Tying the scan enable of ``u_lane0.w2_value[25]`` (chain 3, place 400) low
fails it too::

  FAIL chain 3: the pattern never appears at scan_out[3]
  FAIL 329 flops hold another value than their place in the chain gives, first u_ucode.rdata[14]$_DFFE_PP_ (chain 3, place 402)

For the reset check the reset pin of an output register was tied high. The
first version of the check sampled only at falling clock edges and passed
both ``u_formatter.u_port.vtx_valid`` and ``u_fifo.pkt_ready`` without a
reset. Each of these registers loads a known value from logic that is held
in reset at the first clock edge, 1.3 ns after the start. The sample before
the first clock edge was added for that, and it now fails both::

  FAIL together: pkt_ready, vtx_valid = 0, x at 0.65 ns, before any clock edge, instead of 0, 0
  FAIL together: pkt_ready, vtx_valid = x, 0 at 0.65 ns, before any clock edge, instead of 0, 0

A register without a reset that holds its own value keeps the unknown past
the release. The output count ``u_formatter.u_port.count[0]`` fails every
run::

  FAIL together: vtx_valid unknown after the release at 23143 samples, first at 54.9 ns
  FAIL together: pkt_ready stayed low for a word from 165340.0 ns on
  FAIL together: 426 words sent and no beat seen, so the data rule went unchecked

The fabric handshake state ``u_fifo.u_fabric_handshake.state[1]`` fails two
of the three::

  FAIL together: pkt_ready or vtx_valid unknown after the release at 2012 samples, first at 160.0 ns
  FAIL core_first: pkt_ready or vtx_valid unknown after the release at 2014 samples, first at 210.0 ns

With the fabric pin released first the handshake state is set by its inputs
while the core is still in reset, so that run passes. Only the three
release orders together catch it.

Not checked
===========

No chain of these layouts has an odd inversion. A copy with one buffer on
chain 6 changed to an inverter passes, with chain 6 reported as inverted and
every flop after the inverter holding the inverted bit. The reset check samples once per cycle and does not
see glitches between samples. It covers the power-up reset only. A reset of
one pin during traffic is left to the testbench's reset cases. Capture in
functional mode and timing of the shift are not simulated.

Layout of the RTL freeze
========================

On the layout of 8ff9100 (``build/flow``, 8,735 flops), the scan check
measured chains of 613, 1,161, 1,160, 1,160, 1,161, 1,160, 1,160 and 1,160
flops, equal to the flow's, with no unknown value after the flush. The reset
check passed all three release orders, with recovery in 12, 10 and 10 fabric
edges and 436 of 436 beats as expected in each run.
