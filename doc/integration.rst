===============================
Moraine-TnL integration notes
===============================

``moraine_tnl`` is one flat hard block in IHP SG13G2, 2229 x 1486 um, with
eleven kit SRAMs inside, routed on Metal1 to TopMetal1 and fed from ten
TopMetal1 supply pins where the chip's TopMetal2 straps drop in. It runs
``core_clk`` at 140 MHz (7.142 ns, the standard grade) or at 160 MHz
(6.25 ns, the fast grade) and ``fabric_clk`` at 100 MHz (10 ns), and is
signed off at both grades at the slow corner (1.08 V, 125 C), with hold at
the fast corner (1.32 V, -40 C). The ports and packets are in the interface
document.

Speed grades
============

Release 2.2 is one layout, built for 6.25 ns and signed off twice: at
140 MHz with ``signoff/moraine_tnl.toml`` and at 160 MHz with
``signoff/moraine_tnl_160mhz.toml``. The outline, blockages, supply pins,
pin edges and pin regions are those of release 1.3, so the footprint is
unchanged, but the order along each edge follows the new placement: 206 of
the 218 signal pins moved against release 2.1. The chip takes the positions
from the 2.2 DEF or abstract. The stock microcode image is new in release
2.2, so the host must load it from ``build/ucode/ucode.hex``. Every ROM
routine that the stock store calls keeps its word, so a host's own store
programs still call them, but from release 2.2 on the normal matrix has no
exponent word (MTX 247 holds the scan constant 16384.0) and a program that
uses NSCAN must leave the scan register clear (Microcode, Conventions
between programs). Both grades use the same netlist,
GDS, LEF, SPEF and timing models. The grade shows in the constraints and in
the power:

.. list-table::
   :header-rows: 1

   * - View
     - Standard grade, 140 MHz
     - Fast grade, 160 MHz
   * - functional constraints
     - ``moraine_tnl_func.sdc`` (7.142 ns, 0.215 ns setup uncertainty)
     - ``moraine_tnl_func_160mhz.sdc`` (6.25 ns, 0.215 ns)
   * - shift constraints
     - ``moraine_tnl_shift.sdc`` (40 ns)
     - the same
   * - power and IR drop of the three runs
     - ``power/``
     - ``power_160mhz/``

Every port budget, load, drive and hold figure is the same at both grades,
and the recovery of ``pkt_ready`` after a reset is given at both clocks in
the resets document. The figures of release 2.2 at each grade are in the
README (Release 2.2) and the Runs document (Release 2.2). The sections
below keep the figures of release 1.3 where the text says so.

The figures here are those of release 1.3, from ``make signoff`` on a clean
checkout of f5e6630, which built the final layout from the sources, passed
the whole sign-off and ran every own check, the hand-off views and the
known-risk figures. We call it the 1.3 run below, and the Runs document
records it (Release 1.3). The outline, blockages and supply taps are those
of release 1.1, and release 1.3 adds spare cells and decap to the rows. The
signal pins keep their edges and regions, but the order along each edge
follows the placement: 129 of the 218 moved against release 1.2, as 130 had
moved from 1.1 to 1.2, which the notes of 1.2 did not say. The chip takes
the positions of each release from its DEF or abstract.

The w flag
==========

Bit 118 of the first beat of a vertex is set when its clip-space w is zero
or negative (Interface, Output beats), and a receiver should drop such a
vertex as it drops one with a nonzero clip code. Release 1.3.1 added the flag
as a change in the metal layers alone on the 1.3 database, so its outline,
blockages, pins, supply pins, clock tree and every cell are those of release
1.3, and only Metal1 to Metal5 and Via1 to Via4 differ in its GDS. Its new
paths run from each lane's w register to bit 54 of its output buffer macro,
inside the block, and no port path changed. Its hand-off views come from
``make signoff`` on its own commit (3523075) into ``build/eco/views``, with
the same names as before, and its spare-cell inventory has a ``use`` column
in which each used spare lists its new nets, for example::

    spare_12_4,sg13g2_nand2_1,12,1199.52,226.80,u_lane0,used,A=_004335_ B=_004334_ Y=eco_wflag0_leaf0_p3

The figures of 1.3.1 are in the README (Release 1.3.1) and the Runs
document (Release 1.3.1). From then on the RTL carries the flag, and the
rest of these notes give the figures of 1.3, which 1.3.1 repeats within the
figures there.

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

   * - Static IR drop, release 2.2
     - Limit
     - VDD
     - VSS
     - Run
   * - workload power, 140 MHz, 30.8 mW
     - 1.6%
     - 0.235%
     - 0.176%
     - sign-off ``ir``, standard grade
   * - workload power, 160 MHz, 35.1 mW
     - 1.6%
     - 0.269%
     - 0.201%
     - sign-off ``ir``, fast grade
   * - 1.25 times the workload's simulated power at 140 MHz, 41.4 mW
     - 2%
     - 0.316%
     - 0.238%
     - ``make check-ir``
   * - 1.25 times the workload's simulated power at 160 MHz, 47.1 mW
     - 2%
     - 0.361%
     - 0.272%
     - ``make own-checks-fast``

