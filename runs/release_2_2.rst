===========
Release 2.2
===========

Release 2.2 mends the scale of the eye normal in the lit programs, which is
microcode in the store and in the routine ROM, and is a new layout built by
the flow from the mended RTL, with one change to the flow, and signed off
again at both grades.

The normal's own scale
======================

Release 2.1 wrote the normal matrix's exponent word (MTX 247) as the
constant -6, so ``n = N x normal`` sat at 114 to 456 times the normal in
S15.16 whatever the normal's own length. Normals longer than a few tens
saturated ``n`` and ``n.L``, and a modelview that compresses one axis made
the eye normal of a short normal that much shorter again. With the programs
of release 2.1 the new tests gave::

    test_long_normal_diffuse: length 500: (0.7071, 0.7071, 0.7071, 1.0000); length 1000: ...
    test_axis_ratio_example: front colour (0.9953, ...), reference (0.9975, ...)
    test_normals_16_to_10000: 96 of 192 vertices over 0.00195: ... 0.733 in the back colour
    test_largest_normals: 96 of 96 vertices over 0.00195: 0.914 in the front colour ...
    test_axis_ratios: 25 of 64 vertices over 0.00195: 0.00699 in the front colour ...
    run exponents: 22 of 106 vertices outside the Accuracy limits, so no case is written.

A fixed scale cannot serve both ends: from a normal 0.05 long under an axis
ratio of 100 to one of 56,000, the eye normal spans about 2^29, and S15.16
holds 2^31 with 18 bits needed for the highlight at shininess 128. The lit
programs now scan the normal in the buffer against the constant 16384.0
(three MAC cycles) and write ``n`` with NWRITE, which shifts it by the
normal's own bit length. The directional bodies write ``n.L`` the same way,
and the positional body forms ``n.u`` and ``h.n`` in KEEP mode. For the scale
to be known, the derived program writes the normal matrix with its largest
element at exactly 25 bits and no exponent (a scan over all nine products,
NWRITE at 31 bits into the registers, KEEP times 1/64 into the bank). The
mantissas of ``n`` then stay below 2^29.4 for any normal and matrix, and
above 2^24 for a rotation at a uniform scale (2^17 at an axis ratio of
100). Every program leaves the scan register clear, and the directional
bodies scan again after the throughput path has cleared it.

A probe over eight axis settings (uniform, ratios 30, 100 and 300, and
0.01, 0.1, 1), five length ranges from 0.05 to 56,000, the three light mixes
and both matrix formats, one- and two-sided, found no colour over 2^-9
(largest 1.1e-3 at a ratio of 300). The tests hold ratios up to 100, and the
Microcode document's Known limits give the bits left beyond.

Cycles
======

The scan costs three issue cycles, the CLRS one, and the normal matrix no
longer needs an exponent read, so the throughput pair went from 78 to 80
cycles in the cycle model and on the sequencer RTL, 40.00 per vertex, the
goal itself. The CLRS had to sit where the pair waits anyway: at the start
of the pair it cost four cycles of fetch (84 a pair), and before the final
clamp one (81). We searched the order of the pair's words in the cycle model
(a random walk over orders that keep the data dependencies) and tried two
rearrangements of the colour sum, adding the diffuse term before the clamp
(85 to 89 a pair, since the chain from ``1/|n|`` to the clamp then sets the
pair) and taking ``1/w`` from the clip transform's w (97 or more, since the
reciprocal's 20 cycles then follow the transform). None beat 80.

.. list-table:: Cycles per pair, ``python3 model/schedule.py --cases``
   :header-rows: 1

   * - Case
     - Release 2.1
     - Release 2.2
   * - One directional light (throughput case)
     - 78
     - 80
   * - The same, two-sided
     - 134
     - 140
   * - Two directional lights
     - 130
     - 135
   * - One positional light, or one spot
     - 239
     - 244
   * - Eight lights, 1, 3, 5 and 7 positional
     - 918
     - 939
   * - Eight lights, 0 to 3 positional
     - 954
     - 978
   * - Eight lights, 4 to 7 positional
     - 920
     - 937
   * - Lighting on, no light enabled
     - 44
     - 44
   * - Lighting off
     - 43
     - 43

The release 2.1 column runs the same cases on the programs and the cycle
model of release 2.1. The lit cases take 0 to 24 cycles more a pair, from
the scan and the CLRS of each later light body; the most is with lights 0
to 3 positional. The release 2.1 documents gave 954 for "eight lights, four
of them positional", which was that order.

``make probe-pair-cases`` runs every case of the table on the top-level
bench with the RTL of 8b8e338 (the RTL is the same at the commit that added
the probe): the stock store, the case's lights, 128 vertices back to back,
and 32 pairs measured after the first buffer. Every case took exactly the
model's cycles a pair, with every beat as the model's. With one cycle a pair
added to the model's figures (``OFFSET=1``) the probe fails on all ten
cases.

The longest gap between output vertices in ``test=reset_fabric`` rose from
4,887 to 4,945 core cycles, under the host's quiet time of 8,192.

Layout runs
===========

