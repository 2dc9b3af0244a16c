# Moraine-TnL

Moraine-TnL is the fixed-point transform and lighting engine of an
instrument-cluster display controller. It takes 64-bit configuration and
vertex packets on a 100 MHz fabric clock, runs the OpenGL ES 1.0 Common-Lite
vertex pipeline in S15.16 with saturation on a 140 MHz core clock (two
microcoded multiply-accumulate lanes, a shared reciprocal, inverse square root,
log2 and exp2 unit), and sends transformed, lit and clipped vertices to the
rasterizer as 128-bit beats. It is one flat block, `moraine_tnl`, in IHP
SG13G2 with eleven kit SRAMs, signed off at the slow corner (1.08 V, 125 C).

![Placed moraine_tnl](doc/layout.png)

Routed layout (2315 x 1555 um) of the third run to GDS, DRC and LVS clean: the lane 0 macro row
along the south edge, lane 1 along the north edge, the input vertex buffers
back to back at the west, the microcode store and a scratch bank at the
centre, `u_obuf_hi` below the keep-out at the northeast corner.

## Targets and results

Figures come from the CI run of commit fe1ec2e and from the whole sign-off run of the third layout (RTL of 6b8ff2f, flow of fe1ec2e, `build/signoff/full3`) unless the row says otherwise. "CI" means the
run of `bash .ci/run` on a fresh clone of that commit.

| Target | Bar | Measured | Run |
| --- | --- | --- | --- |
| Bench, 12 runs against the bit-exact model | all pass | 12 of 12 pass | CI, `signoff --only lock,design,bench` |
| Throughput, one directional light | at most 40 cycles per vertex | 39.00 (39.00 at shininess 128) | bench `+test=throughput` |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 15 of 20 | CI, `signoff --only mutants` |
| Coverage | 90% of lines and branches | 98.3% lines, 98.2% branches | `signoff --only coverage` |
| Cells after synthesis | about 31,000 planned, 62,000 ceiling | 58,032 (per unit in runs/) | sign-off size check |
| Placed core_clk WNS, slow corner, scan, gates, 5% OCV, 3% uncertainty | no worse than -0.357 ns | -0.918 ns (TNS -17.2 ns) with the slow corner's wire capacitance; -0.373 ns on nominal wires at 2b5df26 | CI placement |
| Placed fabric_clk WNS | no worse than -0.5 ns | 0.000 ns | CI placement |
| Utilization, cells and macros over the core less the keep-out | 53% (52 to 54) | 53.4% placed, 55.1% routed (with tree and repair buffers) | CI floorplan check, sign-off |
| Keep-out, pin sides, macro rows and orientation, no TopMetal2 | the floorplan | all pass | CI floorplan check |
| Scan chains | 8, chain 0 fabric, 1 to 7 within 10% | 613 and 7 x 1,076, 0.0% spread | CI floorplan check |
| Flops behind clock gates, with a root gate per unit | at least 92% | 98.2% (7,995 of 8,145) | CI `scripts/check_gating.py` |
| Equivalence, placed netlist against the RTL | proved | proved | CI `make ci-equiv` |
| Early sign-off (lock, sdc, constrained, exceptions) on the placed DEF | pass | pass | CI `make ci-flow` |
| Routed setup and hold, func and shift, slow and fast corners, extracted | not negative | setup +0.426 ns, hold +0.024 ns | whole sign-off run |
| Static IR drop at the workload's power, ten supply pins as sources | 1.6% | 0.42% (49.1 mW) | whole sign-off run |
| DRC (all kit decks) and LVS | no marker | clean | whole sign-off run |
| Full sign-off | SIGNOFF PASS | FAIL on a stale pending row, since removed; otherwise OPEN on `rtl` (the checker cannot read the RTL) and `record`; 27 checks pass | whole sign-off run |
| Idle and transform-only power ratios (own script) | 15%, 55% of full load | not measured yet | open |

## Status

Closed:

- Specification with every unit, the microcode listing and the vertex-pair
  schedule; the interface with every packet and output beat; the design
  review record (R1 to R11, P1 to P4 and our own D1, D2).
- Bit-exact model, RTL of every unit at full size with `LANES = 2`, eleven
  SRAMs behind wrappers, root clock gates and synchronizers.
- The twelve-run bench written from the specification, passing, with
  mutants and coverage above their bars.
- Constraints for `func` and `shift`, the flow through placement on the
  designed floorplan, and CI (about 5 minutes, all 14 steps pass).

Open:

- The placement bar is missed: -0.918 ns on the slow corner's wire
  capacitance against -0.357 ns (-0.373 ns on nominal wires at 2b5df26). The
  worst placed paths move between runs (lane multiplier, the Newton response
  to a far bank's read enable, the microcode fetch from the store's read data
  back to its address); the fetch needs an RTL fix that takes the store
  address from a register. After the tree and repair, routed setup is met.
- The block is not signed off. The whole run on the third layout passed every
  check but `rtl`, which cannot read the RTL (the FIFO entry array written by
  eight gated clocks leaves a memory cell without a model), and `record`,
  which needs a whole run with `--record`. `make ci-equiv` proves the placed
  netlist equal to the RTL in place of `rtl`. The routed layout was built
  from the RTL of 6b8ff2f, which is the RTL at the top of main.
- The cell count, 58,032, is nearly twice the planned 31,000 (still under the
  62,000 ceiling). The lanes' 32-word register files (8,300 cells each) and
  the Newton unit's four request slots are larger than planned. One lane would
  come nearest 31,000 but drops three SRAMs and half the throughput, so the
  block is built with two. `LANES = 3` is not built: the input buffer word
  holds two vertices.
- Of the project's own sign-off scripts only the gating share exists. The scan
  shift simulation, the four-state reset simulation, the power ratios, the SRAM
  enable counts from the power runs, IR drop at 1.25 times full load and the
  clock-pin slew are not written yet; the bench checks SRAM enables and gate
  pulses in its own runs.
- The microcode store has 3 spare words after the throughput path moved into
  it.
- RTL freeze is not declared.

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
| `scripts/` | the project's own checks (floorplan and scan targets) |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, unit documents, verification plan, design review record |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | tool command lines, the synthesis script, versions and which tool runs each step |

## Tools

The sign-off is the machine's `signoff` command (version 1.6d), configured in
`signoff/moraine_tnl.toml`; only its SIGNOFF PASS counts as signed off. The
block also needs Verilator, OpenROAD and OpenROAD-flow-scripts with the
ihp-sg13g2 platform, the IHP SG13G2 kit under `$PDK_ROOT`, Python 3, and the
team's synthesis, layout, simulation and equivalence tools, whose versions and
command lines are in `tools/`.

## Commands

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command: model tests, unit benches, the bench and its mutants through sign-off, the flow to placement with its checks, equivalence and the early sign-off run |
| `make bench` | the twelve bench runs through sign-off |
| `make ucode` | assembles the microcode image and regenerates the routine ROM |
| `make cases` | regenerates the stimulus and expected beats from the model |
| `make place` | synthesis, floorplan and placement into `build/flow/` |
| `make ci-flow`, `make ci-equiv` | the flow's CI checks and the equivalence proof |
| `make signoff` | a whole sign-off run |

`build/` is where every result goes; it can be a link to a cache folder.