Power by mode is at the typical corner (1.2 V, 25 C) with the flow's
extraction and activity from netlist simulation without cell delays, so
glitch power is left out. Shift mode was not measured.

.. list-table::
   :header-rows: 1

   * - Mode, release 2.2
     - 140 MHz total (mW)
     - 140 MHz standard cells / SRAMs (mW)
     - 160 MHz total (mW)
     - 160 MHz standard cells / SRAMs (mW)
     - Run
   * - workload, lit vertices
     - 30.8
     - 27.2 / 3.7
     - 35.1
     - 30.9 / 4.2
     - sign-off ``power``
   * - workload, lit vertices
     - 33.1
     - 29.4 / 3.7
     - 37.7
     - 33.5 / 4.2
     - ``make check-power``
   * - transform only, lighting off
     - 9.9
     - 7.3 / 2.6
     - 10.3
     - 7.6 / 2.7
     - ``make check-power``
   * - idle, clocks running, no packets
     - 3.1
     - 2.6 / 0.5
     - 3.4
     - 2.8 / 0.5
     - ``make check-power``

Idle power is mostly the clock tree up to the root gates and to the free
flops and SRAM pins, the fabric tree, the free flops and the SRAM clock
pins, which have no gate in front of them, and the decap's leakage of
0.08 mW (release 1.2: 32.7, 9.7 and 3.1 mW in the own runs).

Clocks
======

Both clocks are asynchronous to each other and enter on their own edges
(``fabric_clk`` west, ``core_clk`` east). Insertion delay is the arrival at
the register and SRAM clock pins from the clock port, without the on-chip
variation derates, on the 2.2 release run's sign-off extraction of each
corner (``make risk-figures``). It does not depend on the grade. Port
registers are the first and last registers on the paths of ports with a
budget (packet, vertex and scan ports). Skew is the spread of the arrivals
over the set.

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
     - 7.142 or 6.25
     - slow
     - 2.22 to 2.37 (mean 2.32)
     - 0.145
     - 2.07 to 2.46 (mean 2.30)
     - 0.397
   * - ``core_clk``
     - 7.142 or 6.25
     - fast
     - 0.88 to 0.94 (mean 0.92)
     - 0.063
     - 0.80 to 0.97 (mean 0.91)
     - 0.172
   * - ``fabric_clk``
     - 10.0
     - slow
     - 0.93 to 1.01 (mean 0.98)
     - 0.078
     - 0.93 to 1.02 (mean 0.99)
     - 0.083
   * - ``fabric_clk``
     - 10.0
     - fast
     - 0.38 to 0.44 (mean 0.40)
     - 0.057
     - 0.38 to 0.44 (mean 0.43)
     - 0.059

There are 143 port registers on ``core_clk`` and 68 on ``fabric_clk``, and
6,190 and 613 sinks in all. The sign-off's port-skew check, which counts from
the mean over all sinks, finds every port register on ``core_clk`` within
0.076 ns of 2.297 ns at the slow corner and within 0.032 ns of 0.908 ns at
the fast one (limit 0.5 ns). The views carry these figures, and the budgets
count from the mean arrival.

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

Every functional flop is on one of eight mux-scan chains. The 71 spare flops
are not (Spare cells). The chains shift at 25 MHz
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
     - 882 to 883 each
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

Spare cells
===========

The block carries 71 islands of spare cells, so that a functional fix can be
made in the metal layers alone (Metal1 to TopMetal1 and their vias). Every
register lies within 200 um of an island. Each island holds the same 21
cells: ``sg13g2_inv_1``, ``sg13g2_inv_4``, ``sg13g2_buf_1``,
``sg13g2_buf_4``, two ``sg13g2_nand2_1``, ``sg13g2_nor2_1``,
``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_nand3_1``, ``sg13g2_nor3_1``,
``sg13g2_nand4_1``, ``sg13g2_a21oi_1``, ``sg13g2_a22oi_1``,
``sg13g2_o21ai_1``, ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``,
``sg13g2_mux2_1``, one scan flop with reset (``sg13g2_sdfrbpq_1``) and two
antenna diodes (``sg13g2_antennanp``). Every input is tied low through a
``sg13g2_tielo`` of its own island, every output is left open, and the flop
sits in reset off the clock tree and off the scan chains. The spares are
1,491 cells of 18,293 um2 with 426 tie cells of 3,092 um2. The physical
design document gives the rule that places them.

