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

Routed layout of the RTL freeze (2382 x 1588 um, written by `make picture`):
the lane 0 macro row along the south edge, lane 1 along the north edge, the
input vertex buffers back to back at the west, the microcode store and a
scratch bank at the centre, `u_obuf_hi` below the keep-out at the northeast
corner.

## RTL freeze

The RTL is frozen at commit 8ff9100, with the outline fixed at
2382 x 1588 um (3:2). The freeze layout has 1,201,800 um2 of standard cells
without fill after routing, which with 720,142 um2 of macros is 53.5% of the
core less the keep-out (physical design document in `flow/README.rst`, record
in `runs/freeze.rst`). From here on an RTL change needs a reason from a
report, a review finding or a failing test, named in its commit.

## Targets and results

Figures come from `make signoff` on a clean checkout of e2756a1, which built
the freeze layout (RTL and flow of 8ff9100) from the sources in 25 minutes,
gave the same figures as the first whole run of that layout
(`build/signoff/full4`) and ran every own check on it, and from CI on a
fresh clone of 3ddf896 (`bash .ci/run`, 15 of 15 steps, about 7 minutes),
unless the row says otherwise.

| Target | Bar | Measured | Run |
| --- | --- | --- | --- |
| Bench, 12 runs against the bit-exact model | all pass | 12 of 12 pass (16 of 16 items) | CI, sign-off |
| Throughput, one directional light | at most 40 cycles per vertex | 39.00 (39.00 at shininess 128) | bench `+test=throughput` |
| Mutants caught | 85% of all, 70% of control | 29 of 30, 20 of 20 (one equivalent survivor) | CI, `signoff --only mutants` |
| Coverage | 90% of lines and branches | 98.3% lines, 98.2% branches | CI, sign-off |
| Cells after synthesis | about 31,000 planned, 62,000 ceiling | 59,022 (per unit in `runs/`) | sign-off size check |
| Placed core_clk WNS, slow corner and its wire capacitance, scan, gates, 5% OCV, 3% uncertainty | no worse than -0.357 ns | -0.279 ns (TNS -1.6 ns) | `make place`, CI |
| Placed fabric_clk WNS | no worse than -0.5 ns | 0.000 ns | `make place`, CI |
| Utilization, cells and macros over the core less the keep-out, routed | 53% (52 to 54), 3:2 | 53.5%, 2382 x 1588 um | `make check-floorplan-final` |
| Keep-out, pin sides, macro rows and orientation, no TopMetal2 | the floorplan | all pass | CI floorplan check, `make check-gds` |
| Scan chains | 8, chain 0 fabric, 1 to 7 within 10% | 613 and 1,160 to 1,161 (0.1% spread), shifted through on the routed netlist | CI floorplan check, `make check-scan` |
| No unknown control output after reset, from unknown flops | none | none in three release orders | `make check-reset` |
| Flops behind clock gates, with a root gate per unit | at least 92% | 98.3% (8,585 of 8,735) | `make check-gating` |
| Equivalence, placed netlist against the RTL | proved | proved | CI `make ci-equiv` |
| Final netlist against the RTL | proved | passes; 517 of 28,665 points by 20,000 random cycles | sign-off `rtl` |
| Routed setup and hold, func and shift, slow, typical and fast corners, extracted | not negative | setup +0.206 ns, hold +0.043 ns | sign-off `slack` |
| Power, workload, typical corner | recorded | 49.7 mW | sign-off `power` |
| Idle standard-cell power and transform-only total power against full load | 15%, 55% | 10.0%, 27.2% (24.4% on cells) | `make check-power` |
| SRAM enables, idle and transform-only | none; no light bank | none; none | `make check-power` |
| Static IR drop, ten supply pins as sources | 1.6% at the workload's power; 2% at 1.25 times | 0.40%; 0.536% VDD, 0.486% VSS | sign-off `ir`, `make check-ir` |
| Clock-tree slew | within the constraints' limit | 155.9 ps worst against 1.0 ns (only the flow's constraints set one) | `make check-clock-slew` |
| DRC (kit main deck) and LVS | no marker | clean | sign-off `drc`, `lvs` |
| Full sign-off | SIGNOFF PASS | SIGNOFF PASS (30 passed, 4 not applicable), own checks all pass | `make signoff` on a clean checkout of e2756a1 |

The block is one flat level, so no flat timing across a hierarchy is needed.

## Status

Closed:

- Specification with every unit, the microcode listing and the vertex-pair
  schedule; the interface with every packet and output beat; the design
  review record (R1 to R11, P1 to P4 and our own D1, D2).
