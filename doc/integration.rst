===============================
Moraine-TnL integration notes
===============================

``moraine_tnl`` is one flat hard block in IHP SG13G2, 2229 x 1486 um, with
eleven kit SRAMs inside, routed on Metal1 to TopMetal1 and fed from ten
TopMetal1 supply pins where the chip's TopMetal2 straps drop in. It runs
``core_clk`` at 140 MHz (7.142 ns) and ``fabric_clk`` at 100 MHz (10 ns) and
is signed off at the slow corner (1.08 V, 125 C), with hold at the fast
corner (1.32 V, -40 C). The ports and packets are in the interface document.

The outline, blockages, pins and supply taps below are those of release 1.1,
from ``make signoff`` on a clean checkout of 2d67f2d, which built the final
layout from the sources and passed the whole sign-off. The power, IR drop,
clock, slack and check tables further down still give the figures of release
1.0's final run (``make signoff`` on a clean checkout of 755e1c3, Runs
document, Closure), which we call the final run below. They have not yet been
renewed from the 1.1 run. The README gives the 1.1 sign-off figures.

Outline and blockages
=====================

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 0, 0 to 2229, 1486 um
   * - Core
     - 17.5 um inside the die on every side
   * - Keep-out
     - 1979, 1236 to 2229, 1486 um (250 um square at the northeast corner)
   * - Routing layers
     - Metal1 to TopMetal1
   * - TopMetal2
     - nothing drawn, free for the chip

The keep-out is empty on every layer and is meant for the chip's process
monitor. The block's own DEF carries it as blockages, which kept the block's
router out of it, and the LEF abstract leaves it open on every layer, so the
chip can place and route there:

.. list-table::
   :header-rows: 1

   * - Blockage
     - Area (um)
   * - Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2
     - 1979, 1236 to 2229, 1486
   * - placement
     - 1979, 1236 to 2229, 1486

Outside the keep-out every layer up to TopMetal1 is used by the block's own
wiring and grid, so the abstract obstructs Metal1 to TopMetal1 over the die
less the keep-out, and the chip may cross the block only on TopMetal2.

Pins
====

The packet port and ``fabric_clk`` are on the west edge, the vertex port,
``core_clk`` and ``core_rst_n`` on the east edge, and the test pins on the
south edge between two SRAMs. The table below is generated from the final
layout's final DEF by ``scripts/pin_table.py`` and must be generated again
from the final layout. Bits of a bus are not in order along the edge, so the
chip takes each pin's place from the DEF or the abstract.

.. include:: integration_pins.inc

Power
=====

The supply pins are TopMetal1 rectangles, 6 x 20 um, on the block's
TopMetal1 straps at 0.1, 0.3, 0.5, 0.7 and 0.9 of the die width and at
mid-height. These are the five tap positions per rail (the sign-off's power
sources), and the chip's TopMetal2 straps must drop onto them with TopVia2:

.. list-table::
   :header-rows: 1

   * - Rail
     - Tap centres x (um), all at y = 743.0
   * - ``VDD``
     - 217.9, 663.7, 1109.5, 1555.3, 2001.1
   * - ``VSS``
     - 227.9, 673.7, 1119.5, 1565.3, 2011.1

The VDD and VSS pin of each pair are 10 um apart centre to centre. The kit's
rule TM2.bR asks for 5.0 um between TopMetal2 lines where at least one line
is wider than 5.0 um and they run side by side for more than 50 um (TM2.b
asks for 2.0 um otherwise). A pair of straps centred on the pins therefore
keeps TM2.bR only if each is at most 5 um wide. Wider straps must be moved
apart until 5 um lie between them, or run side by side for 50 um at most.
TM2.bR is a recommended rule, which the kit's KLayout deck checks only when
recommended rules are turned on.

The block's share of the IR budget is 2% per rail at 1.25 times its
full-load power, which the sign-off judges as 1.6% at the workload's power.
Both checks take the ten pins as ideal sources, so the chip's own drop up to
the pins comes on top.

.. list-table::
   :header-rows: 1

   * - Static IR drop
     - Limit
     - VDD
     - VSS
     - Run
   * - workload power, 47.7 mW
     - 1.6%
     - 0.40%
     - 0.32%
     - final run, sign-off ``ir``
   * - 1.25 times the workload's simulated power, 63.6 mW
     - 2%
     - 0.537%
     - 0.436%
     - final run, ``make check-ir``

Power by mode is at the typical corner (1.2 V, 25 C) with the flow's
extraction and activity from netlist simulation without cell delays, so
glitch power is left out. Shift mode was not measured.

