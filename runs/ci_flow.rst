======================================
Flow checks for continuous integration
======================================

``make ci-flow`` and ``make ci-equiv`` take the RTL through synthesis,
floorplan and placement, check the placed layout and its constraints, and
prove the placed netlist equal to the RTL. From an empty build folder, with
all units real, both took 153 s of wall time and 1.3 GB at most:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - synthesis
     - 9
   * - floorplan
     - 21
   * - placement
     - 23
   * - DEF, timing report, picture
     - 12
   * - own checks
     - 8
   * - early sign-off
     - 53
   * - floorplan check, netlist, reference, equivalence
     - 27

Every check passed on that run. The own checks were each seen failing once on
a bad input, as below. These runs used the placement of the stand-in units at
2284 x 1534 um, and the scripts have not changed since.

Constraints
===========

A copy of ``func.sdc`` with one synchronizer misspelled (``u_sync_rd_grey``)
and ``vtx_valid`` left out of the output delays::

  FAIL  build/flow/scratch/bad_func.sdc lists: 3 warnings while reading, first: [WARNING STA-0349] instance 'u_fifo.u_sync_rd_grey.stage1*' not found.
  FAIL  build/flow/scratch/bad_func.sdc unconstrained endpoints: 2 lines, first: Warning: There is 1 unconstrained endpoint.
  2 failed

The first run of the check on ``flow.sdc`` failed on 9,123 unconstrained
endpoints, all of them scan enable pins of flops and clock gates. Their only
constraint was a ``set_max_delay`` from ``scan_en``, which bounds the paths
but leaves the endpoints unclocked. ``scan_en`` now has an input delay on the
core clock in the flow constraints, and its hold check is dropped, since the
tester holds it for many cycles around each change. The bound stays, and the
buffer tree of ``scan_en`` has 1,980 buffers in 16 levels, against 1,836 in
16 levels before at the smaller outline.

A name that matches nothing in synthesis is caught in its log. With the
accumulators misspelled in a copy of the synthesis script, synthesis warned
that ``u_lane0.accumulater*/D`` names nothing, and the synthesis target
stopped there.

Layout
======

A copy of the placement database with ``u_obuf_hi`` moved 2 nm east,
``u_ucode`` turned to R90, ``u_mtx_bank0`` moved west of the core,
``u_scr_bank0`` moved onto the store, and the VDD pin of one NAND2
disconnected::

  FAIL  macros inside the core: 2 outside, such as u_mtx_bank0.g_256x32.u_sram
  FAIL  macro grid: 1 off the 0.005 um grid, such as u_obuf_hi.g_256x64.u_sram at (1481.282, 1125.22)
  FAIL  macro orientation: 1 turned, such as u_ucode.g_64x64.u_sram R90
  FAIL  macro overlap: 1 pairs overlap, such as g_lane1.u_scr_bank1.g_256x32.u_sram and u_ucode.g_64x64.u_sram
  FAIL  macros fixed: 2 not fixed, such as u_obuf_hi.g_256x64.u_sram PLACED
  FAIL  supply pins: 131827 pins, 1 not on their supply net, such as _049818_/VDD on nothing
  FAIL  VDD grid: PSM-0069
  FAIL  VSS grid: PSM-0069
  8 failed

``check_power_grid`` did not see the disconnected NAND2, whose pin still
touches the rail, so the check of every supply pin's net is needed beside it.
On the first placement at 2284 x 1534 um the check found ``u_obuf_hi`` 0.04 um
outside the core (see ``outline_real_units.rst``).

Supply sources
==============

After the outline changed, the sign-off configuration still held the pins of
the planning outline::

  FAIL  supply sources: signoff/moraine_tnl.toml differs from the pins of build/flow/moraine_tnl.place.def
    wanted sources.VDD = [["TopMetal1", 223.4, 767.0], ["TopMetal1", 680.2, 767.0], ...

``supply_sources.py --write`` then rewrote them.

Equivalence
===========

The same job on a copy of the placed netlist with one NAND2 of the Newton
unit (``_049818_``) turned into a NOR2 ended as not equivalent (exit 1) after
2 min 16 s, and named that gate as the suspect. The lines of both runs are in
``tools/log_excerpts.rst``.

Reruns
======

Touching every RTL file, constraint, hook and ``config.mk`` and running
``make place`` again rebuilt nothing (0.9 s). A blank line added to
``capture_place.tcl`` reran the placement alone::

  place: flow/capture_place.tcl changed

and gave the same slack to the last digit.

Not checked
===========

``make ci-flow`` with the RTL list of ``design.json`` as it stands does not
synthesize, since the list lacks the three new RTL files. The runs above took
the list from the working tree.