- Bit-exact model, RTL of every unit at full size with `LANES = 2`, eleven
  SRAMs behind wrappers, root clock gates and synchronizers.
- The twelve-run bench written from the specification, passing, with mutants
  and coverage above their bars; coverage runs in CI.
- Constraints for `func` and `shift`, the flow to GDS on the designed
  floorplan, the placement bar, and CI.
- The routed full-size GDS with a whole sign-off run in both modes and every
  corner, recorded in `runs/signoff.csv`; every own check runs on it from
  `make signoff`; RTL freeze with its outline.

Open and known weak:

- The placement bar is met by 78 ps only. The worst placed path moves from one
  placement to the next, and the Newton unit's multiply and the microcode
  fetch (store read data back to its address) reached -0.42 to -0.87 ns in
  trial placements (`runs/placement_bar.rst`). A registered store address was
  tried and broke the sequencer bench's routine-fetch case, so it was not kept.
- The cell count, 59,022, is nearly twice the planned 31,000 (under the 62,000
  ceiling). The lanes' 32-word register files and the Newton unit's four
  request slots are larger than planned. With `LANES = 1` the block
  synthesizes to 38,092 cells, nearer the estimate, but the requirements name
  two lanes and 40 cycles per vertex, which one lane cannot reach. `LANES = 3`
  is not built: the input buffer word holds two vertices.
- The mutant `product_exponent[3]` stuck at 1 in the Newton unit survives. It
  is equivalent (setting bit 3 never moves a 12-bit value across 127), argued
  in the verification plan, but the check's prover does not settle it.
- The final netlist's comparison with the RTL rests on random cycles for 517
  compare points in lane 1's multiplier.
- The sign-off leaves out the kit's extra DRC decks, as a release over 10,000
  cells does. A separate run with them on found no marker in five of the six
  on the freeze layout; the latch-up deck did not end within the check's
  180 minutes (it ended clean after 2 hours 10 minutes on the third layout).
  The density rules are not checked.
- Hold slack is 43 ps at the fast corner, on a scan input into a scan data pin.
- Power is at the typical corner from activity without cell delays, so glitch
  power is left out. The scan and reset simulations run without timing, and
  the reset run covers power-up only.
- The crossings check does not search the shift mode.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; `moraine_tnl.sv` is the top |
| `ucode/` | microcode programs, routine ROM sources and the assembler |
| `model/` | bit-exact model of the engine, the Newton unit and the lanes; floating-point reference |
| `tb/` | top-level testbench and its macro and cell models |
| `tests/` | stimulus and expected beats of the bench runs (`tests/cases/`), unit benches and model tests |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc`, shared `common.sdc`, and the flow's `flow.sdc` |
| `flow/` | floorplan, macro placement, pins, power grid, scan and placement hooks for the flow |
| `scripts/` | the project's own checks: floorplan, gating, scan shift, reset, power, IR drop, GDS and clock slew |
| `signoff/` | sign-off configuration and the locked limits (nothing is pending) |
| `doc/` | specification, interface, unit documents, verification plan, design review record |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | tool command lines, the synthesis script, versions and which tool runs each step |

## Tools

The sign-off is the machine's `signoff` command (version 1.6d), configured in
`signoff/moraine_tnl.toml`; only its SIGNOFF PASS counts as signed off. The
block also needs Verilator, OpenROAD (with OpenSTA) and OpenROAD-flow-scripts
with the ihp-sg13g2 platform, Yosys, KLayout, ImageMagick for the picture, the
IHP SG13G2 kit under `$PDK_ROOT`, Python 3, and the team's synthesis, layout,
simulation and equivalence tools, whose versions and command lines are in
`tools/`.

## Commands

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command: model tests, unit benches, the bench, its mutants and coverage through sign-off, the flow to placement with its checks, equivalence and the early sign-off run |
| `make bench` | the twelve bench runs through sign-off |
| `make ucode` | assembles the microcode image and regenerates the routine ROM |
| `make cases` | regenerates the stimulus and expected beats from the model |
| `make place` | synthesis, floorplan and placement into `build/flow/` |
| `make ci-flow`, `make ci-equiv` | the flow's CI checks and the equivalence proof |
| `make final` | the flow to the GDS into `build/flow/` |
| `make signoff` | the flow to the GDS from the sources, a whole sign-off run, then the own checks (`make own-checks`) and the hand-off views |
| `make views` | the block's views for chip integration into `build/views/` (GDS, LEF, netlists, timing models and SPEF at three corners, mode constraints, power and IR reports) |
| `make picture` | the README's picture of the final layout |

`build/` is where every result goes; it can be a link to a cache folder.