.. list-table::
   :header-rows: 1

   * - Mode
     - Total (mW)
     - Standard cells (mW)
     - SRAMs (mW)
     - Run
   * - workload, lit vertices
     - 47.7
     - 44.1
     - 3.6
     - final run, sign-off ``power``
   * - workload, lit vertices
     - 50.9
     - 47.3
     - 3.6
     - final run, ``make check-power``
   * - transform only, lighting off
     - 13.9
     - 11.6
     - 2.3
     - final run, ``make check-power``
   * - idle, clocks running, no packets
     - 5.2
     - 4.7
     - 0.5
     - final run, ``make check-power``

Idle power is mostly the clock tree up to the root gates and the SRAM clock
pins, which have no gate in front of them.

Clocks
======

Both clocks are asynchronous to each other and enter on their own edges
(``fabric_clk`` west, ``core_clk`` east). Insertion delay is the arrival at
the register and SRAM clock pins from the clock port, without the on-chip
variation derates, on the final run's sign-off extraction of each corner
(``make risk-figures``). Port registers are the first and last registers on
the paths of ports with a budget (packet, vertex and scan ports). Skew is
the spread of the arrivals over the set.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Corner
     - Insertion, port registers (ns)
     - Skew, port registers (ns)
     - Insertion, all sinks (ns)
     - Skew, all sinks (ns)
   * - ``core_clk``
     - 7.142
     - slow
     - 3.70 to 3.89 (mean 3.74)
     - 0.190
     - 3.53 to 3.89 (mean 3.77)
     - 0.361
   * - ``core_clk``
     - 7.142
     - fast
     - 1.50 to 1.58 (mean 1.57)
     - 0.082
     - 1.43 to 1.59 (mean 1.55)
     - 0.160
   * - ``fabric_clk``
     - 10.0
     - slow
     - 1.19 to 1.21 (mean 1.20)
     - 0.015
     - 1.19 to 1.22 (mean 1.21)
     - 0.025
   * - ``fabric_clk``
     - 10.0
     - fast
     - 0.50 to 0.52 (mean 0.51)
     - 0.018
     - 0.50 to 0.52 (mean 0.51)
     - 0.022

There are 142 port registers on ``core_clk`` and 68 on ``fabric_clk``, and
8,134 and 613 sinks in all. The sign-off's port-skew check, which counts from
the mean over all sinks, finds every port register on ``core_clk`` within
0.119 ns of 3.767 ns at the slow corner and within 0.043 ns of 1.545 ns at
the fast one (limit 0.5 ns).

Port budgets
============

Every budget counts from the mean clock arrival at the block's registers, so
the chip balances its clock to the block's clock pin and its own registers
and the block's insertion delay is already inside the budget. The block
assumes that each input is driven by a ``sg13g2_buf_4`` and that each output
sees the load in the table. Setup uncertainty is 3% of the period and hold
uncertainty 0.05 ns, and the budgets carry 5% derates on cells and wires.
The block's share is the period less the other side's, before uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Inside the block
     - Left to the other side
     - Load
   * - ``pkt_data``, ``pkt_valid`` (in)
     - ``fabric_clk``
     - 5.5 ns to the register
     - arrives at most 4.5 ns after the edge, held 0 ns after it
     - 50 fF
   * - ``pkt_ready`` (out)
     - ``fabric_clk``
     - valid 5.5 ns after the edge
     - needs at most 4.5 ns of wire and setup, at most 0 ns of hold
     - 50 fF
   * - ``vtx_ready`` (in)
     - ``core_clk``
     - 4.242 ns to the register
     - arrives at most 2.9 ns after the edge, held 0 ns after it
     - 20 fF
   * - ``vtx_data``, ``vtx_valid`` (out)
     - ``core_clk``
     - valid 3.942 ns after the edge
     - needs at most 3.2 ns of wire and setup, at most 0 ns of hold
     - 20 fF
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``fabric_clk``
     - 60% of the period
     - 40% of the period, 0 ns of hold
     - 20 fF
   * - ``scan_in[7:1]``, ``scan_out[7:1]``
     - ``core_clk``
     - 60% of the period
     - 40% of the period, 0 ns of hold
     - 20 fF

``vtx_data`` and ``vtx_valid`` leave straight from registers, and
``pkt_data`` and ``pkt_valid`` enter straight into registers. ``scan_en`` is
bounded inside the block to half a core period from its pin, and the tester
must hold it for many cycles around each change. The reset pins are bounded
to one core period from the pin to the synchronizers.

Resets
======

