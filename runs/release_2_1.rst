===========
Release 2.1
===========

Release 2.1 mends two defects of release 2.0 and is a new layout, built by
the flow from the mended RTL and signed off again at both grades. The first
defect is in the one-lane build, which the layout does not use; the second
is in the routine ROM, which is logic in the layout.

One-lane staging
================

With ``LANES = 1`` the top level built none of lane 1's banks, but the
decoder still keeps staged word ``n`` in scratch bank ``n mod 2`` and its
copy engine reads it back from there. Every odd staged word of a light,
material or light-model record sent while lighting was off reached the
light bank as 0 when ENABLE turned lighting on. The new run
``tests/lanes1/run.sh`` builds the locked bench on a copy of the top level
with ``LANES = 1`` and runs the case ``lanes1_staging``. On the 2.0 RTL::

    tnl_tb: first mismatch at beat 1 (vertex 1), expected entry 1, core cycle 1367
    tnl_tb:   expected 0000199a0000333300004ccd00010000
    tnl_tb:   got      0000199a0000000000004ccd00000000
    BENCH FAIL lanes1_staging: beat 1 mismatch

The one-lane branch now builds ``u_scr_bank1`` with the decoder as its only
user. The run then passes in 32,553 core cycles, and in 20,365 with
``LANES=2``. The other tie-offs of the branch feed lane 1 alone (its
matrix and light banks, staging writes, Newton requests and releases).

Short eye normals
=================

The derived-matrix routine stored the normal matrix with the constant
exponent -14, which puts ``n = N x normal`` at 0.45 to 1.8 times the
normal's length. A normal 0.05 long then keeps about 12 significant bits in
S15.16, and ``log2(n.n)`` from those words disagrees with ``log2(n.H)``
from the full accumulator by about 1e-3, which shininess 128 turns into a
colour error of up to 0.05. The directed microcode test
``tests/ucode/test_short_normals.py`` and the short-normal part of
``test=exponents`` failed on the 2.0 programs::

    test_short_normal_near_the_half_vector: front 0.7896, reference 0.8214
    test_short_directional: 112 of 128 vertices over 2^-9, worst 0.0246
    exponents    front colour   error 0.0318 (limit 0.00195)
    run short_normal: 12 of 33 vertices outside the Accuracy limits, so no case is written.

The exponent word became a constant of the routine's own, so that no
vertex-program word changes and the throughput schedule stays. We tried
-8 (from ``exp2(6)``) and -6 (from ``exp2(8)``) on the model. At the
smallest normal-matrix scale found in 2,000 random rotations and scales
(row norm 0.445 at -14), normals 0.05 long around the half vector gave:

.. list-table:: Largest colour error at shininess 128, normals 0.05 long, limit 1.95e-3
   :header-rows: 1

   * - Exponent word
     - Directional
     - Positional, two-sided
   * - -14 (release 2.0)
     - 4.6e-2
     - 2.2e-2
   * - -8
     - 1.7e-3
     - 1.2e-3
   * - -6
     - 1.2e-3
     - 1.4e-3

The floor near 1e-3 is the LOG2 result's S15.16 step times the shininess.
-6 leaves the limit a margin of 40% where -8 leaves 14%, and it saturates
values of the positional body only for normals beyond about 36 (rotation
with a uniform scale), twelve times the longest normal of the Accuracy
ranges, so we took -6. The routine's last two instructions and its RET moved to a tail
after light-prepare, so that every routine keeps its word and the stock
store image is that of 2.0.

Review of the mends
===================

A reviewer with the requirements and the plan of the mends alone worked
cases through them on the bit-exact model (design review rows Y1 to Y4).
Two faults came from the larger eye normal or sat just over the limit at
shininess 128:

- A positional light with a constant attenuation of 0.01 (light factor
  100): ``n.L k`` saturated in S15.16, red 0.3597 against 0.5007. The
  positional body now multiplies ``n.L`` by ``1/|n|`` first, front and back,
  with the same words reordered and the same cycles in the schedule model.