.. list-table:: Layouts of release 2.2, flow at 6.25 ns
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS / TNS (ns)
     - Routed utilization
     - Outcome
   * - fix-a
     - the mended ROM, the flow of release 2.1
     - -0.175 / -4.6
     - 54.1% (952,794 um2 of cells)
     - routed floorplan check fails on utilization; 140 MHz sign-off 30
       passed, record aside (setup +1.070 ns, hold +0.038 ns)
   * - tie probe
     - fix-a with the SRAMs' constant pins sharing tie cells, up to 8 a cell,
       after the floorplan
     - the same
     - 54.0% (949,613 um2)
     - the placement's repair gave every pin a tie cell again (1,239
       added), so the probe saved nothing; dropped
   * - fix-b
     - fix-a's placement and tree, with power recovery after global routing
     - -0.175 / -4.6
     - 53.9% (944,353 um2)
     - kept

Synthesis gave 48,318 cells, 204 more than release 2.1, and the sequencer
1,160 um2 more for the 21 new ROM words; the rest of the growth came in the
repairs. After the tree 657 endpoints failed at the start of the repair
(TNS -61.1 ns) against 282 (-37.3 ns) in release 2.1, and after global
routing 1,269 (TNS -205 ns) against 851 (-101.5 ns), so the repairs sized
more cells up. The flow's own power recovery stops on its power report once
two corners are loaded (release 2.1, tools' log excerpts), so
``flow/power_recovery.tcl`` runs it in the hook after global routing,
keeping 0.1 ns of setup slack at 6.25 ns. Its repair table is in the tools'
log excerpts (Release 2.2): it started from -0.521 ns over four endpoints at
the global route's estimate, ended at +0.151 ns, and took 0.5% off the area.
It sized 3,138 cells down and 442 up. The sign-off's slack, electrical and
clocks checks of the fast grade on fix-b passed with +0.192 ns of setup and
+0.071 ns of hold, where release 2.1 had +0.035 ns and +0.054 ns.

Tests
=====

.. list-table:: Largest colour error, front and back, limit 1.95e-3
   :header-rows: 1

   * - Test
     - Release 2.1 programs
     - Release 2.2 programs
   * - ``test_normals_16_to_10000``
     - 0.733 (96 of 192 vertices over)
     - 7.8e-4 and 8.8e-4
   * - ``test_largest_normals``
     - 0.914 (96 of 96 over)
     - 4.9e-4 and 2.7e-4
   * - ``test_axis_ratios``
     - 6.99e-3 (25 of 64 over in the first scene)
     - 7.6e-4 and 9.7e-4
   * - ``test_axis_ratio_example``
     - 2.2e-3 (0.9953 against 0.9975)
     - 1.9e-4
   * - ``test_long_normal_diffuse``
     - 0.7071 from length 500 on (0.8 expected)
     - 0x0000cccd at every length
   * - ``test=exponents``, last part, in the generator
     - refused, 22 of 106 vertices outside
     - 4.5e-4 and 6.7e-4

Every other microcode test passes with both sets of programs. The top-level
bench passes its 16 runs with the new expected beats and measures 40.00
cycles per vertex; ``make bench-lanes1`` and the unit benches pass on the
new ROM. The sequencer's program runs give 80 cycles a pair at a lone
request's Newton latency, 85 at the bound and 102 at 21 cycles, as before
except the first (78).

Release run
===========

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of 8b8e338 with an
empty build folder built the layout once, byte for byte the working build's
(DEF ``adf5e3a9...``, GDS ``d2da80d5...``), and ended with make exit 0::

    SIGNOFF PASS moraine_tnl: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS moraine_tnl-160mhz: 30 passed; not applicable: frozen, rebuilt, levels, record

Every own check of both grades passed (power, IR drop at 1.25 times full
load, gating, scan, reset, clock-tree slew, spares, floorplan, recovery at
160 MHz with its planted bad log, the three fast-grade survivors caught).
``signoff run ... --release`` on the same build then gave, for each
configuration in a folder of its own::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS moraine_tnl: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS moraine_tnl-160mhz: 31 passed; not applicable: frozen, rebuilt, levels

.. list-table:: Release 2.1 against 2.2, sign-off and own runs
   :header-rows: 1

   * - Figure
     - 2.1
     - 2.2
   * - Setup at 140 / 160 MHz (sign-off)
     - +0.927 / +0.035 ns
     - +1.084 / +0.192 ns
   * - Hold, every corner and mode
     - +0.054 ns
     - +0.071 ns
   * - Routed utilization
     - 53.9%
     - 53.9%
   * - Full-load power at 140 / 160 MHz (sign-off)
     - 30.922 / 35.198 mW
     - 30.811 / 35.078 mW
   * - Idle standard-cell share at 140 / 160 MHz (own)
     - 9.2% / 8.8%
     - 8.8% / 8.5%
   * - IR drop, worse rail, at 140 / 160 MHz (sign-off)
     - 0.231% / 0.263%
     - 0.235% / 0.269%
   * - Cycles per vertex, throughput run
     - 39.00
     - 40.00

``make drc-extra`` on the clean build's GDS then passed the kit's extra
decks with no marker in 2,276 s.

Not checked: the one-lane build beyond ``lanes1_staging``, the normal range
beyond an axis ratio of 100 in a test (a probe reached 300), and the
throughput of any case but the throughput run on the RTL other than by the
sequencer's program runs.
