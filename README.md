# Moraine-TnL

Moraine-TnL is the fixed-point transform and lighting engine of an
instrument-cluster display controller. It takes 64-bit configuration and
vertex packets on a 100 MHz fabric clock, runs the OpenGL ES 1.0 Common-Lite
vertex pipeline in S15.16 with saturation on a 140 MHz core clock (two
microcoded multiply-accumulate lanes, a shared reciprocal, inverse square root,
log2 and exp2 unit), and sends transformed, lit and clipped vertices to the
rasterizer as 128-bit beats. It is one flat block, `moraine_tnl`, in IHP
SG13G2 with eleven kit SRAMs, signed off at the slow corner (1.08 V, 125 C).

![Routed moraine_tnl](doc/layout.png)

Final layout of release 1.1, 2229 x 1486 um, written by `make picture` from
`make signoff` on a clean checkout of 2d67f2d (release 1.1.1 rebuilds the
same DEF byte for byte): the lane 0 macro row along the
south edge, lane 1 along the north edge, the input vertex buffers back to back
at the west, the microcode store and a scratch bank at the centre, `u_obuf_hi`
below the keep-out at the northeast corner.

## Targets and results

Release 1.1.1 is the current design: the design and layout of release 1.1
with a sharper bench and more checks behind the sign-off. Its figures come
from `make signoff` on a clean checkout of dda6059 (empty build folder,
37 minutes), which built the final layout from the sources, proved the
hand-off netlist against the RTL and ran the whole sign-off, every own
check, the hand-off views and the known-risk figures, followed by
`signoff run --release` on the same build (record in
`runs/release_1_1_1.rst`), and from CI on a fresh clone of 885c33f
(`bash .ci/run`, 17 of 17 steps), unless the row says otherwise. The final DEF
of that run equals the one of release 1.1 byte for byte.