- A white highlight: light-prepare rounded the unit H to S15.16 before it
  formed ``N^T H``, 2.04e-3 against the limit of 1.95e-3. It now forms
  ``N^T h`` from the unnormalized h and scales the bank words by ``1/|h|``,
  6.8e-4 after.

The third, a modelview that scales its axes unequally (diag(1, 100, 100)
gives 9.9e-3), is outside the uniform scales that the Accuracy section
covers and became a Known limit. Both fixed cases are tests of their own
and fail on the previous programs.

Layout runs
===========

.. list-table:: Layouts of the mends, flow at 6.25 ns
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS / TNS (ns)
     - Routed utilization
     - Sign-off setup at 160 / 140 MHz, hold (ns)
     - Outcome
   * - mend-a
     - exponent -8, the flow of 2.0
     - -0.485 / -63.1
     - 53.8%
     - +0.254 / +1.146, +0.092
     - ``electrical`` fails, ``fabric_clk`` drives 11 pins
   * - mend-b
     - exponent -6, a buffer for the FIFO's entry gates before the tree
     - -0.299 / -5.4
     - 54.3%
     - +0.172 / +1.064, +0.077
     - routed floorplan check fails on utilization
   * - mend-c
     - as mend-b, with the review's two program fixes
     - -0.338 / -4.6
     - 54.4%
     - not run
     - routed floorplan check fails on utilization
   * - mend-d
     - as mend-c, without the buffer before the tree, and the ECO stage's
       rule for crowded clock ports
     - -0.338 / -4.6
     - 53.9%
     - see the release run
     - kept

In mend-a the tree builder had hung the FIFO's eight entry gates on the
fabric clock port beside its first three buffers::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst fabric_clk 11 (at most 8)

Mend-b and mend-c put a buffer at the gates' centre before the tree was
built, and the port then drove four pins, but both routed over the band of
52% to 54% that the routed floorplan check holds::

    FAIL  utilization: 54.4% (cells 961037 um2, spares and ties 21385 um2, macros 720142 um2, core less keep-out 3129438 um2), planned 53% +- 1

Synthesis of mend-b gave 48,445 cells (742,301 um2 of standard cells,
398 more than 2.0), although the ROM module alone synthesizes to 11 more
cells and 36 um2 more; mend-c gave 48,114. The cells grew in the repairs.
The repair after global routing of mend-b saw -0.472 ns over 959
endpoints, most on the lanes' register-file writes, and sized 3,618 cells
up (1.0% of the area); in mend-c it sized 7,304 up (1.4%). Mend-d reran
mend-c from the tree without the early buffer: the same placement routed at
53.9% (943,778 um2 of cells, 17,259 less), its repair after global routing
took 0.4%, and the tree builder put two leaf buffers alone on the port. So
the early buffer changed the repairs' path far more than its own area. The
ECO stage now checks every clock port against the fanout limit and puts a
port's clock gates behind a buffer of their own only where the tree left
the port crowded, after routing, where it moves nothing else. In mend-d it
found none.

Two other ways to save area were tried or priced and dropped:

- The flow's power recovery after global routing (``RECOVER_POWER``) stops
  with an error of the layout tool, since the flow's helper reports power
  without naming one of the design's corners (the message is in the tools'
  log excerpts).
- Keeping the synthesis buffers in the repair after the tree
  (``SKIP_BUFFER_REMOVAL``), since that repair removed about 2,600 buffers
  and the repair after global routing then buffered about 2,000 nets over
  the fanout limit: mend-c with it routed at 54.9% and missed setup by
  0.059 ns in the flow's own timing.

1,430 tie cells still drive one SRAM test or mask pin each, about 10,000 um2
(0.3 points), which a tie shared by eight neighbouring pins would save.

