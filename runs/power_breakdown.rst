========================================================
Power breakdown of releases 1.1 and 1.2 by kind and unit
========================================================

``make power-breakdown`` splits the power of the three own runs (idle,
transform-only and the eight-light workload, typical corner, the routed
netlist with its extracted SPEF and the activity that ``make check-power``
uses) by instance. Each instance gets a kind from the clock network, walked
from the ``core_clk`` and ``fabric_clk`` ports, and a unit from its name or,
for the unnamed logic and buffers that synthesis and layout leave, from the
register or macro that it feeds (clock buffers take the unit of their gate).
The decoder's write paths into the banks and buffers therefore count under
memories, with the read-capture registers at the macros.

An SRAM's clock pin costs 0.31 pJ for each rise with the macro off (the kit's
Liberty, read enable high), and the idle run holds every macro off. The clock
pin's share in the other runs is the idle figure times the share of cycles
without an access, and the rest of the macro's power is access.

Release 1.1 is the build of ``make signoff`` on dda6059 (release 1.1.1, the
same layout as 1.1). Release 1.2 is the layout of 7031e2b (RTL of 9b6c525),
judged on the trial build of that commit, whose final DEF the clean-checkout
run of 7031e2b rebuilt byte for byte.

By kind
=======

Milliwatts at the typical corner.

.. list-table::
   :header-rows: 1

   * - Kind
     - Idle 1.1
     - Idle 1.2
     - Transform 1.1
     - Transform 1.2
     - Workload 1.1
     - Workload 1.2
   * - core clock buffers above the root gates
     - 4.321
     - 1.302
     - 4.321
     - 1.302
     - 4.321
     - 1.302
   * - fabric clock buffers above the entry gates
     - 0.463
     - 0.387
     - 0.463
     - 0.387
     - 0.463
     - 0.387
   * - unit root gates
     - 0.013
     - 0.013
     - 0.016
     - 0.016
     - 0.035
     - 0.039
   * - trees below the root gates
     - 0.000
     - 0.000
     - 0.808
     - 0.550
     - 6.398
     - 4.366
   * - leaf gates (inferred, FIFO entries)
     - 0.149
     - 0.146
     - 0.403
     - 0.410
     - 1.926
     - 2.036
   * - trees below the leaf gates
     - 0.001
     - 0.000
     - 0.349
     - 0.240
     - 1.755
     - 1.255
   * - flops
     - 0.739
     - 0.734
     - 3.013
     - 2.644
     - 13.805
     - 11.116
   * - other logic
     - 0.006
     - 0.006
     - 2.020
     - 1.610
     - 12.305
     - 8.480
   * - SRAM clock pins, cycles without access
     - 0.463
     - 0.463
     - 0.448
     - 0.448
     - 0.433
     - 0.433
   * - SRAM accesses
     - 0.001
     - 0.001
     - 2.108
     - 2.108
     - 3.256
     - 3.256
   * - total
     - 6.157
     - 3.053
     - 13.950
     - 9.716
     - 44.698
     - 32.671

By unit
=======

"Clock root" holds the buffers of both clocks above any gate.

.. list-table::
   :header-rows: 1

   * - Unit
     - Idle 1.1
     - Idle 1.2
     - Transform 1.1
     - Transform 1.2
     - Workload 1.1
     - Workload 1.2
   * - clock root
     - 4.785
     - 1.689
     - 4.785
     - 1.689
     - 4.785
     - 1.689
   * - decoder
     - 0.003
     - 0.003
     - 0.226
     - 0.214
     - 0.020
     - 0.017
   * - FIFO
     - 0.540
     - 0.538
     - 0.587
     - 0.585
     - 0.540
     - 0.538
   * - sequencer
     - 0.125
     - 0.123
     - 0.635
     - 0.587
     - 3.699
     - 3.364
   * - lane 0
     - 0.005
     - 0.005
     - 1.449
     - 1.308
     - 8.372
     - 7.401
   * - lane 1
     - 0.005
     - 0.005
     - 1.377
     - 1.288
     - 7.659
     - 7.103
   * - Newton unit
     - 0.004
     - 0.004
     - 1.518
     - 0.709
     - 12.796
     - 5.939
   * - formatter
     - 0.003
     - 0.003
     - 0.245
     - 0.237
     - 2.088
     - 1.985
   * - memories (macros, read-capture registers, their selection logic)
     - 0.667
     - 0.663
     - 3.104
     - 3.075
     - 4.707
     - 4.611
   * - reset synchronizers
     - 0.021
     - 0.021
     - 0.025
     - 0.024
     - 0.033
     - 0.025

The free sinks
==============