| Target | Bar | Measured | Run |
| --- | --- | --- | --- |
| Bench, 12 runs against the bit-exact model, review cases 5 and 6 in the reset runs | all pass | 12 of 12 pass (16 of 16 items) | CI, sign-off `bench` |
| Bench from Verilator's random initial values | every run passes | seeds 1 to 16: 192 of 192 runs | `make bench-seeds` (seeds 14 and 16 in CI), `runs/random_start.rst` |
| Lost-packet resets of `test=reset_fabric` fall with the packets held | both events | both, at the ports and by the probe of the decoder and the FIFO | bench, `make probe-reset-fabric` (CI), `runs/reset_fabric_case.rst` |
| Faults planted in copies of the project (park, hand-over and interlocks, fabric-reset case, hand-off netlist) | each fails its check | 19 of 19 | sign-off `faults` |
| Throughput, one directional light | at most 40 cycles per vertex | 39.00 (39.00 at shininess 128) | bench `+test=throughput` |
| Mutants caught | 85% of all, 70% of control | 30 of 30, 20 of 20, no survivor | CI, sign-off `mutants` |
| Mutants of other draws (seeds 2 to 5), a review only | the same bars | seed 2: 27/30, 15/20; seed 3: 30/30, 18/20; seed 4: 28/30, 20/20; seed 5: 28/30, 20/20 (before: 26/30 and 13/20, 28/30 and 17/20, 25/30 and 19/20, 28/30 and 19/20) | `signoff run --only mutants --seed N`, `runs/mutant_draws_*.rst` |
| Coverage | 90% of lines and branches | 98.6% lines, 98.6% branches | CI, sign-off `coverage` |
| Cells after synthesis, release 1.1 | at least 20% below 1.0: at most 47,179 | 46,985 (20.3% below 58,974) | sign-off `size`, `runs/area_release_1_1.rst` |
| Standard-cell area after synthesis, release 1.1 | at least 20% below 1.0: at most 743,700 um2 | 722,374 um2 (22.3% below 929,667) | `synth/unit_area.rst` |
| Placed core_clk WNS, slow corner and its wire capacitance, scan, gates, 5% OCV, 3% uncertainty | no worse than -0.357 ns | -0.238 ns (TNS -1.1 ns) | CI `make ci-flow` |
| Placed fabric_clk WNS | no worse than -0.5 ns | 0.000 ns | CI `make ci-flow` |
| Die area | locked: at most 3,782,616 um2; release 1.1: at most 3,312,294 um2 (2229 x 1486 um, 3:2) | 3,312,294 um2 | sign-off `goals` |
| Utilization, cells and macros over the core less the keep-out, routed | 53% (52 to 54) | 53.3% | `make check-floorplan-final` |
| Keep-out, pin sides, macro rows and orientation, no TopMetal2 | the floorplan | all pass | CI floorplan check, `make check-gds` |
| Scan chains | 8, chain 0 fabric, 1 to 7 within 10% | 613 and 866 to 867 (0.1% spread), shifted through on the routed netlist | `make check-scan` |
| No unknown control output after reset, from unknown flops | none | none | `make check-reset` |
| Flops behind clock gates, with a root gate per unit | at least 92% | 97.8% (6,531 of 6,681) | `make check-gating` |
| Equivalence, placed netlist against the RTL | proved | proved | CI `make ci-equiv` |
| Final netlist against the RTL | proved | proved: the hand-off netlist, every one of 2,502 compare points; the sign-off's `rtl` passes with 501 of 22,503 points by 20,000 random cycles | `make final-equiv` (in `make signoff`), sign-off `rtl`, `runs/final_netlist_proof.rst` |
| Routed setup and hold, func and shift, slow, typical and fast corners, extracted, 5% OCV | not negative | setup +0.315 ns, hold +0.082 ns | sign-off `slack` |
| Port hold margin for the chip, fast corner | 0.12 ns (physical design document) | repaired by the ECO stage (1 cell added, 3 resized) | `make eco` |
| Power, workload, typical corner | recorded | 41.9 mW | sign-off `power` |
| Idle standard-cell power and transform-only total power against full load | 15%, 55% | 13.9%, 31.2% (27.8% on cells) | `make check-power` |
| SRAM enables, idle and transform-only | none; no light bank | none; none | `make check-power` |
| Static IR drop, ten supply pins as sources | 1.6% at the workload's power; 2% at 1.25 times | 0.31% VDD, 0.30% VSS; 0.408% VDD, 0.413% VSS | sign-off `ir`, `make check-ir` |
| Clock-tree slew | within the constraints' limit | 183.2 ps worst against 1.0 ns | `make check-clock-slew` |
| DRC (kit main deck) and LVS | no marker | clean | sign-off `drc`, `lvs` |
| DRC, the kit's extra decks | no marker | no marker in any deck (862 rules, 2 hours 36 minutes; latch-up deck 2 hours 30 minutes) on the 1.1 layout | `make drc-extra`, `runs/release_1_1.rst` |
| Full sign-off | SIGNOFF PASS | SIGNOFF PASS (31 passed, 3 not applicable, faults 19 of 19, record 20 of 20), every own check, view, proof and figure passing | `make signoff` on a clean checkout of dda6059 |
| Release 1.1.1 | SIGNOFF PASS with `--release`, nothing open | SIGNOFF PASS (31 passed), 20 minutes | the same build, `runs/release_1_1_1.rst` |

The block is one flat level, so no flat timing across a hierarchy is needed.
Density is left to the chip's fill run, since the block carries no fill.

## Release 1.1.1

Release 1.1.1 keeps the RTL (frozen at adef323), constraints and layout
scripts of release 1.1, and its final layout is rebuilt byte for byte. What
changed is the bench and the checks behind the sign-off.

- The edges run loads a park test program, which parks Newton results in
  both lanes while W2 writes into every register word, reads each word
  through A, B and C from both park slots, and cancels parked results by a
  W2 write and by a newer result. Ten park faults planted in copies of the
  RTL fail the bench; eight of them passed before (`runs/park_test.rst`).
  The sign-off's mutant run has no survivor left.
