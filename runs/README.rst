====
Runs
====

Each run below took the netlist through placement with ``make place`` or to
the GDS with ``make final``. Placed timing is at the slow corner with
``constraints/func.sdc``, ideal clocks and placement parasitics
(``flow/report_timing.tcl``); from layout-3 on it uses the slow corner's wire
capacitance, which reads 0.2 to 0.3 ns worse than the platform's nominal
figures. Routed setup and hold come from the whole sign-off run (every mode
and corner, extracted), or from the flow's own report on the extracted final
database where no sign-off run judged the layout. Utilization counts standard
cells without fill plus macros over the core less the keep-out, placed for
placement runs and routed for the others, as ``scripts/check_floorplan.py``
reports it. Overflow is the gcells over capacity after global routing and
its repair, and DRC the kit decks' markers in the sign-off run. The first
three runs used the planning outline of 2012 x 1341 um. ``fabric_clk`` met
its bar in every run (WNS 0.000 ns).

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - Cells
     - Utilization
     - core_clk WNS / TNS (ns)
     - Hold (ns)
     - Overflow (gcells)
     - DRC markers
     - Record
   * - bring-up
     - stand-ins for all six units
     - placement
     - 43,794
     - 66.1%
     - -1.468 / -85.2
     - -
     - -
     - -
     - `flow_bringup.rst <flow_bringup.rst>`_
   * - units-1
     - real decoder, sequencer, lanes and Newton unit, stand-in FIFO and formatter
     - placement
     - 56,288
     - 69.5%
     - -0.297 / -7.8
     - -
     - -
     - -
     - `units_place.rst <units_place.rst>`_
   * - units-2
     - as units-1, with a bound on ``scan_en`` in the flow's constraints
     - placement
     - 56,288
     - 69.6%
     - -0.263 / -1.1
     - -
     - -
     - -
     - `units_place.rst <units_place.rst>`_
   * - outline-1
     - as units-2, with the accumulate bound, at 2284 x 1534 um
     - placement
     - 56,755
     - 53.2%
     - -0.713 / -318.6
     - -
     - -
     - -
     - `outline_real_units.rst <outline_real_units.rst>`_
   * - units-3
     - all units real, at 2284 x 1534 um
     - placement
     - 59,068
     - 54.5%
     - -1.084 / -16.2
     - -
     - -
     - -
     - `outline_real_units.rst <outline_real_units.rst>`_
   * - units-4
     - as units-3, at 2315 x 1555 um
     - placement
     - 59,068
     - 52.9%
     - -0.708 / -11.2
     - -
     - -
     - -
     - `outline_real_units.rst <outline_real_units.rst>`_
   * - ci-7b7f614
     - 7b7f614 (Newton front end fixed, early job start), by ``bash .ci/run``
     - placement
     - 58,310
     - 52.8%
     - -0.343 / -9.9
     - -
     - -
     - -
     - `gating_check.rst <gating_check.rst>`_
   * - ci-2b5df26
     - 2b5df26 (clock control's enables reset to open), by ``bash .ci/run``
     - placement
     - 58,044
     - 52.8%
     - -0.373 / -7.8
     - -
     - -
     - -
     - `layout_to_gds.rst <layout_to_gds.rst>`_
   * - ci-21289d4
     - as ci-2b5df26, Newton results released a cycle later (reverted)
     - placement
     - 58,044
     - 52.8%
     - -0.705 / -6.0
     - -
     - -
     - -
     - `layout_to_gds.rst <layout_to_gds.rst>`_
   * - layout-1
     - RTL of 19:22, 2315 x 1555 um
     - GDS, sign-off
     - 58,061
     - 54.2%
     - -0.231 (sign-off)
     - 0.057
     - 20
     - 2,842 (main deck; extra decks stopped)
     - `layout_to_gds.rst <layout_to_gds.rst>`_
   * - layout-2
     - as layout-1, with the seam, cut rows and slew margin
     - GDS, sign-off
     - 58,061
     - 54.5%
     - -0.205 (sign-off)
     - 0.008
     - 41
     - 4 (extra decks stopped)
     - `layout_to_gds.rst <layout_to_gds.rst>`_
   * - layout-3
     - 6b8ff2f
     - GDS, sign-off
     - 58,032
     - 55.8%
     - -0.918 / -17.2 placed; +0.426 (sign-off)
     - 0.024
     - 28
     - 0 (all decks)
     - `layout_to_gds.rst <layout_to_gds.rst>`_
   * - rtl-fifo
     - fd63299 (FIFO words as registers), 2315 x 1555 um
     - GDS, rtl and crossings
     - 58,044
     - 55.8%
     - 0.000 (flow, extracted)
     - -
     - 28
     - not run
     - `rtl_check.rst <rtl_check.rst>`_
   * - outline-2
     - fd63299 at 2382 x 1588 um
     - GDS
     - 58,044
     - 52.4%
     - -0.710 / -6.1 placed; 0.000 (flow, extracted)
     - -
     - 10
     - not run
     - `placement_bar.rst <placement_bar.rst>`_
   * - p1 to p7
     - lane and Newton trials at 2315 x 1555 um
     - placement
     - -
     - -
     - -0.269 to -0.865
     - -
     - -
     - -
     - `placement_bar.rst <placement_bar.rst>`_
   * - p8
     - lane copies at 2382 x 1588 um
     - placement
     - -
     - -
     - -0.523 / -114.8
     - -
     - -
     - -
     - `placement_bar.rst <placement_bar.rst>`_
   * - freeze
     - 8ff9100 (p9), 2382 x 1588 um
     - GDS, sign-off, own checks
     - 59,022
     - 53.5%
     - -0.279 / -1.6 placed; +0.206 (sign-off)
     - 0.043
     - 15
     - 0 (main deck; extra decks off)
     - `freeze.rst <freeze.rst>`_
   * - freeze-clean
     - e2756a1 (RTL of 8ff9100), from a clean checkout by ``make signoff``
     - GDS, sign-off (PASS), own checks
     - 59,022
     - 53.5%
     - -0.279 / -1.6 placed; +0.206 (sign-off)
     - 0.043
     - 15
     - 0 (main deck; extra decks off)
     - `freeze.rst <freeze.rst>`_
   * - eco
     - the freeze layout with the timing ECO after routing
     - GDS, sign-off slack, electrical and layout checks
     - 59,022
     - 53.5%
     - +0.206 (sign-off)
     - 0.091
     - 15
     - 0 (main deck; extra decks off)
     - `eco.rst <eco.rst>`_
   * - case5
     - a19cbe1 (decoder's microcode flag), 2382 x 1588 um, no ECO stage
     - GDS, sign-off slack and electrical
     - 58,974
     - -
     - -0.354 / -1.9 placed; +0.455 (sign-off)
     - 0.022
     - 28
     - not run
     - `closure.rst <closure.rst>`_
   * - final
     - 755e1c3, from a clean checkout by ``make signoff``, with the ECO stage
     - GDS, sign-off (PASS), own checks, views
     - 58,974
     - 53.8%
     - -0.354 / -1.9 placed; +0.455 (sign-off)
     - 0.022
     - 28
     - 0 (all decks; extra decks in a run of their own)
     - `closure.rst <closure.rst>`_
   * - release
     - 62a6cc0, from a clean checkout by ``make signoff`` and
       ``signoff --release``
     - GDS, sign-off (PASS twice), own checks, views
     - 58,974
     - 53.8%
     - -0.354 / -1.9 placed; +0.455 (sign-off)
     - 0.022
     - 28
     - 0 (main deck)
     - `release.rst <release.rst>`_
   * - trial-1.1a
     - one register-file write bus (its Newton writes simplified), no operand
       copies, 8 flops a gate; 2326 x 1551 um. The lane's single write port
       and the formatter's direct buffer writes were committed in 9658022,
       whose title names only the synthesis effort; fe07a30 and b5c2670,
       titled after them, hold only their documents
     - placement, 4 threads
     - 51,539
     - -
     - -0.250 / -
     - -
     - -
     - -
     - `area_release_1_0.rst <area_release_1_0.rst>`_
   * - trial-1.1b
     - 1.1 netlist of 20 register words before the Newton change; first
       1.1 outline of 2229 x 1486 um
     - global route
     - 47,079
     - 53.0% (flow's figure after global routing)
     - 0.000 after repair
     - -
     - 4
     - -
     - Physical design document, Outline
   * - final-1.1
     - 2d67f2d, from a clean checkout by ``make signoff`` with ``--record``
     - GDS, sign-off (PASS), own checks, views
     - 46,985
     - 53.3%
     - -0.238 / -1.1 placed; +0.315 (sign-off)
     - 0.082
     - 8
     - 0 (main deck)
     - `release_1_1.rst <release_1_1.rst>`_
   * - release-1.1
     - 15565cc, from a clean checkout by ``make signoff`` and
       ``signoff --release``
     - GDS, sign-off (PASS twice), own checks, views
     - 46,985
     - 53.3%
     - -0.238 / -1.1 placed; +0.315 (sign-off)
     - 0.082
     - 8
     - 0 (all decks; extra decks in a run of their own)
     - `release_1_1.rst <release_1_1.rst>`_
   * - trial-1.1.1
     - 70b71e5, from a clean checkout by ``make signoff``; the 1.1 layout
       with the bench and checks of 1.1.1
     - GDS, sign-off (FAIL on the faults check only: the hand-off netlist was
       written after the sign-off), own checks, views, proof of the hand-off
       netlist
     - 46,985
     - 53.3%
     - -0.238 / -1.1 placed; +0.315 (sign-off)
     - 0.082
     - 8
     - 0 (main deck)
     - `release_1_1_1.rst <release_1_1_1.rst>`_
   * - release-1.1.1
     - dda6059, from a clean checkout by ``make signoff`` and
       ``signoff --release``
     - GDS, proof of the hand-off netlist, sign-off (PASS twice), own checks,
       views
     - 46,985
     - 53.3%
     - -0.238 / -1.1 placed; +0.315 (sign-off)
     - 0.082
     - 8
     - 0 (main deck)
     - `release_1_1_1.rst <release_1_1_1.rst>`_
   * - power-1.2a
     - Newton load enables and SRAM read and write enables held low, buffers
       600 um apart (first layout of release 1.2)
     - GDS, own power checks
     - 47,250 (synthesis)
     - not measured
     - +0.487 (the ECO stage's own report)
     - +0.002 (ECO stage, fast)
     - 14
     - not run
     - `clock_tree.rst <clock_tree.rst>`_
   * - trial-1.2
     - ee015de, from a clean checkout by ``make signoff``: the Newton enables
       without the SRAM enable change, clock nets on Metal4 and Metal5
     - GDS, sign-off (PASS), own checks, views, proof of the hand-off netlist
     - 47,318
     - 53.0%
     - +0.429 (sign-off)
     - 0.032
     - 45
     - 0 (main deck)
     - `clock_tree.rst <clock_tree.rst>`_
   * - release-1.2
     - 7031e2b (RTL freeze 9b6c525), from a clean checkout by ``make
       signoff`` and ``signoff --release``; slew aim of 200 ps
     - GDS, proof of the hand-off netlist, sign-off (PASS), own checks,
       views, the kit's extra decks
     - 47,318
     - 52.3%
     - -0.473 / -7.0 placed; +0.397 (sign-off)
     - 0.040
     - 26
     - 0 (main deck)
     - `release_1_2.rst <release_1_2.rst>`_
   * - trial-1.3
     - 25a3d94, the first layout with spare islands and decap, in the
       working build
     - GDS, views, proof of the hand-off netlist, sign-off (PASS but the
       record, before it was renewed)
     - 47,318
     - 53.4%
     - -0.471 / -22.4 placed; +0.482 (sign-off)
     - 0.086
     - 11
     - 0 (main deck)
     - `release_1_3.rst <release_1_3.rst>`_
   * - pins-1.3
     - 3387934: every pin held where release 1.2 put it (not kept)
     - GDS, own power checks
     - 47,318
     - not measured
     - -0.325 / -7.0 placed; +0.275 (the ECO stage's own report)
     - +0.001 (ECO stage, fast)
     - not recorded
     - not run
     - `release_1_3.rst <release_1_3.rst>`_
   * - release-1.3
     - f5e6630 (RTL freeze 9b6c525), from a clean checkout by ``make
       signoff``; the same layout as trial-1.3
     - GDS, proof of the hand-off netlist, sign-off (PASS), own checks,
       views, the kit's extra decks
     - 47,318
     - 53.4%
     - -0.471 / -22.4 placed; +0.482 (sign-off)
     - 0.086
     - 11
     - 0 (main deck and extra decks)
     - `release_1_3.rst <release_1_3.rst>`_
   * - trial-1.3.1
     - the metal change of release 1.3.1 on the release 1.3 database in the
       working build (cab3b23 to b9aa78f), patched RTL
     - GDS, views, proof of the netlist, sign-off in two parts (every check
       passed; the first run was killed for lack of memory after ``power``),
       own checks, the kit's extra decks
     - 47,318 and 49 spares used
     - 53.4%
     - sign-off ``slack`` passed, its figure not printed (run killed);
       new paths +3.970 and +4.134
     - passed, not printed
     - 0 (router)
     - 0 (main deck and extra decks)
     - `release_1_3_1.rst <release_1_3_1.rst>`_
   * - release-1.3.1
     - 3523075, from a clean checkout by ``make signoff``; the same DEF and
       GDS as trial-1.3.1
     - release 1.3 and the change: GDS, proofs, both sign-offs (PASS), own
       checks, views, the kit's extra decks on the change
     - 47,318 and 49 spares used
     - 53.4%
     - +0.483 (sign-off)
     - 0.086
     - 0 (router)
     - 0 (main deck and extra decks)
     - `release_1_3_1.rst <release_1_3_1.rst>`_
   * - trial-2.0
     - the RTL with the w flag, layout scripts of 1.3, at 6.25 ns
     - GDS
     - 47,491 after synthesis
     - 53.9%
     - -1.275 / -29.1 placed at 6.25 ns; +0.235 routed (flow)
     - 0.007 (flow)
     - 15
     - not run
     - `release_2_0.rst <release_2_0.rst>`_
   * - r1-2.0
     - round 1 (0c9859d)
     - GDS
     - not recorded
     - 53.8%
     - -0.258 (flow at 0.188 ns), -0.523 (flow at 0.215 ns) placed; +0.082 routed (flow)
     - 0.001 (flow, port margin)
     - 1
     - not run
     - `release_2_0.rst <release_2_0.rst>`_
   * - r2-2.0
     - round 2 (3dac8a5)
     - GDS, the kit's extra decks
     - 48,047 after synthesis
     - 53.96%
     - -0.297 / -2.8 placed; +0.131 routed (flow)
     - 0.001 (flow, port margin)
     - 2
     - 0 (extra decks)
     - `release_2_0.rst <release_2_0.rst>`_
   * - release-2.0
     - 8808b73, from a clean checkout by ``make signoff``
     - GDS, views, both sign-offs, own checks of both grades, the kit's
       extra decks
     - 46,650 (sign-off)
     - 53.96%
     - +0.124 at 160 MHz, +1.016 at 140 MHz (sign-off)
     - 0.057
     - 2
     - 0 (main deck and extra decks)
     - `release_2_0.rst <release_2_0.rst>`_
   * - mend-a
     - the mends of 2.1 with the exponent word -8 (7b9da26's RTL at -8)
     - GDS, sign-off slack, electrical and clocks
     - not recorded
     - 53.8%
     - -0.485 / -63.1 placed; +0.254 at 160 MHz, +1.146 at 140 MHz (sign-off)
     - 0.092
     - 29
     - not run
     - `release_2_1.rst <release_2_1.rst>`_
   * - mend-b
     - exponent -6, the entry gates' buffer before the tree (5d02547)
     - GDS, sign-off slack, electrical and clocks
     - 48,445 after synthesis
     - 54.3%
     - -0.299 / -5.4 placed; +0.172 at 160 MHz, +1.064 at 140 MHz (sign-off)
     - 0.077
     - 3
     - not run
     - `release_2_1.rst <release_2_1.rst>`_
   * - mend-c
     - as mend-b with the review's two program fixes (33168e1)
     - GDS
     - 48,114 after synthesis
     - 54.4%
     - -0.338 / -4.6 placed; +0.006 routed (flow)
     - 0.000 (flow)
     - 3
     - not run
     - `release_2_1.rst <release_2_1.rst>`_
   * - mend-d
     - as mend-c, the buffer moved to the ECO stage's rule (07cc403)
     - GDS, sign-off slack, electrical and clocks
     - 48,114 after synthesis
     - 53.9%
     - -0.338 / -4.6 placed; +0.035 at 160 MHz, +0.927 at 140 MHz (sign-off)
     - 0.054
     - 20
     - not run
     - `release_2_1.rst <release_2_1.rst>`_
   * - release-2.1
     - 07cc403, from a clean checkout by ``make signoff``
     - GDS, views, both sign-offs, own checks of both grades, the kit's
       extra decks
     - 46,545 (sign-off)
     - 53.9%
     - +0.035 at 160 MHz, +0.927 at 140 MHz (sign-off)
     - 0.054
     - 20
     - 0 (main deck and extra decks)
     - `release_2_1.rst <release_2_1.rst>`_
   * - fix-a
     - the eye normal at the normal's own scale, the flow of 2.1 (8b5bab1)
     - GDS, sign-off at 140 MHz
     - 48,318 after synthesis
     - 54.1%
     - -0.175 / -4.6 placed; +1.070 at 140 MHz (sign-off)
     - 0.038
     - 19
     - 0 (main deck)
     - `release_2_2.rst <release_2_2.rst>`_
   * - fix-a, tie probe
     - fix-a with the SRAMs' tie cells shared at the floorplan
     - GDS
     - 48,318 after synthesis
     - 54.0%
     - -0.175 / -4.6 placed
     - not measured
     - not measured
     - not run
     - `release_2_2.rst <release_2_2.rst>`_
   * - fix-b
     - fix-a with power recovery after global routing (8b8e338)
     - GDS, sign-off slack, electrical and clocks at 160 MHz
     - 48,318 after synthesis
     - 53.9%
     - -0.175 / -4.6 placed; +0.192 at 160 MHz (sign-off)
     - 0.071
     - 5
     - not run
     - `release_2_2.rst <release_2_2.rst>`_
   * - release-2.2
     - 8b8e338, from a clean checkout by ``make signoff``
     - GDS, views, both sign-offs, own checks of both grades, the kit's
       extra decks
     - 47,049 (sign-off)
     - 53.9%
     - +0.192 at 160 MHz, +1.084 at 140 MHz (sign-off)
     - 0.071
     - 5
     - 0 (main deck and extra decks)
     - `release_2_2.rst <release_2_2.rst>`_

The placement targets are -0.357 ns for ``core_clk`` and -0.5 ns for
``fabric_clk``. The floorplan check is seen failing on a macro moved into the
keep-out in `floorplan_check_fault.rst <floorplan_check_fault.rst>`_, and on
the outline of 2315 x 1555 um, which is not 3:2 and left the routed
utilization at 55.8%, in `freeze.rst <freeze.rst>`_. The checks
of ``make ci-flow`` and ``make ci-equiv`` are seen failing on their own bad
inputs in `ci_flow.rst <ci_flow.rst>`_, the netlist simulations in
`netlist_checks.rst <netlist_checks.rst>`_ and the power, IR, TopMetal2 and
clock-slew checks in `power_checks.rst <power_checks.rst>`_, and the proof of
the hand-off netlist in `final_netlist_proof.rst <final_netlist_proof.rst>`_.
The ECO stage's timing is compared with the sign-off's in
`eco_timing.rst <eco_timing.rst>`_, for release 1.2 too. Release 1.2's power
by kind and unit is in `power_breakdown.rst <power_breakdown.rst>`_ and its
clock tree, with every experiment and the attempts on idle power, in
`clock_tree.rst <clock_tree.rst>`_. The checks that
the lost-packet resets of ``test=reset_fabric`` fall with the packets held are
in `reset_fabric_case.rst <reset_fabric_case.rst>`_.