The hand-off views include the spare-cell inventory
(``moraine_tnl_spares.csv``), one line per spare with its cell, island,
place, unit region and the tie cell of each input, for example::

    spare_21_17,sg13g2_mux2_1,21,1707.36,400.68,u_sequencer,A0=spare_21_tie4 A1=spare_21_tie4 S=spare_21_tie5

The unit region is the unit with the most cells within 100 um of the
island's centre, or ``none`` where only decap and fill are near. A fix takes
a spare of the needed cell from the island nearest to the path, cuts each
input it uses away from its tie net, connects it to the fix's signals and
wires the output into the path. The tie cell keeps driving the inputs that
are not used. A spare flop needs more: its ``CLK`` goes to a leaf of the
clock tree with fewer than 8 clock pins and its ``RESET_B`` to the unit's
reset net. The island table beside the inventory
(``moraine_tnl_spare_islands.csv``) gives, for each island, the nearest
such leaves with their drivers, load counts and distances. Only 59 leaves of
``core_clk`` outside the inferred gates have room, so a spare flop often
needs a clock wire of more than 200 um.

Decap and fill
==============

The free row space carries decap (``sg13g2_decap_8`` and
``sg13g2_decap_4``), with fill cells only in the gaps of one to three sites.
The block carries no metal fill. The chip's fill and density run covers it,
and no density result is claimed for the block.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Area
     - VDD/VSS capacitance, typical
     - Leakage, typical
   * - ``sg13g2_decap_8``
     - 99,271
     - 1.261 mm2
     - 3.521 nF
     - 78.5 uW
   * - ``sg13g2_decap_4``
     - 9,167
     - 0.067 mm2
     - 0.164 nF
     - 3.6 uW
   * - fill
     - 22,798
     - 0.061 mm2
     - none
     - none

The capacitance is that of the cells' two transistors in the kit's models
(3.51 nF at the slow corner and 3.83 nF at the fast one). The kit gives no
figure of its own, and the n-well junction and the rails are not counted.
Within 10 um of the 81 trunk buffers of ``core_clk`` stand 1,212 decap
cells (40.1 pF), and within 10 um of the six unit root gates 76 (2.4 pF).
The power figures include the decap's leakage.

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
     - every whole sign-off run, here the 1.3 run
   * - DRC, the kit's extra decks
     - no marker (862 rules with the main deck), on the layouts of 1.1, 1.2
       and 1.3; the run took 40 minutes on 1.3 (2 hours 55 minutes on 1.2,
       whose rows held 398,398 fill cells)
     - ``make drc-extra``, a run of its own
   * - LVS
     - clean, 191,883 instances (the decap among them), 61,084 nets and 220
       ports compared
     - 1.3 run
   * - Antenna
     - no net breaks a rule
     - 1.3 run
   * - Setup, func, slow corner, extracted
     - +0.482 ns
     - 1.3 run
   * - Hold, fast corner, extracted
     - +0.086 ns inside the block (a sequencer register to the scan input of
       a decoder register); +0.188 ns on the output ports
     - 1.3 run

The SRAMs are black boxes to these decks, and density was not checked.

Known limits
============

* Hold slack is 71 ps at the fast corner inside the block. The port paths
  carry the 0.12 ns margin of the physical design document.
* The signal pins move along their edges from release to release with the
  placement (206 of 218 from 2.1 to 2.2), within the same regions.
* The outline moved from 2382 x 1588 um in release 1.0 to 2229 x 1486 um in
  release 1.1, and the supply taps and pins moved with it, so a chip
  floorplan made for 1.0 must be redone.
* A host program must write every output word of the beats that it emits
  and keep to registers r0 to r19 (interface specification). A store image
  made for release 1.0 that uses a higher register must be assembled again.
* The sign-off's comparison of the final netlist with the RTL rests on
  20,000 random cycles for 490 compare points in lane 1's multiplier, and
  ``make final-equiv`` proves the whole netlist.
* The kit's extra DRC decks take from 40 minutes to hours, so they run apart
  from the sign-off run. The density rules are not checked, since the block carries no fill.
* Power is at the typical corner from activity without cell delays, so
  glitch power is left out. The scan and reset simulations run without
  timing, and the reset run covers power-up only.
* The crossings check does not search the shift mode.
* A spare flop needs a clock leaf with room for one more pin, and the
  nearest such leaf outside the inferred gates is 198.5 um from an island at
  the median and 877 um at worst. A spare flop used by a fix is not scanned.
* The decap's benefit is not measured, since only static IR drop is
  analysed.
* One mutant in the lanes' register-file park survives the block's bench.
  The lane bench kills it.