Both reset pins are asynchronous and active low. Each must stay low for at
least three cycles of each clock (30 ns at the nominal clocks), with both
clocks running, and the two may be released in either order. ``pkt_ready``
is high again at most 16 ``fabric_clk`` cycles after the later release. The
Resets document gives what each port shows.

.. list-table::
   :header-rows: 1

   * - Pin
     - Alone, it
   * - ``fabric_rst_n``
     - drops every packet word that the core had not read and the packet the
       decoder had started, so the command processor starts again with a
       header. Vertices already decoded still leave, and ``vtx_valid`` is
       not affected.
   * - ``core_rst_n``
     - clears the decoder, sequencer, lanes, Newton unit, formatter and
       output buffer and holds ``vtx_valid`` low. The configuration returns
       to its power-up state and the microcode counts as not loaded, so the
       engine ignores vertices until the host has loaded the microcode again
       (interface specification, Microcode load), and then the
       configuration. ``pkt_ready`` falls within four ``fabric_clk``
       edges, and the rest of the interrupted packet is taken and dropped.

In test mode (``test_mode`` high) the reset synchronizers are bypassed, so
the tester controls both resets directly.

Scan
====

Every flop is on one of eight mux-scan chains. The chains shift at 25 MHz
(40 ns) on both clock ports with ``scan_en``, ``test_mode`` and both reset
pins high, and capture runs in functional mode at the functional clocks. In
functional operation ``test_mode`` and ``scan_en`` must be held low.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Pins
   * - 0
     - ``fabric_clk``
     - 613
     - ``scan_in[0]``, ``scan_out[0]``
   * - 1 to 7
     - ``core_clk``
     - 1,160 to 1,161 each
     - ``scan_in[7:1]``, ``scan_out[7:1]``

No chain crosses clocks, so the block has no lockup latch. The chain lengths
are those of the final layout, and ``make check-scan`` shifts through all
eight on its netlist.

SRAM test pins
==============

The eleven SRAMs are ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (six),
``RM_IHPSG13_1P_256x64_c2_bm_bist`` (four) and
``RM_IHPSG13_1P_64x64_c2_bm_bist`` (one). Their BIST port is tied off inside
the block and not brought out: ``A_BIST_EN``, ``A_BIST_CLK``,
``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR``,
``A_BIST_DIN`` and ``A_BIST_BM`` are tied low, and ``A_DLY`` is tied high.
The memory enable is forced low while ``scan_en`` is high, so the macros
hold their contents during shift. The memories themselves can be tested
only through the functional ports.

Metal fill and density
======================

The block carries no metal fill, only filler cells in its rows. The chip's
fill and density run covers it, and no density result is claimed for the
block.

Checks on the layout
====================

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - DRC, the kit's main KLayout deck (590 rules: front end, back end,
       wells)
     - no marker
     - every whole sign-off run, here the final run
   * - DRC, the kit's extra decks
     - no marker (862 rules with the main deck; the latch-up deck alone took
       2 hours 35 minutes)
     - ``make drc-extra`` on the final layout, a run of its own (Runs,
       Closure)
   * - LVS
     - clean, 523,732 instances, 77,353 nets and 220 ports compared
     - final run
   * - Antenna
     - no net breaks a rule
     - final run
   * - Setup, func, slow corner, extracted
     - +0.455 ns
     - final run
   * - Hold, fast corner, extracted
     - +0.022 ns inside the block (formatter staging to an output buffer
       SRAM's data pin); +0.219 ns on the output ports
     - final run

The SRAMs are black boxes to these decks, and density was not checked.

Known limits
============

* Hold slack is 22 ps at the fast corner, from a formatter staging register
  into a data pin of the output buffer SRAM ``u_obuf_hi``. The port paths
  carry the 0.12 ns margin of the physical design document.
* The placement bar is met by 3 ps (placed ``core_clk`` WNS -0.354 ns
  against -0.357 ns). The Newton unit's multiply and the microcode fetch
  reached -0.42 to -0.87 ns in trial placements.
* The final netlist's comparison with the RTL rests on 20,000 random cycles
  for 511 compare points in lane 1's multiplier.
* The kit's extra DRC decks take 2 hours 43 minutes on this die, so they run
  apart from the sign-off run. The density rules are not checked, since the
  block carries no fill.
* Power is at the typical corner from activity without cell delays, so
  glitch power is left out. The scan and reset simulations run without
  timing, and the reset run covers power-up only.
* The crossings check does not search the shift mode.
* One mutant in the Newton unit survives. It is argued equivalent in the
  verification plan, but the prover does not settle it.