- At each lost-packet reset of `test=reset_fabric` the bench checks from the
  handshakes that the held packet and the ENABLE behind it were taken in
  full and that the lanes still had work, and `make probe-reset-fabric`
  checks inside the decoder and the FIFO that the packet was still held and
  the ENABLE unread. A reset moved after the decoder has read the ENABLE,
  and a MATRIX that is not held, fail both (`runs/reset_fabric_case.rst`).
- The power-up reset falls after both synchronizers are released, since a
  simulator clears nothing on a pin that is low from time zero, and the bench
  requires both valid outputs low 10 ps after each reset pin falls. The RTL
  was not at fault. Every run passes from random initial values at seeds 1
  to 16 (`runs/random_start.rst`).
- `make final-equiv`, run by `make signoff`, proves the hand-off netlist
  (after the clock tree, repair, routing, fill and the ECO stage) equal to
  the RTL at every compare point, and fails on a planted change of the
  netlist. The 24 buffer data pins that the sign-off's `rtl` check leaves
  out are the headers' clip-code bits from clip registers without reset; the
  formatter document says why an unknown there is never written
  (`runs/final_netlist_proof.rst`).
- The ECO stage's setup gap to the sign-off comes from the database's via
  resistances (the platform's, a tenth of the kit's) and our extractor's 3
  to 6% more capacitance. The change that removes most of it alters the
  ECO's repairs on this layout, so it waits for the next layout change
  (`runs/eco_timing.rst`).
- Mutant draws with other seeds found survivors that new parts of the stack,
  edges, transform and backpressure runs now catch (host programs for late
  bank writes, rare operands, hand-over and interlocks). The rest are argued
  in the records `runs/mutant_draws_*.rst`.
- The design review record gets rows V1 to V5 for these faults.

Every planted fault of this release is a `[[fault]]` of
`signoff/moraine_tnl.toml`, so every sign-off run plants it again. Release
1.1.1 is commit dda6059 (`runs/release_1_1_1.rst`).

## Release 1.1

Release 1.1 recovers area without giving up any function. The lanes' register
files have one write port, with Newton results parked until a cycle without a
W2 write, and 20 words in place of 32, since the microcode was reallocated into
r0 to r19 with the same cycle for every micro-operation. The operand copies of
the lanes are gone, the formatter writes staged words straight into the output
buffer, the Newton unit lost some registers and logic, and synthesis runs at
its highest effort with up to 8 flops behind a clock gate. The plan, its
review (rows A1 to A8 of the design review record) and the steps are in the
specification (Area recovery) and `runs/area_release_1_0.rst`,
`runs/area_release_1_1.rst`.

| Figure | Release 1.0 (62a6cc0) | Release 1.1 (2d67f2d) |
| --- | --- | --- |
| Cells after synthesis | 58,974 | 46,985 |
| Standard-cell area after synthesis | 929,667 um2 | 722,374 um2 |
| Flops, clock gates | 8,736, 1,522 | 6,681, 697 |
| Die | 2382 x 1588 um, 3,782,616 um2 | 2229 x 1486 um, 3,312,294 um2 |
| Utilization, routed | 53.8% | 53.3% |
| Setup, hold (routed, every mode and corner) | +0.455 ns, +0.022 ns | +0.315 ns, +0.082 ns |
| Power, idle / transform-only / workload (own runs, typical corner) | 5.17 / 13.90 / 50.88 mW | 6.16 / 13.95 / 44.70 mW |
| Static IR drop at 1.25 times full load, VDD and VSS | 0.537%, 0.436% | 0.408%, 0.413% |
| Cycles per vertex, one directional light | 39.00 | 39.00 |

