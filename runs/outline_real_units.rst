=====================================
Outline and constraints for all units
=====================================

These runs size the outline from placed area, first on the committed units
with our stand-in FIFO and formatter, then on the real FIFO, formatter and
routine ROM from the working tree (copied at 17:56 into ``build/flow/rtl``,
since ``design.json`` did not list ``tnl_fifo_handshake.sv``,
``tnl_formatter_port.sv`` and ``tnl_sequencer_rom.sv`` yet). Each went through
``make place`` and was timed at the slow corner with ``func.sdc`` and ideal
clocks.

Outline
=======

The last placement at the planning outline suggested 2284 x 1534 um. With the
stand-ins that came to 53.2%. The real units have 2,300 more cells than the
stand-ins, mostly in the sequencer's routine ROM and the formatter, and took
the same outline to 54.5%, outside the band of 52 to 54%. Sizing again from
that placement, as ``flow/README.rst`` shows, gave 2315 x 1555 um and 52.9%.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Outline (um)
     - Cells placed (um2)
     - Utilization
     - core_clk WNS / TNS (ns)
     - fabric_clk WNS (ns)
   * - stand-in FIFO and formatter
     - 2284 x 1534
     - 1,043,313
     - 53.2%
     - -0.713 / -318.6
     - 0.000
   * - all units real
     - 2284 x 1534
     - 1,087,724
     - 54.5%
     - -1.084 / -16.2
     - 0.000
   * - all units real
     - 2315 x 1555
     - 1,085,425
     - 52.9%
     - -0.708 / -11.2
     - 0.000

Synthesis gives 59,068 cells and 8,076 registers for the real units, and
placement 68,715 instances. The worst placed paths run from
``u_newton.phase[1]`` into the Newton front end's shifter (-0.708 ns) and from
the microcode store's read register back to its address (-0.704 ns).
Placement repairs no timing, so these are to be judged after the clock tree.

Placing at the new outline showed that ``place_macro`` had left ``u_obuf_hi``
0.04 um past the east core edge at every outline so far, since it rounds to
the nearest track. The floorplan check missed it, because it takes the core
from the settings, not from the database. ``macro_place.tcl`` now steps such a
macro back inside.

Crossings
=========

``common.sdc`` and the sign-off configuration now name the real FIFO's
registers: the gray pointers (``u_wr_ptr_sync``, ``u_rd_ptr_sync``), the
handshake states and reset requests of ``u_fabric_handshake`` and
``u_core_handshake``, and the entries ``u_fifo.entry``. Each crossing is
bounded to one core period without hold. A crossings and structure run of
the sign-off on the placed DEF (``build/signoff/crossings_place``) found
every crossing under its entry::

  func  u_core_rst_sync.stage2  core_clk    u_fifo.u_fabric_handshake.u_reset_sync.stage1  fabric_clk  synchroniser/u_core_rst_sync.stage2
  func  u_fifo.entry[0][0]      fabric_clk  u_decoder.data_q[0]                            core_clk    qualified/u_fifo.entry

It failed only on the entry for the resets in shift mode, which matched
nothing, since shift mode is not searched::

  fail other/core_rst_n: core_rst_n, fabric_rst_n: matches no crossing that an earlier entry has not taken

That entry is removed, and so are the pending rows for structure and
crossings, under which nothing failed.

Accumulate loop
===============

The lanes' accumulate loop gets a 5.5 ns bound in synthesis alone. The same
RTL with and without it:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Loop arrival (ns)
     - Cells
     - Area (um2)
   * - without the bound
     - 7.296
     - 56,287
     - 1,587,231
   * - with the bound
     - 5.349
     - 56,755
     - 1,590,443

The arrival includes 0.275 ns of clock to output. With the real units the loop
arrives at 5.436 ns.

Clock gating
============

91.8% of the flops sit behind a clock gate (7,414 of 8,076), against 92%
required. 627 of the 662 ungated flops are the FIFO's, 512 of them its
entries. Synthesis gates no register whose enable comes from a register with
an untimed clear, and every fabric-domain clear passes the reset bypass
behind ``test_mode``, which synthesis times to the core clock. Timing
``test_mode`` to the fabric clock gates the FIFO but drops the core's gates
from 1,370 to 119, and declaring the resets changed nothing. The entries need
their gates in the RTL, one ``tnl_clock_gate`` per entry on ``fabric_clk``
with the entry's write enable, which would bring the share to about 98%.

Not checked
===========

The shift mode was not searched for crossings. Timing after the clock tree
and hold are not run yet.
