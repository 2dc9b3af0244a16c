========================================
Power-up of the bench from random starts
========================================

Under Verilator's random initial values (``+verilator+rand+reset+2``) every
bench run stopped at the second core edge of the power-up reset at seeds 14
and 16, while seeds 1 to 13 and 15 passed::

  tnl_tb: test workload, core period 7.142 ns, fabric period 10.000 ns, phases 3.964 and 8.960 ns
  tnl_tb: core cycle 1, time 14677
  BENCH FAIL workload: vtx_valid high during a core reset

Cause
=====

The bench held both reset pins low from time zero and did not judge the first
edge of each clock. A simulator acts on ``always_ff @(posedge clk or negedge
rst_n)`` only at an event, and a net that is low from time zero has none. We
traced seed 14 with monitors bound into a copy of the build:

.. list-table::
   :header-rows: 1

   * - Time (ns)
     - Event
   * - 0
     - ``u_core_rst_sync`` starts with both stages at 0, so ``core_rst_sync_n``
       is low with no falling edge. The clock control's enables start at
       ``00111``, so ``cg_en_formatter`` and the latch of ``u_cg_formatter``
       are 0. The formatter port starts with ``vtx_valid``, ``offered``,
       ``held`` and ``in_flight`` at 1 and ``count`` at 2.
       ``u_fabric_rst_sync`` starts with its second stage at 1, and
       ``pkt_ready`` is 1.
   * - 7.535
     - First core edge. The clock control runs on the free clock and takes
       its reset branch, so every enable goes to 1. The formatter's gated
       clock stays low. Not judged.
   * - 11.106
     - ``core_clk`` falls and the gate's latch takes the enable.
   * - 13.960
     - First fabric edge. The fabric synchronizer's second stage falls, and
       its output clears ``pkt_ready`` through the asynchronous clear. The
       bench sampled 1 at this edge, which it did not judge.
   * - 14.677
     - Second core edge. The formatter's first gated edge clears
       ``vtx_valid``, but the bench samples the old 1 at the same edge and
       fails.

Seed 16 is the same (enables ``01011``, ``vtx_valid``, ``offered`` and
``in_flight`` at 1, failure at the second core edge, 13.606 ns). There the first stage of the core synchronizer fell at time 0, so
the pin variable must have started at 1 before the bench drove it low. The
second stage was already 0, and no edge went further.

The RTL is not at fault. Every output of ``moraine_tnl`` was checked for
how it behaves with the pin low:

.. list-table::
   :header-rows: 1

   * - Port
     - Driven by
     - With the pin low
   * - ``vtx_valid``
     - register in ``tnl_formatter_port`` on ``clk_formatter``
     - asynchronous clear from ``core_rst_sync_n``, which both stages of
       ``u_core_rst_sync`` clear asynchronously from ``core_rst_n``
       (``test_mode`` passes the pin itself)
   * - ``pkt_ready``
     - register in ``tnl_fifo`` on ``fabric_clk``
     - asynchronous clear from ``fabric_rst_sync_n``, built the same way
       from ``fabric_rst_n``
   * - ``vtx_data``
     - register in ``tnl_formatter_port``, no reset
     - data only, meaningful only with ``vtx_valid`` high
   * - ``scan_out``
     - constant 0 in the RTL, the chain outputs in the layout
     - not used in functional mode

In silicon the level on the pins clears both valid outputs with no clock
edge, whatever the flops and the gates start at. The failure came from the
bench's model of power-up.

Fix
===

Pins that go low before the first clock edge are not enough. That clears
both stages of each synchronizer by an event, but a second stage that starts
at 0 does not change, so still no edge reaches the units. With this sequence
and the new checks, seeds 7, 14 and 16 failed every run::

  tnl_tb: core cycle 0, time 1010
  BENCH FAIL workload: vtx_valid high 10 ps after core_rst_n fell