Release 1.1 is commit 15565cc. On a clean checkout of it with an empty build
folder, `make signoff` gave SIGNOFF PASS (30 passed, record 20 of 20 against
the committed `runs/signoff.csv`) with every own check, the views and the risk
figures passing, in 32 minutes, and `signoff run signoff/moraine_tnl.toml
--release` on the same build passed in 19 minutes (`runs/release_1_1.rst`).
Its final database and DEF equal those of the run of 2d67f2d byte for byte.

The RTL of release 1.1 is frozen at adef323 (no file in `rtl/` has changed
since), and its outline at 2229 x 1486 um with it (de7c218).

What is closed: both area targets, every 1.0 target above, the new outline
at 53% with the same pin sides and keep-out, SIGNOFF PASS from clean
checkouts with the release bars, and the kit's extra DRC decks without a
marker on the 1.1 layout. What is open is listed under Status. Release 1.0 stays
buildable: `git checkout 62a6cc0` and `make signoff` rebuild it from its own
files, with its own outline and configuration.

## Release 1.0

Release 1.0 is commit 62a6cc0. On a clean checkout of it with an empty build
folder, `make signoff` gave SIGNOFF PASS (30 passed, record 20 of 20 against
its `runs/signoff.csv`) with every own check, the views and the risk figures
passing, in 34 minutes, and `signoff run signoff/moraine_tnl.toml --release`
on the same build passed in 21 minutes (`runs/release.rst`). The kit's extra
DRC decks were clean on its final layout (`runs/closure.rst`).

`make signoff` builds the final layout and everything below from the
committed files; none of it is committed except the picture and the report
excerpts in `runs/`.

| View | Built as | By |
| --- | --- | --- |
| GDS, merged with the kit's cells and the SRAMs | `build/views/moraine_tnl.gds` | `make views` |
| LEF abstract: outline, pins by layer and edge, Metal1 to TopMetal1 obstructed over the die less the keep-out, TopMetal2 free | `build/views/moraine_tnl.lef` | `make views` |
| Liberty timing models, functional mode, slow, typical and fast corners | `build/views/moraine_tnl_{slow,typ,fast}.lib` | `make views` |
| Final netlist without and with supply pins | `build/views/moraine_tnl.v`, `moraine_tnl.pg.v` | `make views` |
| SPEF per corner | `build/views/moraine_tnl_{slow,typ,fast}.spef` | `make views` |
| Constraints of `func` and `shift` at the boundary | `build/views/moraine_tnl_{func,shift}.sdc` | `make views` |
| Power of the idle, transform-only and eight-light runs; IR drop per rail at 1.25 times full load with its five sources; picture of the drop | `build/views/power/` | `make views` |
| Known-risk figures and clock insertion and skew | `build/flow/risk/figures.txt` | `make risk-figures` |
| Whole sign-off report | `build/signoff/full/report.json` | `make signoff` |
| The kit's extra DRC decks | `build/signoff/drc_extra/` | `make drc-extra` (hours) |

The integration notes (`doc/integration.rst`) give the chip team the outline,
pins, blockages, supply taps, clocks, port budgets, resets, scan, power, SRAM
test pins and the checks run on the final layout.

## Status

Closed:

- Specification with every unit, the microcode listing, the vertex-pair
  schedule, the planned size by unit and the area recovery plan; the
  interface with every packet, output beat, the microcode load, the register
  count and the host's recovery from a fabric reset; the design review record
  (R1 to R11, P1 to P6, our own D1, D2, A1 to A8 from the review of the
  area plan, and V1 to V5 from release 1.1.1).
- Bit-exact model, RTL of every unit at full size with `LANES = 2`, eleven
  SRAMs behind wrappers, root clock gates and synchronizers.
- The twelve-run bench written from the specification, passing, with review
  cases 5 and 6 in the reset runs, mutants and coverage above their bars.
- Release 1.1.1: the park caught by the top-level bench and no survivor in
  the sign-off's mutant run, the fabric reset's lost-packet case checked in
  both events, every run passing from random initial values at seeds 1 to
  16, the hand-off netlist proved equal to the RTL in `make signoff`, the
  ECO stage's timing gap explained, and 19 planted faults caught by
  the sign-off's faults check.
