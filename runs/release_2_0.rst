===========
Release 2.0
===========

Release 2.0 is a 160 MHz grade of the block on a new layout, signed off
at 160 MHz and at the standard 140 MHz on that one layout, and it carries
the w flag of release 1.3.1 in its RTL. This record follows its runs in
order.

The w flag in the sources
=========================

The RTL, model, case generator, top-level bench and formatter unit bench
took the changes that release 1.3.1 kept as patches (6b18f8d), and the case
generator wrote the expected beats again. Every file of the bench and every
expected-beat file equals those of the 1.3.1 copy, and ``signoff lock``
passes (20 of 20 files). Only ``test=edges`` changed.

The bench reads its cases from ``build/eco/src/tests/cases`` when no
``+cases=`` is given, and the sign-off names the power run as
``test=workload``, so adding ``+cases=tests/cases`` to the bench's runs was
tried first and dropped: the power check then found no run of that name::

    ERROR power        0 of 1 items passed, 79 s
            error run: power.workload is plusargs, or one of the bench's runs: test=workload,cases=cases, ...

The case generator now writes every run to that folder as well, and
``make bench-cases`` copies the committed cases there before the bench and
the sign-off.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff lock``
     - LOCK PASS, 0 of 20 locked files missing or changed
   * - ``make bench`` (lock, design, bench)
     - 16 of 16 items, 12 of 12 runs, 39 cycles per vertex
   * - formatter unit bench
     - pass
   * - ``make probe-reset-fabric``
     - PROBE PASS, seeds 1 to 4
   * - release 1.3.1's hand-off netlist (MD5 ``a5ee9487...``, from the
       working build and the clean build alike) against the RTL of HEAD,
       ``make prove-final`` with the hints of HEAD's synthesis
     - EQUIVALENT, 1 minute

The last row shows that the folded RTL is the function of the signed-off
1.3.1 layout. A layout of the folded RTL at 140 MHz was not built, since
release 2.0 builds its own.
