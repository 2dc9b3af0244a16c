====
Runs
====

Each run below took the netlist through placement with ``make place`` and was
timed at the slow corner with ``constraints/func.sdc``, ideal clocks and
placement parasitics (``flow/report_timing.tcl``). Utilization counts
standard cells without fill plus macros over the core less the keep-out, as
``scripts/check_floorplan.py`` reports it. The first three runs used the
planning outline of 2012 x 1341 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Cells
     - Flops
     - Utilization
     - core_clk WNS / TNS (ns)
     - fabric_clk WNS (ns)
     - Record
   * - bring-up
     - stand-ins for all six units
     - 43,794
     - 7,521
     - 66.1%
     - -1.468 / -85.2
     - 0.000
     - `flow_bringup.rst <flow_bringup.rst>`_
   * - units-1
     - real decoder, sequencer, lanes and Newton unit, stand-in FIFO and
       formatter
     - 56,288
     - 7,777
     - 69.5%
     - -0.297 / -7.8
     - 0.000
     - `units_place.rst <units_place.rst>`_
   * - units-2
     - as units-1, with a bound on ``scan_en`` in the flow's constraints
     - 56,288
     - 7,777
     - 69.6%
     - -0.263 / -1.1
     - 0.000
     - `units_place.rst <units_place.rst>`_
   * - outline-1
     - as units-2, with the accumulate bound, at 2284 x 1534 um
     - 56,755
     - 7,777
     - 53.2%
     - -0.713 / -318.6
     - 0.000
     - `outline_real_units.rst <outline_real_units.rst>`_
   * - units-3
     - all units real, at 2284 x 1534 um
     - 59,068
     - 8,076
     - 54.5%
     - -1.084 / -16.2
     - 0.000
     - `outline_real_units.rst <outline_real_units.rst>`_
   * - units-4
     - as units-3, at 2315 x 1555 um
     - 59,068
     - 8,076
     - 52.9%
     - -0.708 / -11.2
     - 0.000
     - `outline_real_units.rst <outline_real_units.rst>`_
   * - ci-7b7f614
     - the committed RTL of commit 7b7f614 (Newton front end fixed, early job
       start), from an empty build folder by ``bash .ci/run``
     - 58,310
     - 8,145
     - 52.8%
     - -0.343 / -9.9
     - 0.000
     - `gating_check.rst <gating_check.rst>`_
   * - ci-2b5df26
     - commit 2b5df26 (clock control's enables reset to open), by
       ``bash .ci/run``
     - 58,044
     - 8,145
     - 52.8%
     - -0.373 / -7.8
     - 0.000
     - `layout_to_gds.rst <layout_to_gds.rst>`_
   * - ci-21289d4
     - as ci-2b5df26, with Newton results released a cycle later (reverted)
     - 58,044
     - 8,145
     - 52.8%
     - -0.705 / -6.0
     - 0.000
     - `layout_to_gds.rst <layout_to_gds.rst>`_

The placement targets are -0.357 ns for ``core_clk`` and -0.5 ns for
``fabric_clk``. The floorplan check is seen failing on a macro moved into the
keep-out in `floorplan_check_fault.rst <floorplan_check_fault.rst>`_, and the
checks of ``make ci-flow`` and ``make ci-equiv`` on their own bad inputs in
`ci_flow.rst <ci_flow.rst>`_.