- Release 1.1: 20.3% fewer cells and 22.3% less standard-cell area than 1.0,
  on a 12% smaller die, with a whole sign-off run (SIGNOFF PASS) from a clean
  checkout, every own check, the views and the known-risk figures, the
  release runs at 15565cc, and the kit's extra DRC decks clean on its
  layout.

Open and known weak:

- The cell target is met by 194 cells (0.4%). Synthesis at another effort or
  a small RTL change can undo it.
- Idle standard-cell power is 13.9% of full load against the limit of 15%
  (10.0% in 1.0). The clock tree above the root gates, which the tree
  builder made stronger on the 1.1 layout, draws about 1.1 mW more in idle
  (`runs/release_1_1.rst`); the tree has not been tuned.
- The edges run's expected beats changed for release 1.1, since its register
  test reads words that the 20-word register file no longer has
  (`runs/register_test.rst`). Release 1.1.1 appends beats to the edges,
  stack, transform and backpressure runs for its new tests and leaves every
  earlier beat as it was; the other runs' expected beats are those of 1.0
  (the fabric-reset stimulus gained two markers).
- A host program must now write every output word of the beats that it emits
  and keep to registers r0 to r19 (interface document). The stock programs
  do; a 1.0 store image that uses a higher register must be assembled again.
- The park test relies on its timing: a Newton pair that answered two
  cycles later, or four earlier, would leave the park before some of its
  reads. The generator checks the timing through the cycle model, which
  matched the RTL in a probe. Read C from slot 1 is exercised for r10 only.
- Survivors of other mutant draws that we argued to change nothing at the
  ports rest on reading the RTL and on probes, not on a proof: the FIFO
  handshake's STOP state, the decoder's guard cycle and qualified
  `job_valid`, the formatter port's `held` and `in_flight` resets, the
  formatter's clock hold-off (power only), the scoreboard's `bank_wait` and
  `pipe` resets (`pipe` moves outputs by one cycle after a short core
  reset, which the bench does not check), the sequencer's two-sided copy and
  `slot_a_reg_read` reset, `more_pairs` (unreachable) and one bit of the
  Newton unit's slot write. The draw with seed 2 meets its control bar only
  when the sign-off's prover settles lane mutant 110 within its minute.
- The fabric-reset probe reads the decoder's state encoding and the bench's
  variable names, and a stimulus without the held-packet markers passes the
  sign-off's bench (the probe then fails on its count of events).
- The cycle model lets a SYNC issue one cycle earlier than the RTL when it
  waits on the Newton unit; the FMT alias program is arranged so that its
  SYNC never does.
- The Newton unit's new carry logic for negative operands is covered by the
  unit bench's edge operands; a planted carry fault fails 20 requests.
- The ECO stage repairs only paths that miss, and its margin covers the port
  paths alone. The hold margin on the port paths assumes a chip clock tree
  within 150 ps of skew and a chip trunk no longer than ours.
- The ECO stage reads slow-corner setup 60 to 90 ps below the sign-off and
  fast hold -18 to +16 ps from it, because the database carries the
  platform's via resistances and the router's extractor reads 3 to 6% more
  capacitance (`runs/eco_timing.rst`). The fix changes the repairs on the
  1.1 layout and waits for the next layout change; the router also times an
  output budget against the late clock arrival, which no setting changes.
- The bench asserts the power-up reset after two edges of each clock with
  the pins high, since a simulator clears nothing on a pin that is low from
  time zero until a clock edge (`runs/random_start.rst`). A power-up with
  both pins low from the start, as in silicon, is not simulated as such.
- The three SPEF views come from one extraction (the platform has one rule
  file), and the mode constraints count port budgets from internal clock
  pins, which suits flat timing with the netlist better than the Liberty
  models.