The bench now starts both pins high. After the second rising edge of each
clock both synchronizer outputs are high, and the pins then fall together
away from the clock edges. Both outputs fall with them and clear every flop
of the engine at once. ``checking`` is raised just before the fall, and the
first-edge exemptions for ``vtx_valid`` and ``pkt_ready`` are gone. Two new
checks require ``vtx_valid`` and ``pkt_ready`` to be low 10 ps after their
own pin falls, before any clock edge, at power-up and at every later reset.
The engine runs from its random start for those two edges and may write random
data into the memories, which start random anyway. The release that follows
is unchanged.

``tests/seeds/run.sh`` builds the bench with the sign-off's files and options
and ``--x-initial unique`` and runs all twelve runs at each seed given.
``make bench-seeds`` runs seeds 1 to 16, and CI runs 14 and 16 (24 runs,
19 s with the build).

Results
=======

``make bench-seeds`` took 58 s, build included. Before is the bench with the
old power-up, run by the same script. Times are seconds for each run.

.. list-table::
   :header-rows: 1

   * - Seed
     - Before
     - workload
     - throughput
     - idle
     - transform
     - config
     - stack
     - exponents
     - edges
     - backpressure
     - reset_core
     - reset_fabric
     - reset_both
   * - 1
     - 12 pass
     - pass 0.3
     - pass 0.3
     - pass 0.0
     - pass 0.1
     - pass 0.1
     - pass 0.3
     - pass 0.2
     - pass 0.1
     - pass 0.2
     - pass 0.3
     - pass 0.4
     - pass 0.2
   * - 2
     - 12 pass
     - pass 0.3
     - pass 0.2
     - pass 0.0
     - pass 0.2
     - pass 0.2
     - pass 0.2
     - pass 0.1
     - pass 0.1
     - pass 0.1
     - pass 0.2
     - pass 0.5
     - pass 0.2
   * - 3
     - 12 pass
     - pass 0.2
     - pass 0.1
     - pass 0.0
     - pass 0.2
     - pass 0.2
     - pass 0.2
     - pass 0.1
     - pass 0.0
     - pass 0.1
     - pass 0.2
     - pass 0.7
     - pass 0.3
   * - 4
     - 12 pass
     - pass 0.3
     - pass 0.2
     - pass 0.0
     - pass 0.2
     - pass 0.2
     - pass 0.3
     - pass 0.1
     - pass 0.1
     - pass 0.2
     - pass 0.3
     - pass 0.7
     - pass 0.3
   * - 5
     - 12 pass
     - pass 0.3
     - pass 0.3
     - pass 0.0
     - pass 0.3
     - pass 0.1
     - pass 0.2
     - pass 0.1
     - pass 0.1
     - pass 0.1
     - pass 0.2
     - pass 0.7
     - pass 0.3
   * - 6
     - 12 pass
     - pass 0.2
     - pass 0.1
     - pass 0.0
     - pass 0.2
     - pass 0.1
     - pass 0.2
     - pass 0.1
     - pass 0.1
     - pass 0.1
     - pass 0.3
     - pass 0.7
     - pass 0.3
   * - 7
     - 12 pass
     - pass 0.3
     - pass 0.2
     - pass 0.0
     - pass 0.2
     - pass 0.2
     - pass 0.2
     - pass 0.1
     - pass 0.1
     - pass 0.1
     - pass 0.3
     - pass 0.4
     - pass 0.2
   * - 8
     - 12 pass
     - pass 0.3
     - pass 0.2
     - pass 0.0
     - pass 0.3
     - pass 0.1
     - pass 0.2
     - pass 0.1
     - pass 0.1
     - pass 0.1
     - pass 0.3
     - pass 0.4
     - pass 0.3
   * - 9
     - 12 pass
     - pass 0.2
     - pass 0.2
     - pass 0.0
     - pass 0.2
     - pass 0.2
     - pass 0.3
     - pass 0.1
     - pass 0.1
     - pass 0.2
     - pass 0.3
     - pass 0.7
     - pass 0.3
   * - 10
     - 12 pass
     - pass 0.3
     - pass 0.2
     - pass 0.0
     - pass 0.2
     - pass 0.1
     - pass 0.3
     - pass 0.1
     - pass 0.1
     - pass 0.1
     - pass 0.3
     - pass 0.7
     - pass 0.3
   * - 11
     - 12 pass
     - pass 0.3
     - pass 0.2
     - pass 0.1
     - pass 0.3
     - pass 0.2
     - pass 0.3
     - pass 0.1
     - pass 0.1
     - pass 0.1
     - pass 0.3
     - pass 0.6
     - pass 0.2
   * - 12
     - 12 pass
     - pass 0.2
     - pass 0.1
     - pass 0.0
     - pass 0.2
     - pass 0.2
     - pass 0.3
     - pass 0.1
     - pass 0.1
     - pass 0.1
     - pass 0.3
     - pass 0.7
     - pass 0.2
   * - 13
     - 12 pass
     - pass 0.3
     - pass 0.2
     - pass 0.0
     - pass 0.1
     - pass 0.1
     - pass 0.2
     - pass 0.0
     - pass 0.0
     - pass 0.1
     - pass 0.2
     - pass 0.4
     - pass 0.3
   * - 14
     - 12 fail
     - pass 0.2
     - pass 0.2
     - pass 0.0
     - pass 0.1
     - pass 0.1
     - pass 0.1
     - pass 0.0
     - pass 0.0
     - pass 0.1
     - pass 0.2
     - pass 0.4
     - pass 0.2
   * - 15
     - 12 pass
     - pass 0.3
     - pass 0.2
     - pass 0.0
     - pass 0.2
     - pass 0.2
     - pass 0.3
     - pass 0.1
     - pass 0.1
     - pass 0.1
     - pass 0.3
     - pass 0.6
     - pass 0.2
   * - 16
     - 12 fail
     - pass 0.2
     - pass 0.1
     - pass 0.0
     - pass 0.1
     - pass 0.1
     - pass 0.2
     - pass 0.1
     - pass 0.0
     - pass 0.1
     - pass 0.3
     - pass 0.6
     - pass 0.2

