===============================================
Power, SRAM enables, IR drop, TopMetal2, clocks
===============================================

Five checks of a routed layout live in ``scripts/power.mk``, each taking the
flow folder as ``FLOW_DIR``. They were run on the third layout
(``build/flow3``, RTL of 6b8ff2f, 76,104 cells and 11 macros) with the
bench cases of ac97f55. Results go to ``build/power/flow3``.

.. list-table::
   :header-rows: 1

   * - Target
     - Judges
     - Time on build/flow3
   * - ``check-power``
     - idle standard-cell power and transform-only total power against full
       load, SRAM enables in each run
     - 2.5 min with ``make -j 3`` (three simulations and three power runs)
   * - ``check-ir``
     - static drop on VDD and VSS at 1.25 times full-load power
     - 3.2 min once the workload activity exists
   * - ``check-gds``
     - no shape on TopMetal2 (GDS layer 134, read from the kit's ``.lyp``)
     - 5 s
   * - ``check-clock-slew``
     - clock-pin slew against any transition limit that reaches the tree
     - 45 s

How the activity is made
========================

The bench runs on the routed netlist ``6_final.v`` in the simulator, with
cells read from the typical Liberty by Yosys and the bench's SRAM models.
``scripts/power_bench.sv`` wraps ``tnl_tb`` and opens the SAIF dump on a
core clock edge at the window start and ends the run at the window end. The
workload is measured between its ``window_start_ns`` and ``window_end_ns``
marks (the second frame). Idle and transform runs are measured from their
last enable-count start to the enable check that follows it, which is the
span where the bench itself forbids enables: the second idle window, and
the transform run up to the point where lighting is turned on.

The simulator counts the time before the dump opens as low time and a net
that is high at that moment as one toggle, so ``scripts/power_activity.py``
shifts T0 by the window start, sets DURATION to the window and removes that
toggle from nets that stay high throughout. A clock keeps one extra toggle
against 4,000 to 90,000 in its window. OpenSTA's ``read_saif`` annotated every one of the
262,735 pins in all three runs.

Power runs in ``sta`` at the typical corner (``sg13g2_stdcell_typ_1p20V_25C``
and the SRAMs' ``typ_1p20V_25C`` views), which is the corner of the
sign-off's power check, with the flow's SPEF and ``constraints/func.sdc``.
Standard-cell power is the total less the macro group. Idle is judged on
standard-cell power and transform-only on total power, cells and macros
together, and the check prints the other figure beside each.

Results
=======

.. list-table::
   :header-rows: 1

   * - Run
     - Window (core cycles)
     - Total (mW)
     - Standard cells (mW)
     - Macros (mW)
     - Cells against full load
     - Total against full load
     - Limit
   * - idle
     - 2,000
     - 7.684
     - 7.219
     - 0.465
     - 14.9%
     - 14.7%
     - 15% on cells
   * - transform
     - 45,108
     - 16.037
     - 13.709
     - 2.328
     - 28.3%
     - 30.8%
     - 55% on total
   * - workload
     - 18,852
     - 52.128
     - 48.523
     - 3.605
     - 100%
     - 100%
     -

Idle power is 84% clock network (6.47 mW): the tree up to the root gates and
the SRAM clock pins keep toggling, since no gate sits in front of them. Idle
passes by 0.1 point of its limit.

SRAM enables are counted as cycles with ``A_MEN`` high at each macro's pin,
from the same SAIF, and compared with the bench model's own counters over
the same window (in parentheses). ``A_BIST_EN`` and ``A_BIST_MEN`` stay low
in every run.

.. list-table::
   :header-rows: 1

   * - SRAM
     - idle
     - transform
     - workload
   * - u_mtx_bank0, u_mtx_bank1
     - 0 (0)
     - 2,950 (2,950) each
     - 1,771 (1,771) each
   * - u_lgt_bank0, u_lgt_bank1
     - 0 (0)
     - 0 (0)
     - 3,224 (3,224) each
   * - u_scr_bank0, u_scr_bank1
     - 0 (0)
     - 749 (749), 746 (746)
     - 65 (65) each
   * - u_ivb0, u_ivb1
     - 0 (0)
     - 2,852 (2,852), 2,116 (2,116)
     - 0 (0), 1,616 (1,616)
   * - u_ucode
     - 0 (0)
     - 512 (512)
     - 1,102 (1,102)
   * - u_obuf_lo, u_obuf_hi
     - 0 (0)
     - 864 (864) each
     - 104 (105) each

The output buffers differ by one at the workload's window end, where the
model counts the enable of the closing edge. The check allows a difference
of one.

IR drop
-------

The sources are the centres of the layout's own TopMetal1 supply pins, five
per rail at 0.1 to 0.9 of the width (``226.5 ... 2078.5`` for VDD and
``236.5 ... 2088.5`` for VSS at y = 777.5 um), given to
``analyze_power_grid -vsrc``. The script checks their positions against the
die and notes that ``signoff/moraine_tnl.toml`` now lists the pins of the
2382 um outline, not those of this layout.

Power is raised by scaling every toggle count of the workload SAIF by 1.25.
Two traps were met on the way::

  set_pdnsim_inst_power at the simulated power:  drop 10.9 mV, 2.0 times
  the drop with no override (5.44 mV)
  scaled toggles with func.sdc read:  1.1992 times the power

The override adds to the timer's own instance power rather than replacing
it, and with clocks defined the timer takes the tree's activity from the
clock periods, so the tree stayed at its simulated power. The run therefore
reads no constraints. Its simulated total (52.128 mW) equals the one with
constraints, and the scaled total is 65.155 mW (1.2499 times, leakage being
unscaled).

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop at 65.155 mW
     - Limit (2% of 1.2 V)
   * - VDD
     - 6.80 mV (0.566%)
     - 24.0 mV
   * - VSS
     - 6.54 mV (0.545%)
     - 24.0 mV

The drop scales linearly: 5.44 mV at 1.0 and 6.80 mV at 1.25.

TopMetal2 and clock slew
------------------------

The GDS has no shape on any datatype of layer 134 (327 cells).

Neither ``func.sdc`` nor ``shift.sdc`` sets a transition limit that reaches
the clock tree. ``flow.sdc`` sets ``set_max_transition 1.0`` on the whole
design, which binds the tree too, so every tree pin (18,846 on ``core_clk``,
946 on ``fabric_clk``) was measured with the flow's SPEF:

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk worst
     - fabric_clk worst
   * - slow
     - 184.2 ps
     - 154.3 ps
   * - typ
     - 121.5 ps
     - 102.7 ps
   * - fast
     - 79.7 ps
     - 70.3 ps

Each pin's slew is in ``build/power/flow3/slew/flow.CORNER.CLOCK.txt``.

Seen failing
============

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - power ratios
     - the transform run's activity and power given as the idle run
     - ``FAIL: idle: standard-cell power 28.3% of full load, over 15%``
   * - transform on total power
     - a copy of the freeze layout's power files with the transform run's
       macro power raised to 20 mW in ``transform.power.json``
     - ``FAIL: transform: total power 60.7% of full load, over 55%``, with
       standard-cell power at 24.4%
   * - SRAM enables
     - the same, and the workload's given as the transform run
     - ``FAIL: idle: u_ivb0 enabled in 2852 cycles`` (nine such lines),
       ``FAIL: transform: light bank u_lgt_bank0 enabled in 3224 cycles``
   * - activity mapping
     - idle SAIF read with the scope ``power_bench/bench``
     - ``FAIL: idle: activity annotated on 0.00% of the pins, under 99%``
   * - IR drop
     - ``POWER_SCALE=4.5``
     - ``VDD: worst drop 24.47 mV (2.039%) ... FAIL``
   * - TopMetal2
     - a copy of the GDS with one 20 x 10 um box on 134/0
     - ``FAIL: shapes on TopMetal2``
   * - clock slew
     - a copy of the constraints with
       ``set_max_transition -clock_path 0.15 [all_clocks]`` in ``func.sdc``
     - ``slow core_clk ... limit 150.0 ps, 69 over, FAIL``, and 4 pins over
       on ``fabric_clk``

With ``flow.sdc``'s limit commented out as well, the slew check printed
``PASS: no constraint file limits clock-path transition`` after reading
every file at the typical corner.

Simulation speed
================

The first netlist runs traced every wire inside the cell models, and the
Liberty flops were modelled twice (Q and an unused QN register). The
workload then took 8.5 minutes and the transform run over 10. With the
cells cleaned by ``opt -purge`` and their inner wires kept out of the trace,
the idle, transform and workload runs take about 4 s, 90 s and 115 s, and
the bench builds in 7 s.

Not checked
===========

- One SPEF, the flow's, serves every corner of the slew check and the
  typical corner of the power runs.
- The five antenna diodes in the SPEF are not in ``6_final.v``, so their
  capacitance is left out of power.
- The transform window is 45,108 cycles since the bench added its unlit
  stream, close to the 50,000-cycle bound that the check enforces.
- Power is zero-delay activity: glitches are not counted.

Layout of the RTL freeze
========================

On the layout of 8ff9100 at 2382 x 1588 um (``build/flow``, bench of
ac97f55), ``make -k -j3 own-checks`` ran all five in 5.5 minutes together
with the other own checks:

.. list-table::
   :header-rows: 1

   * - Run
     - Window (cycles)
     - Total (mW)
     - Standard cells (mW)
     - Macros (mW)
     - Cells over full load
     - Total over full load
   * - idle
     - 2,000
     - 5.360
     - 4.895
     - 0.465
     - 10.0%
     - 10.2%
   * - transform
     - 45,108
     - 14.340
     - 12.012
     - 2.328
     - 24.4%
     - 27.2%
   * - workload
     - 18,852
     - 52.743
     - 49.166
     - 3.576
     - 100%
     - 100%

No SRAM was enabled in idle and neither light bank in transform. At 1.25
times the workload's power (65.9 mW), VDD dropped 6.43 mV (0.536%) and VSS
5.83 mV (0.486%) against 24 mV. The GDS had no shape on TopMetal2, and the
worst clock-tree slew was 155.9 ps at the slow corner against the flow's
1.0 ns limit.