- Density is not checked (no fill in the block). Power is at the typical
  corner from activity without cell delays, so glitch power is left out. The
  scan and reset simulations run without timing, and the reset run covers
  power-up only. The crossings check does not search the shift mode.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; `moraine_tnl.sv` is the top |
| `ucode/` | microcode programs, routine ROM sources and the assembler |
| `model/` | bit-exact model of the engine, the Newton unit and the lanes; floating-point reference |
| `tb/` | top-level testbench and its macro and cell models |
| `tests/` | stimulus, expected beats and host programs of the bench runs (`tests/cases/`), unit benches, model tests, netlist benches, the random-start runs (`tests/seeds/`), the fabric-reset probe (`tests/probes/`) and the faults that the sign-off plants (`tests/faults/`) |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc`, shared `common.sdc`, and the flow's `flow.sdc` |
| `flow/` | floorplan, macro placement, pins, power grid, scan and placement hooks, the ECO stage, view and risk-figure scripts; the physical design document |
| `scripts/` | the project's own checks: floorplan, gating, scan shift, reset, power, IR drop, GDS and clock slew |
| `signoff/` | sign-off configuration (the whole run, and the extra DRC decks in a run of their own) and the locked limits; nothing is pending |
| `doc/` | specification, interface, resets, integration notes, unit documents, verification plan, design review record |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | tool command lines, the synthesis script, versions and which tool runs each step |

## Tools

The sign-off is the machine's `signoff` command (version 1.6d), configured in
`signoff/moraine_tnl.toml` (and `signoff/moraine_tnl_extra.toml` for the
kit's extra DRC decks); only its SIGNOFF PASS counts as signed off. The
block also needs Verilator, OpenROAD (with OpenSTA) and OpenROAD-flow-scripts
with the ihp-sg13g2 platform, Yosys, KLayout, ImageMagick for the picture, the
IHP SG13G2 kit under `$PDK_ROOT`, Python 3, and the team's synthesis, layout,
simulation and equivalence tools, whose versions and command lines are in
`tools/`.

## Commands

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command: model tests, unit benches, the bench, its mutants and coverage through sign-off, the fabric-reset probe, the bench from random starts at seeds 14 and 16, the flow to placement with its checks, equivalence and the early sign-off run |
| `make bench` | the twelve bench runs through sign-off |
| `make bench-seeds` | the twelve bench runs from Verilator's random initial values, seeds 1 to 16 (`BENCH_SEEDS=...` for others) |
| `make probe-reset-fabric` | `test=reset_fabric` with a probe in the decoder and the FIFO that checks the two lost-packet events |
| `make ucode` | assembles the microcode image and regenerates the routine ROM |
| `make cases` | regenerates the stimulus and expected beats from the model |
| `make place` | synthesis, floorplan and placement into `build/flow/` |
| `make ci-flow`, `make ci-equiv` | the flow's CI checks and the equivalence proof |
| `make final` | the flow to the GDS into `build/flow/`, with the ECO stage after routing (`make eco`) |
| `make signoff` | the flow to the GDS from the sources, the hand-off views and the proof of their netlist (`make final-equiv`), a whole sign-off run with its planted faults, then the own checks (`make own-checks`) and the known-risk figures; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make final-equiv` | proves the hand-off netlist equal to the RTL |
| `make probe-buffer-x` | a four-state run of the RTL that shows which data pins of the output buffer are ever unknown |
| `make drc-extra` | the kit's extra DRC decks on the final layout, in a sign-off run of their own (hours) |
| `make risk-figures`, `make pin-table` | the known-risk figures from the sign-off run's extraction; the integration notes' pin table from the final DEF |
| `make views` | the block's views for chip integration into `build/views/` (GDS, LEF, netlists, timing models and SPEF at three corners, mode constraints, power and IR reports) |
| `make picture` | the README's picture of the final layout |

`build/` is where every result goes; it can be a link to a cache folder.