Fed the old bench, the script fails at seed 14 with ``0 passed, 12 failed``,
every run on ``vtx_valid high during a core reset``. A run cut by the time
limit (``LIMIT=0.05``) fails as ``timed out after 0.05 s``.

Two faults were planted in copies of the RTL, each a valid register that
clears only at a clock edge. Over seeds 1 to 4:

.. list-table::
   :header-rows: 1

   * - Fault
     - Old bench
     - New bench
   * - ``vtx_valid`` in ``tnl_formatter_port``
     - ``test=reset_core`` fails at every seed, every run at seed 2
     - ``test=reset_core`` fails at every seed, ``vtx_valid high 10 ps
       after core_rst_n fell``
   * - ``pkt_ready`` in ``tnl_fifo``
     - the three reset runs fail at every seed
     - the three reset runs fail at every seed, ``pkt_ready high 10 ps
       after fabric_rst_n fell``

Over seeds 1 to 16 the ``vtx_valid`` fault fails every run at seeds 5, 9 and
16 with the new bench, and at 2, 6, 14 and 16 with the old one (which fails
14 and 16 without it). ``test=reset_core`` fails at every seed with both.

Sign-off lock, design and bench (``--only lock,design,bench``) pass before
and after with 14 of 14 and 16 of 16 items, and ``bench_cycles`` stays at
47,027. The other runs' cycle counts move by up to 4, since the release now
falls at other clock phases. ``gen_cases.py`` writes every case file
byte-identical.

Not checked
===========

Gate-level simulation, mutants and coverage were not run with the new
bench. Gate-level simulation from random starts is subject to the same event
rule, so the old bench could have failed there at an unlucky start. The bench
still does not simulate a power-up with both pins low from time zero, and a
valid register that clears only at a clock edge is caught at power-up only
when the random start leaves it high at the fall. ``scan_out`` is not
checked, since the netlist's chain outputs carry flop values in functional
mode.