Everything above the root gates toggles in every cycle. In 1.1 the trunk of
``core_clk`` had 359 cells (85 ``buf_1``, 40 ``buf_16``, 25 ``buf_2``, 21
``buf_4``, 182 ``buf_8``, 6 inverters), 4.32 mW in idle. Only 56 of them lead
to a root gate (0.99 mW). The other 303 (3.33 mW) serve only the free sinks:
the eleven SRAM clock pins and their read flags, the 65 inferred gates of the
read-capture registers, 20 clock-control flops, 16 flops of the FIFO's
core-side handshake and synchronizers and the two flops of the core reset
synchronizer. The tree builder balanced these sinks, spread over the die,
against unit subtrees 3.2 ns deep, so most of the 303 were delay. In 1.2 the
trunk has 62 cells (12 ``buf_1``, 9 ``buf_2``, 15 ``buf_4``, 19 ``buf_8``, 7
``buf_16``), 1.30 mW; 10 lead to a root gate (0.31 mW) and 52 serve the free
sinks (0.99 mW). The free sinks of release 1.2 are:

.. list-table::
   :header-rows: 1

   * - Free sink of ``core_clk``
     - Unit
     - Pins
     - Placed at (um)
   * - read flag ``read_pending`` of each SRAM wrapper
     - memories
     - 11
     - beside each macro's pin edge, x 491 to 1810, y 163 to 1300
   * - clock pin of each SRAM
     - memories
     - 11
     - the macro rows (macro origins x 18 to 1655, y 19 to 1348)
   * - inferred gates of the read-capture registers
     - memories
     - 65
     - beside the macros
   * - ``u_sequencer.u_clock_control`` ``hold`` and ``enable``
     - sequencer
     - 20
     - x 1328 to 1563, y 427 to 586, beside the root gates
   * - ``u_fifo.u_core_handshake`` and ``u_fifo.u_wr_ptr_sync``
     - FIFO
     - 16
     - x 957 to 1861, y 325 to 389
   * - ``u_core_rst_sync``
     - resets
     - 2
     - x 1873 to 1890, y 378

The fabric clock's free sinks are 101 flops of the FIFO (the 64-bit input
register, which loads whenever ``pkt_ready`` is high and so in every idle
cycle, the write pointer, its synchronizers and the handshake), 0.44 mW of
the idle flop power.

What release 1.2 went after
===========================

The breakdown of 1.1 pointed at three items, and release 1.2 took them in
this order.

1. The trunk's free-sink branches (3.33 mW in every run). The clock tree was
   designed anew (run record on the clock tree): buffers up to 600 um apart,
   the nets above the register clusters on Metal4 and Metal5, and a slew aim
   of 200 ps. The trunk fell to 1.30 mW and the trees below the root gates
   from 6.40 to 4.37 mW under load.
2. The Newton unit's logic (7.1 mW of 12.8 mW under load, with the
   multiplier busy in 20% of the cycles). Its operand, product, result and
   front-end registers load only with their valid (Specification, Power
   recovery). Under load the unit fell from 12.80 to 5.94 mW, its logic from
   7.13 to 3.34 mW and its flops from 4.04 to 1.47 mW.
3. The SRAM clock pins (0.46 mW in every run) and the free sinks at the
   macros. Neither way was taken: a gate per SRAM fails the testbench's
   count of gate cells, and read and write enables held low outside an
   access are priced wrongly by the timer (Design review, G7).

The lanes, the sequencer and the formatter were left alone: their flops load
under enables that synthesis already gates, and under load they work in
nearly every cycle.

Result
======

Idle standard-cell power fell from 5.693 to 2.589 mW (45.5% of 1.1's, the
bar is 50%) and the workload from 44.698 to 32.671 mW (26.9% lower, the bar
is 10%), with transform-only at 9.716 mW. Idle is 8.9% of the full load's
standard-cell power (28.981 mW), over the bar of 8%. What idle has left is
the trunk (1.30 mW), the fabric tree (0.39 mW), the free flops (0.73 mW) and
the leaf gates on the trunk (0.15 mW), all of which toggle by design while
the clocks run. The record on the clock tree gives the attempts on it.

The script stops with an error where its inputs do not fit: given the
netlist of 1.1 with the power figures of 1.2 it exits 1 with "idle: 47487
instances without power", and on a netlist without instances with "no
instances read". It also stops when a root gate is missing from the clock
network or no clock buffer is found.

Not checked: the unit attribution of unnamed cells follows the nearest named
load and is not exact at unit borders; the SRAM split rests on the idle
run's clock energy per cycle. Power is at the typical corner without
glitches, as in the own power check.