In mend-d the same rule was probed on the routed database with the FIFO's
eight entry gates moved back onto the fabric clock port::

    PROBE fabric_clk loads before: 10
    ECO: 1 clock ports over the fanout limit: fabric_clk
    ECO: 8 clock gates of fabric_clk behind fabric_clk_gates27480 at 317.04 475.807
    PROBE fabric_clk loads after: 3

Moving the growth constant of the floorplan check to the last section of
the flow settings (173ad41) reran the layout from the floorplan in the
working build; the DEF and GDS came out byte for byte the same.

Release run
===========

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of 07cc403 with an
empty build folder built the layout once, byte for byte the working build's
(DEF ``72246211...``, GDS ``fa02cc0a...``), and ended with make exit 0 after
82 minutes::

    SIGNOFF PASS moraine_tnl: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS moraine_tnl-160mhz: 30 passed; not applicable: frozen, rebuilt, levels, record
    RECOVERY PASS: 12 logs, 19 ranges within the windows at 6250 ps
    3 of 3 survivors caught by the recovery check at 6.25 ns

The first ``signoff run ... --release`` of the standard grade on that build
failed one item, while the fast grade passed (31 passed, record 20 of 20)::

    ERROR faults       24 of 25 items passed, 1812 s
            error final_netlist_gate: the command fails without the fault: make: *** [views.mk:131: prove-final] Error 1

The equivalence checker ended undecided on 239 compare points when its
budget ran out, and named the stage file ``scanned.v`` as missing (the
message is in the tools' log excerpts).

The build folder had grown past 3 GB, so the fault's copy took only the
files of over 1 MB that its ``needs`` list named, and this synthesis writes
a stage file (``scanned.v``) that the list did not name; without it the
proof of the clean netlist ran out of its 30 minutes. The list now takes
``build/flow/synth/hints/*.v`` (ce47a6e). Both ``--release`` runs were made
again at ce47a6e on the same build::

    PASS  faults       25 of 25 items passed, 453 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS moraine_tnl: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  faults       2 of 2 items passed, 432 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS moraine_tnl-160mhz: 31 passed; not applicable: frozen, rebuilt, levels

CI passed 20 of 20 steps on a fresh clone of ce47a6e with an empty home
folder (18 minutes); on 07cc403 the placed floorplan check had failed with
2.0's growth constant (54.0% once routed), which 173ad41 renews.

.. list-table:: Release 2.0 against 2.1, from each one's release run
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1
   * - Setup at 160 / 140 MHz (sign-off)
     - +0.124 / +1.016 ns
     - +0.035 / +0.927 ns
   * - Hold (sign-off)
     - +0.057 ns
     - +0.054 ns
   * - Routed utilization
     - 53.96%
     - 53.9%
   * - Cells (sign-off ``size``)
     - 46,650
     - 46,545
   * - Full-load power, sign-off, 140 / 160 MHz
     - 30.695 / 34.949 mW
     - 30.922 / 35.198 mW
   * - Idle standard-cell share, 140 / 160 MHz
     - 8.9% / 8.6%
     - 9.2% / 8.8%
   * - IR drop, worse rail, sign-off, 140 / 160 MHz
     - 0.321% / 0.367%
     - 0.231% / 0.263%
   * - Largest colour error at shininess 128, normals 0.05 long near the
       half vector
     - 0.046 (model)
     - 1.0e-3
   * - Cycles per vertex, throughput case
     - 39.00
     - 39.00

The kit's extra DRC decks ran on the clean build's GDS in 2,052 s with no
marker (``PASS  drc  3 of 3 items passed``). At that commit ``make
drc-extra`` exited 2 after the run, since its ``tee`` could not open
``build/signoff/drc_extra.log`` in a build folder that had no
``build/signoff`` yet; the target makes the folder first from 911f4b8.

Not run: a one-lane netlist was neither synthesized nor laid out, and of the
bench runs only ``lanes1_staging`` runs with one lane.
