# Moraine-TnL

Moraine-TnL is the fixed-point transform and lighting engine of an
instrument-cluster display controller. It takes 64-bit configuration and
vertex packets on a 100 MHz fabric clock, runs the OpenGL ES 1.0 Common-Lite
vertex pipeline in S15.16 with saturation on a core clock of 140 MHz or, in
its fast grade, 160 MHz (two microcoded multiply-accumulate lanes, a shared
reciprocal, inverse square root, log2 and exp2 unit), and sends transformed,
lit and clipped vertices to the rasterizer as 128-bit beats. It is one flat
block, `moraine_tnl`, in IHP SG13G2 with eleven kit SRAMs, signed off at the
slow corner (1.08 V, 125 C) at both grades on one layout.

![Routed moraine_tnl, release 2.2](doc/layout.png)

Final layout of release 2.2, 2229 x 1486 um, from the working build of
8b8e338, byte for byte the clean build's (`make picture`): the macros in
their rows, the lanes mirrored about the centre line, the keep-out at the
northeast corner, and the TopMetal1 straps of the grid.

## Releases

Release 2.2 mends the fixed scale of the eye normal in the lit programs of
release 2.1 on a new layout, and is built and signed off at both grades.
`make signoff SIGNOFF_ARGS=--record` on a clean checkout of 8b8e338 with an
empty build folder gave SIGNOFF PASS for `signoff/moraine_tnl.toml`
(140 MHz) and `signoff/moraine_tnl_160mhz.toml` (160 MHz) with every own
check of both grades, make exit 0. `signoff run ... --release` on the same
build then gave SIGNOFF PASS for both (31 passed each, record 20 of 20
against the rows that the first run wrote). The figures of this README
come from that run unless a row says otherwise. Later commits hold
documents, records, the recorded `runs/signoff.csv` and a probe that runs
every case of the schedule table on the top-level bench
(`make probe-pair-cases`), with no change to the RTL, the programs or the
flow. CI passed 20 of 20
steps on a fresh clone of 8b8e338 with an empty home folder (602 s of
steps), and 21 of 21 with the probe on a fresh clone of 0c6b161 (715 s of steps). Releases 2.1 (07cc403), 2.0 (8808b73) and 1.3.1 (3523075) stay
buildable from their own commits.

| Release | Commit | Content | Rebuild |
| --- | --- | --- | --- |
| 2.2 (signed off) | 8b8e338 | the eye normal at the normal's own scale, on a new layout with power recovery after global routing, signed off at 160 and 140 MHz | `git checkout 8b8e338 && make signoff` |
| 2.1 | 07cc403 | the one-lane staging store and the eye normal's precision, on a new layout, signed off at 160 and 140 MHz | `git checkout 07cc403 && make signoff` |
| 2.0 | 8808b73 | the 160 MHz grade on a new layout, signed off at 160 and 140 MHz, with the w flag in the RTL | `git checkout 8808b73 && make signoff` |
| 1.3.1 | 3523075 | the w flag in header bit 118, a metal-only change on the 1.3 database | `git checkout 3523075 && make signoff` builds 1.3, then the change, its views in `build/eco/views`; its scripts stay in `eco/release_1_3_1` |
| 1.3 | f5e6630 | spare cells and decap on the 1.2 RTL | `git checkout f5e6630 && make signoff` |
| 1.2 | 7031e2b | power recovery (RTL 9b6c525) | `git checkout 7031e2b && make signoff` |
| 1.1.1 | dda6059 | park and reset checks | `git checkout dda6059 && make signoff` |
| 1.1 | 15565cc | area recovery | `git checkout 15565cc && make signoff` |
| 1.0 | 62a6cc0 | first release | `git checkout 62a6cc0 && make signoff` |

Each commit rebuilds its layout from its own files. The sign-off's lock
holds the bench, the expected beats of every case and the pending list. A
sign-off run of 1.3 or 1.3.1 from its own commit fails the lock on
`tb/tnl_tb.sv`, while its layout is built as before.

## Release 2.2

Release 2.2 mends one defect of release 2.1, with tests that failed before
the mend, and builds a new layout from the mended RTL with the flow and one
change to it; no ECO or metal change is involved (Runs, Release 2.2).

- Eye normal. Release 2.1 wrote the normal matrix's exponent word as the
  constant -6, so the eye normal sat at 114 to 456 times the normal in
  S15.16 whatever the normal's own length: normals longer than a few tens
  saturated it (a normal (0.6 L, 0, 0.8 L) lit 0.7071 instead of 0.8 from
  L = 500 on), and a normal 0.05 long under a modelview that compresses an
  axis 30 times was 2.2e-3 off at shininess 128. Every lit path now scans
  the normal in the buffer against the constant 16384.0 (MTX 247) and writes
  the eye normal and n.L with NWRITE, so their mantissas follow the normal's
  own length; the derived program writes the normal matrix with its largest
  element at exactly 25 bits and no exponent. The eye normal then stays
  below 2^29.4 for every normal that a VERTEX packet can carry, and keeps at
  least 24 bits under a rotation and 17 at an axis ratio of 100. The two
  Known limits of 2.1 are gone, and Microcode, Accuracy covers normals from
  0.05 to 56,000 long and axis ratios up to 100.
- Cycles. The scan costs three issue cycles and a CLRS one, and the normal
  matrix no longer needs an exponent read: the throughput pair takes 80
  cycles (40.00 per vertex) against 78, on the cycle model, the sequencer
  RTL and the bench. That meets the requirement of at most 40 with no
  margin and misses the project's aim of 39.0 (Runs, Release 2.2, Cycles).
  The other cases take 0 to 24 cycles more a pair, and the longest gap of
  `test=reset_fabric` is 4,945 core cycles (8,192 allowed). Every ROM
  routine that the stock store calls keeps its word; the stock store image
  is new (63 of 64 words), the ROM holds 164 of 192.
- Tests. `tests/ucode/test_short_normals.py` gains normals 16 to 10,000 and
  32,000 to 56,000 long, normals 0.05 long under axis ratios of 30 and 100
  at shininess 128, and the filed diffuse and axis-ratio examples; all five
  fail on the 2.1 programs and pass now (largest error 9.7e-4, limit
  1.95e-3). The last part of `test=exponents` sends 106 such vertices
  through the bench; the case generator refused it with the 2.1 model (22
  vertices outside the limits) and writes it now (4.5e-4 front, 6.7e-4
  back). Every lit case's expected beats are written again from the model.
- Layout. The first layout of the mended ROM routed at 54.1%, over the
  routed floorplan check's 54%, after the repairs behind the tree and after
  global routing sized more cells up than in 2.1. The flow's own power
  recovery stops on its power report once two corners are loaded, so
  `flow/power_recovery.tcl` now runs it after global routing, keeping
  0.1 ns of setup slack: 3,138 cells smaller, 53.9% routed, and the fast
  grade at +0.192 ns of setup (2.1: +0.035 ns). Sharing the SRAMs' tie cells
  was probed and undone by the placement's repair, which gives every
  constant block pin a tie cell of its own.

Release 2.1 against 2.2 on the same outline, each from its own clean-checkout
`make signoff`:

| Figure | 2.1, 140 MHz / 160 MHz | 2.2, 140 MHz / 160 MHz |
| --- | --- | --- |
| Cells after synthesis / standard-cell area (at 6.25 ns) | 48,114 / 740,885 um2 | 48,318 / 741,140 um2 |
| Cells in the layout, buffers and ties aside (sign-off `size`) | 46,545 | 47,049 |
| Flops, clock gates, gated share | 6,792, 751, 97.8% | 6,792, 751, 97.8% |
| Routed utilization (floorplan check, band 52% to 54%) | 53.9% (943,778 um2 of cells) | 53.9% (944,353 um2 of cells) |
| Placed `core_clk` WNS / TNS at 6.25 ns | -0.338 / -4.6 ns | -0.175 / -4.6 ns |
| Setup, slow corner with OCV and 0.215 ns uncertainty (sign-off) | +0.927 / +0.035 ns | +1.084 / +0.192 ns, both on the read of `u_ivb1` |
| Hold, every corner and mode (sign-off) | +0.054 ns; shift +0.083 ns | +0.071 ns, into `u_obuf_lo`'s data pins at the fast corner; shift +0.098 ns |
| Power, idle / transform-only / full load (own runs, typical), 140 MHz | 3.171 / 9.927 / 33.145 mW | 3.058 / 9.853 / 33.099 mW |
| The same at 160 MHz | 3.493 / 10.352 / 37.745 mW | 3.370 / 10.270 / 37.699 mW |
| Idle standard-cell power, share of full load | 9.2% / 8.8% | 8.8% (2.593 mW) / 8.5% (2.839 mW) |
| Full-load power (sign-off) | 30.922 / 35.198 mW | 30.811 / 35.078 mW |
| IR drop at the workload's power, worse rail (sign-off) | 0.231% / 0.263% | 0.235% / 0.269% |
| IR drop at 1.25 times full load, VDD / VSS (own) | 0.332% / 0.212%, 0.379% / 0.242% | 0.316% / 0.238%, 0.361% / 0.272% |
| Clock-tree slew, slow corner, worst pin | 352.2 ps | 370.8 ps, at a buffer of `core_clk` |
| Wire length (sign-off) | 4.014 m | 4.255 m |
| Cycles per vertex, one directional light | 39.00 | 40.00 |

| Target | Bar | Measured | Run |
| --- | --- | --- | --- |
| Fast grade, routed setup, func and shift, slow corner with 5% OCV and uncertainty | at least +0.05 ns (with 0.1875 ns), SIGNOFF PASS | +0.192 ns with 0.215 ns, so +0.219 ns with 0.1875 ns, set by the read of `u_ivb1` into its capture flops; SIGNOFF PASS (30 passed, faults 2 of 2) | sign-off `slack` of `moraine_tnl_160mhz.toml` |
| Standard grade on the same layout, routed setup | at least +0.1 ns, SIGNOFF PASS | +1.084 ns; SIGNOFF PASS (30 passed, faults 25 of 25) | sign-off `slack` of `moraine_tnl.toml` |
| Hold, every corner and mode, both grades | not negative | +0.071 ns (func, fast corner); shift +0.098 ns | sign-off `slack` |
| Placed `core_clk` WNS at 6.25 ns | no worse than -0.31 ns (the plan of 2.0) | -0.175 ns (TNS -4.6 ns) | `make place` |
| Port budgets, port skew, slew, capacitance, fanout | the sign-off's limits at both grades | all pass; port skew 0.076 ns at the slow corner (limit 0.5 ns) | sign-off `slack`, `clocks`, `electrical` |
| Clock-tree slew, every pin of the tree | within 1 ns | 370.8 ps at the slow corner; 126.0 ps at the registers at the typical corner against 150 ps (sign-off `clocks`) | `make check-clock-slew` |
| Throughput, one directional light | at most 40 cycles per vertex (aim 39.0) | 40.00 at both grades, the aim missed by 1.00 | bench `+test=throughput`, `python3 model/schedule.py` |
| Colours, Microcode Accuracy | within 2^-9 of the reference over the stated ranges | 1.4e-4 over the random scenes; 1.0e-3 over the directed short-normal, long-normal, axis-ratio, white-highlight and attenuation scenes; 4.5e-4 and 6.7e-4 in `test=exponents` | `python3 tests/ucode/run.py`, the case generator |
| Routed utilization | 52% to 54% | 53.9% | `make check-floorplan-final` |
| One-lane build | the function of the two-lane build | `lanes1_staging` passes with the same beats as with two lanes | `make bench-lanes1` on the working tree of 8b5bab1 |
| Bench | 12 of 12 at the nominal period and at 6.25 ns | 12 of 12 (16 of 16 items) in both sign-offs; 12 of 12 at 6.25 ns from random initial values | sign-off `bench` of both, `make bench-fast` |
| Gate-level runs | every run on the synthesis and the final netlist | 24 of 24 at each grade | sign-off `gatesim` |
| Seeds 1 to 16 from random initial values | every run | 192 of 192 | `make bench-seeds` on the working tree of 886d599 (the RTL and cases of 8b8e338) |
| Mutants | no survivor, or one caught by an own check | 30 of 30 and 20 of 20 at 140 MHz; at 160 MHz 27 of 30 and 20 of 20, the three survivors caught by the recovery check at 6.25 ns | sign-off `mutants`, `tests/faults/fast_survivors.sh` |
| Coverage | at least 90% of lines and branches | 98.7% and 98.6% | sign-off `coverage` |
| Final netlist proved equal to the RTL | proved | EQUIVALENT | `make final-equiv`, sign-off `equiv` and `rtl` |
| Scan shift through every chain | each chain's length, every flop known | 8 chains (613, and 882 to 883), pass | `make check-scan` |
| No unknown control output after reset | none | none, in three runs | `make check-reset` |
| Reset recovery at 160 MHz | within the windows at 160 MHz | RECOVERY PASS, 19 ranges in 12 logs; the planted bad log fails | `make check-recovery-fast`, `make fault-recovery-fast` |
| Cells | within the locked ceiling | 47,049 (ceiling 62,000 planned, 93,000 checked) | sign-off `size` |
| Full-load power, standard grade | own run at most 34.90 mW, sign-off at most 32.51 mW | 33.099 and 30.811 mW | `make check-power`, sign-off `power` |
| Full-load power, fast grade | own run at most 39.89 mW, sign-off at most 37.16 mW | 37.699 and 35.078 mW | `make own-checks-fast`, sign-off `power` |
| Idle standard-cell power | at most 15% of full load; the 8% aim's pending row renewed | 8.8% (140 MHz) and 8.5% (160 MHz) | `make check-power`, `signoff/pending` |
| Transform-only power; SRAM enables | at most 55% of full load; no SRAM in idle, no light bank in transform-only | 29.8% and 27.2%; none and none | `make check-power` at both grades |
| Flops behind clock gates | at least 92% | 97.8% (6,642 of 6,792) | `make check-gating` |
| Static IR drop | 1.6% at the workload's power; at most 2% per rail at 1.25 times full load | 0.235% and 0.269% (sign-off); 0.361% VDD and 0.272% VSS at 1.25 times the fast grade's 37.7 mW | sign-off `ir`, `make check-ir` at both grades |
| DRC (main deck and the kit's extra decks), LVS, antennas | clean | clean in both sign-offs; the kit's extra decks 0 markers on the clean build's GDS (2,276 s) | sign-off `drc`, `lvs`, `antenna`; `make drc-extra` on the clean build |
| Spares and decap | islands and mix by the 1.3 rules, 1% to 3% of the area after synthesis | 71 islands, 1,491 spares, 2.47% (2.88% with ties), every register within 193.9 um; 107,037 decap cells | `make check-floorplan-final`, `make check-spares` |
| Rebuild | the final DEF and GDS byte for byte from a clean checkout | DEF `adf5e3a9dcbcf31e1031eeb6ddc62451`, GDS `d2da80d50a083992772fed0e2d78f1ae` in the working build and the clean build | `md5sum` |
| Sign-off | SIGNOFF PASS on both configurations with every own check, then `--release` on both | SIGNOFF PASS at both grades (30 passed each; faults 25 of 25 and 2 of 2), every own check of both grades, make exit 0; `--release` on both: SIGNOFF PASS, 31 passed each, record 20 of 20 | `make signoff SIGNOFF_ARGS=--record`, `signoff run ... --release` |

## Release 2.1

Release 2.1 mends two defects, each with a test that failed before the
mend, and builds a new layout from the mended RTL with the flow; no ECO or
metal change is involved (Runs, Release 2.1).

- One lane. With `LANES = 1` the top level built none of lane 1's banks,
  but the decoder keeps staged word n of a light, material or light-model
  record in scratch bank n mod 2, so every odd staged word reached the light
  bank as 0 when ENABLE turned lighting on. The one-lane build now keeps
  `u_scr_bank1` with the decoder as its only user. `make bench-lanes1` runs
  the locked bench on the RTL with `LANES = 1` and the case
  `lanes1_staging` (every record staged with lighting off, then enabled):
  it failed at beat 1 before the mend and passes now in 32,553 core
  cycles, 78 per vertex.
- Short eye normals. The normal matrix's exponent word was -14, so the eye
  normal of a normal 0.05 long kept about 12 bits in S15.16 and the lit
  programs' specular power at shininess 128 was off by up to 0.05. The
  derived-matrix routine now writes -6 (the exponent of exp2(8)), which puts
  the eye normal 114 to 456 times the normal and keeps about 18 bits at
  0.05, with no vertex-program word changed and the throughput schedule as
  it was. The routine's tail sits after light-prepare, so every ROM routine
  keeps its word and the stock store image is that of 2.0.
- Review of the mends (design review rows Y1 to Y4). A reviewer with the
  requirements and the plan alone found two more colour faults at
  shininess 128, which the ROM now mends with the same words: the
  positional body multiplies n.L by 1/|n| before the light factor (a light
  factor of 100 had saturated it), and light-prepare forms N^T H from the
  unnormalized half vector (a white highlight was 2.04e-3 off). A modelview
  with unequal axis scales stays outside the Accuracy section's uniform
  scales and is a Known limit of the Microcode document.
- Tests. `tests/ucode/test_short_normals.py` aims normals 0 to 8 degrees from
  the half vectors of directional and positional lights, one- and two-sided,
  at uniform scales of 0.001 to 100, with a white highlight and a strong
  attenuation, all at 2^-9; the last part of `test=exponents` sends 33 such
  vertices through the bench, and the case generator refuses to write it
  while the model's beats miss the Accuracy limits (it refused before the
  mend). Largest colour error over them: 1.0e-3 (limit 1.95e-3).
- Layout. The fabric clock port drove the FIFO's eight entry gates and three
  tree buffers in the first layout (11 pins, over the kit's fanout limit of
  8). A buffer for the gates before the tree fixed that but left the
  repairs on a path that routed at 54.3% and 54.4%, over the routed
  floorplan check's 54%; the same placement without it routed at 53.9%,
  with the port on two leaf buffers. The ECO stage now buffers a crowded
  clock port's gates after routing instead (none in this layout; a probe
  with the gates moved back onto the port took it from 10 pins to 3).
- The metal change of release 1.3.1, which main no longer builds, stays in
  `eco/release_1_3_1` and `tools/release_1_3_1`, outside the build and CI;
  it runs at 3523075.

Release 2.0 against 2.1 on the same outline, each from its own clean-checkout
`make signoff`:

| Figure | 2.0, 140 MHz / 160 MHz | 2.1, 140 MHz / 160 MHz |
| --- | --- | --- |
| Cells after synthesis / standard-cell area (at 6.25 ns) | 48,047 / 739,218 um2 | 48,114 / 740,885 um2 (+0.2%) |
| Cells in the layout, buffers and ties aside (sign-off `size`) | 46,650 | 46,545 |
| Flops, clock gates, gated share | 6,792, 751, 97.8% | 6,792, 751, 97.8% |
| Routed utilization (floorplan check, band 52% to 54%) | 53.96% | 53.9% (943,778 um2 of cells) |
| Placed `core_clk` WNS / TNS at 6.25 ns | -0.297 / -2.8 ns | -0.338 / -4.6 ns |
| Setup, slow corner with OCV and 0.215 ns uncertainty (sign-off) | +1.016 / +0.124 ns | +0.927 / +0.035 ns |
| Hold, every corner and mode (sign-off) | +0.057 ns | +0.054 ns, into `u_obuf_lo`'s data pins at the fast corner; shift +0.083 ns |
| Power, idle / transform-only / full load (own runs, typical), 140 MHz | 3.083 / 9.807 / 32.963 mW | 3.171 / 9.927 / 33.145 mW |
| The same at 160 MHz | 3.402 / 10.229 / 37.546 mW | 3.493 / 10.352 / 37.745 mW |
| Idle standard-cell power, share of full load | 8.9% / 8.6% | 9.2% (2.706 mW) / 8.8% (2.962 mW) |
| Full-load power (sign-off) | 30.695 / 34.949 mW | 30.922 / 35.198 mW |
| IR drop at the workload's power, worse rail (sign-off) | 0.321% / 0.367% | 0.231% / 0.263% |
| IR drop at 1.25 times full load, VDD / VSS (own) | 0.361% / 0.427%, 0.412% / 0.488% | 0.332% / 0.212%, 0.379% / 0.242% |
| Clock-tree slew, slow corner, worst pin | 377.0 ps | 352.2 ps, at a leaf buffer of `fabric_clk` |
| Cycles per vertex, one directional light | 39.00 | 39.00 |

| Target | Bar | Measured | Run |
| --- | --- | --- | --- |
| Fast grade, routed setup, func and shift, slow corner with 5% OCV and uncertainty | at least +0.05 ns (with 0.1875 ns), SIGNOFF PASS | +0.035 ns with 0.215 ns, so +0.0625 ns with 0.1875 ns, set by the read of `u_obuf_lo` into its capture flops; SIGNOFF PASS (30 passed, faults 2 of 2) | sign-off `slack` of `moraine_tnl_160mhz.toml` |
| Standard grade on the same layout, routed setup | at least +0.1 ns, SIGNOFF PASS | +0.927 ns; SIGNOFF PASS (30 passed, faults 25 of 25) | sign-off `slack` of `moraine_tnl.toml` |
| Hold, every corner and mode, both grades | not negative | +0.054 ns (func, fast corner); shift +0.083 ns | sign-off `slack` |
| Placed `core_clk` WNS at 6.25 ns | no worse than -0.31 ns (the plan of 2.0) | -0.338 ns (TNS -4.6 ns): missed by 28 ps, closed by the repairs after the tree | `make place` |
| Port budgets, port skew, slew, capacitance, fanout | the sign-off's limits at both grades | all pass; port skew 0.151 ns at the slow corner (limit 0.5 ns); `fabric_clk` drives two buffers | sign-off `slack`, `clocks`, `electrical` |
| Clock-tree slew, every pin of the tree | within 1 ns | 352.2 ps at the slow corner; 124.9 ps at the registers at the typical corner against 150 ps (sign-off `clocks`) | `make check-clock-slew` |
| Throughput, one directional light | at most 40 cycles per vertex (aim 39.0) | 39.00 at both grades; the schedule table of every case unchanged | bench `+test=throughput`, `python3 model/schedule.py` |
| Colours, Microcode Accuracy | within 2^-9 of the reference over the stated ranges | 1.4e-4 over the random scenes; 1.0e-3 over the directed short-normal, white-highlight and attenuation scenes; 4.5e-4 in `test=exponents` | `python3 tests/ucode/run.py`, the case generator |
| One-lane build | the function of the two-lane build | `lanes1_staging` passes (32,553 cycles), with the same beats as with two lanes | `make bench-lanes1` |
| Bench | 12 of 12 at the nominal period and at 6.25 ns | 12 of 12 (16 of 16 items) in both sign-offs; 12 of 12 at 6.25 ns from random initial values | sign-off `bench` of both, `make bench-fast` |
| Gate-level runs | every run on the synthesis and the final netlist | 24 of 24 at each grade | sign-off `gatesim` |
| Seeds 1 to 16 from random initial values | every run | 192 of 192 | `make bench-seeds` on the working tree of 33168e1's RTL |
| Mutants | no survivor, or one caught by an own check | 30 of 30 and 20 of 20 at 140 MHz; at 160 MHz 27 of 30 and 20 of 20, the three survivors caught by the recovery check at 6.25 ns | sign-off `mutants`, `tests/faults/fast_survivors.sh` |
| Coverage | at least 90% of lines and branches | 98.7% and 98.7% | sign-off `coverage` |
| Final netlist proved equal to the RTL | proved | EQUIVALENT | `make final-equiv`, sign-off `equiv` and `rtl` |
| Scan shift through every chain | each chain's length, every flop known | 8 chains (613, and 882 to 883), pass | `make check-scan` |
| No unknown control output after reset | none | none, in three runs | `make check-reset` |
| Reset recovery at 160 MHz | within the windows at 160 MHz | RECOVERY PASS, 19 ranges in 12 logs; the planted bad log fails | `make check-recovery-fast`, `make fault-recovery-fast` |
| Cells | within the locked ceiling | 46,545 (ceiling 62,000 planned, 93,000 checked) | sign-off `size` |
| Full-load power, standard grade | own run at most 34.90 mW, sign-off at most 32.51 mW | 33.145 and 30.922 mW | `make check-power`, sign-off `power` |
| Full-load power, fast grade | own run at most 39.89 mW, sign-off at most 37.16 mW | 37.745 and 35.198 mW | `make own-checks-fast`, sign-off `power` |
| Idle standard-cell power | at most 15% of full load; the 8% aim's pending row renewed | 9.2% (140 MHz) and 8.8% (160 MHz) | `make check-power`, `signoff/pending` |
| Transform-only power; SRAM enables | at most 55% of full load; no SRAM in idle, no light bank in transform-only | 29.9% and 27.4%; none and none | `make check-power` at both grades |
| Flops behind clock gates | at least 92% | 97.8% (6,642 of 6,792) | `make check-gating` |
| Static IR drop | 1.6% at the workload's power; at most 2% per rail at 1.25 times full load | 0.231% and 0.263% (sign-off); 0.379% VDD and 0.242% VSS at 1.25 times the fast grade's 37.7 mW | sign-off `ir`, `make check-ir` at both grades |
| DRC (main deck and the kit's extra decks), LVS, antennas | clean | clean; extra decks 0 markers on the final GDS (34 minutes) | sign-off `drc`, `lvs`, `antenna`; `make drc-extra` on the clean build |
| Spares and decap | islands and mix by the 1.3 rules, 1% to 3% of the area after synthesis | 71 islands, 1,491 spares, 2.47% (2.89% with ties), every register within 193.2 um; 107,335 decap cells | `make check-floorplan-final`, `make check-spares` |
| Rebuild | the final DEF and GDS byte for byte from a clean checkout | DEF `72246211ba474365fcb045ee80509e7b`, GDS `fa02cc0afd769321a9c53d74c384b6d5` in the working build, the clean build and the working build of 173ad41 | `md5sum` |
| Sign-off | SIGNOFF PASS on both configurations with every own check, then `--release` on both | SIGNOFF PASS at both grades (30 passed each; faults 25 of 25 and 2 of 2), every own check of both grades, make exit 0 in 82 minutes; `--release` on both at ce47a6e: SIGNOFF PASS, 31 passed each, record 20 of 20 | `make signoff SIGNOFF_ARGS=--record`, `signoff run ... --release` |

## Release 2.0

The display controller's faster product needs the engine at 160 MHz
(6.25 ns) at the slow corner, with the same OCV and uncertainty rule: one
vertex with one directional light in 39 core cycles then gives 4.10 M
vertices/s, against 3.59 M at 140 MHz. The 140 MHz product stays, so release
2.0 is one new layout, built at 6.25 ns and signed off twice on that layout:
at 140 MHz as the standard grade, with every locked limit
(`signoff/moraine_tnl.toml`), and at 160 MHz as the fast grade
(`signoff/moraine_tnl_160mhz.toml`, whose goal on `period_core_clk_ns` of
6.25 ns fails it at any slower clock). Since it is a new set of masks, it
carries the w flag of release 1.3.1 in the RTL.

The plan is in the physical design document (Release 2.0: the 160 MHz
grade), with the budget of a core cycle at 6.25 ns, the causes of the
trial's placed misses and the changes, and was read by a reviewer who had
the specification and the plan only (design review rows X1 to X9). The
trial of the 1.3 scripts at 6.25 ns placed at -1.275 ns. Two RTL rounds,
each a copy or an earlier decode of state that exists, so that no cycle,
latency, interlock or microcode word moves, took it to -0.297 ns against the
bar of -0.31 ns (Runs, Release 2.0):

- C1: the FIFO's head word is selected by a one-hot copy of the read pointer,
  in four copies, one per 16 bits (the select had reached its 512 mux
  inputs through seven buffers in series).
- C2: each lane keeps the NWRITE shift, `scan_length - 31`, in a register of
  its own, loaded with the new maximum in the cycle that `scan_length` takes
  it.
- C3: lane 1 reads its register file through copies of the issue stage's
  read addresses.
- C4: the Newton unit's last-pass flag is decoded in M1, each half product
  takes its own copy of the A operand, and the operand and term selects
  their own copies of the grant.
- Round 2: the Newton issue stage recodes each half of B into nine radix-4
  Booth digits, so that M1 only selects and adds partial products.

The flow builds at 6.25 ns and repairs to the sign-off's 0.215 ns of
uncertainty (the locked limit holds it at both grades, 27.5 ps more than 3%
of 6.25 ns). The ECO stage now also puts a buffer back on an input port whose
loads the repair after global routing had moved off its input buffer, which
the first release run found on `core_rst_n` (sign-off `electrical`).

Release 1.3.1 against 2.0, each from its own clean-checkout `make signoff`:

| Figure | 1.3.1 (140 MHz) | 2.0 standard grade (140 MHz) | 2.0 fast grade (160 MHz) |
| --- | --- | --- | --- |
| Cells after synthesis / standard-cell area | 47,280 / 726,573 um2 (at 7.142 ns) | 48,047 / 739,218 um2, +1.7% (at 6.25 ns) | the same netlist |
| Cells in the layout, buffers and ties aside (sign-off `size`) | 45,492 | 46,650 | the same |
| Flops, clock gates, gated share | 6,681, 739, 97.8% | 6,792, 751, 97.8% | the same |
| Outline, routed utilization | 2229 x 1486 um, 53.4% | 2229 x 1486 um, 53.96% | the same |
| Placed `core_clk` WNS at 6.25 ns | -1.275 ns (trial of the 1.3 scripts) | -0.297 ns | the same |
| Setup, slow corner with OCV and 0.215 ns uncertainty (sign-off) | +0.483 ns | +1.016 ns | +0.124 ns |
| Hold, every corner and mode (sign-off) | +0.086 ns | +0.057 ns | +0.057 ns |
| Power, idle / transform-only / full load (own runs, typical) | 2.949 / 9.609 / 32.317 mW | 3.083 / 9.807 / 32.963 mW | 3.402 / 10.229 / 37.546 mW |
| Idle standard-cell power, share of full load | 2.485 mW, 8.7% | 2.619 mW, 8.9% | 2.872 mW, 8.6% |
| Full-load power (sign-off) | 30.104 mW | 30.695 mW | 34.949 mW |
| IR drop at the workload's power, worse rail (sign-off) | 0.324% | 0.321% | 0.367% |
| IR drop at 1.25 times full load, VDD / VSS (own) | 0.433% / 0.290% | 0.361% / 0.427% | 0.412% / 0.488% |
| Cycles per vertex, one directional light | 39.00 | 39.00 | 39.00 |
| Vertex rate | 3.59 M/s | 3.59 M/s | 4.10 M/s |

Unless a row says otherwise, the figures come from `make signoff
SIGNOFF_ARGS=--record` on a clean checkout of 8808b73 with an empty build
folder (run release-2.0 in `runs/release_2_0.rst`), which built the layout
once from the sources and signed it off at both grades with every own check.

| Target | Bar | Measured | Run |
| --- | --- | --- | --- |
| Fast grade, routed setup, func and shift, slow corner with 5% OCV and uncertainty | at least +0.05 ns (with 0.1875 ns), SIGNOFF PASS | +0.124 ns with 0.215 ns, so +0.152 ns with 0.1875 ns; SIGNOFF PASS (30 passed, faults 2 of 2) | sign-off `slack` of `moraine_tnl_160mhz.toml` |
| Standard grade on the same layout, routed setup | at least +0.1 ns, SIGNOFF PASS | +1.016 ns; SIGNOFF PASS (30 passed, faults 25 of 25) | sign-off `slack` of `moraine_tnl.toml` |
| Hold, every corner and mode, both grades | not negative | +0.057 ns at both (func, fast corner); shift +0.091 ns | sign-off `slack` |
| Placed `core_clk` WNS at 6.25 ns | no worse than -0.31 ns | -0.297 ns (TNS -2.8 ns), from -1.275 ns | `make place`, round r2 |
| Port budgets, port skew, slew, capacitance, fanout | the sign-off's limits at both grades | all pass; port skew 0.139 ns at the slow corner (limit 0.5 ns) | sign-off `slack`, `clocks`, `electrical` |
| Clock-tree slew, every pin of the tree | within 1 ns, as in 1.3.1 | 377.0 ps at the slow corner, at a leaf buffer's input (1.3.1: 374.9 ps); 128.7 ps at the registers at the typical corner against 150 ps (sign-off `clocks`); the same layout at both grades, and slew does not depend on the period | `make check-clock-slew` |
| Throughput, one directional light | at most 40 cycles per vertex (aim 39.0) | 39.00 at both grades; 4.10 M vertices/s at 160 MHz, 3.59 M at 140 MHz | bench `+test=throughput` |
| Bench | 12 of 12 at the nominal period and at 6.25 ns | 12 of 12 (16 of 16 items) in both sign-offs; 12 of 12 at 6.25 ns from random initial values | sign-off `bench` of both, `make bench-fast` |
| Gate-level runs | every run on the synthesis and the final netlist | 24 of 24 at each grade | sign-off `gatesim` |
| Seeds 1 to 16 from random initial values | every run | 192 of 192 | `make bench-seeds` on the working tree of 3dac8a5's RTL |
| Mutants | no survivor; at least one mutant in each changed unit, drawn or planted | 30 of 30 and 20 of 20 at 140 MHz; at 160 MHz 27 of 30 and 20 of 20, the three survivors caught by the recovery check at 6.25 ns; planted faults in the FIFO, the lanes, the issue stage and the Newton unit, each failing `test=transform` | sign-off `mutants`, `faults`; `tests/faults/fast_survivors.sh` |
| Coverage | at least 90% of lines and branches | 98.6% and 98.6% | sign-off `coverage` |
| Final netlist proved equal to the RTL | proved | EQUIVALENT; the sign-off's `equiv` and `rtl` pass | `make final-equiv`, sign-off |
| Scan shift through every chain | each chain's length, every flop known | 8 chains (613, and 882 to 883), every flop known after the flush, pass | `make check-scan` |
| No unknown control output after reset | none | none, in three runs (both resets together, core first, fabric first) | `make check-reset` |
| Reset recovery at 160 MHz | within the windows at 160 MHz (Resets, Recovery at 160 MHz) | RECOVERY PASS, 19 ranges in 12 logs; a log with a core reset back after 7 cycles fails | `make check-recovery-fast`, `make fault-recovery-fast` |
| Cells | within the locked ceiling; area after synthesis at most 8% above 1.3.1's | 46,650 cells (ceiling 62,000 planned, 93,000 checked); 739,218 um2, +1.7% | sign-off `size`, synthesis |
| Full-load power, standard grade | own run at most 34.90 mW, sign-off at most 32.51 mW | 32.963 mW and 30.695 mW | `make check-power`, sign-off `power` |
| Full-load power, fast grade | own run at most 39.89 mW, sign-off at most 37.16 mW | 37.546 mW and 34.949 mW | `make own-checks-fast`, sign-off `power` of the fast grade |
| Idle standard-cell power | at most 15% of full load at both grades; the 8% aim's pending row renewed | 8.9% (140 MHz) and 8.6% (160 MHz); pending row renewed | `make check-power` at both grades, `signoff/pending` |
| Transform-only power; SRAM enables | at most 55% of full load; no SRAM in idle, no light bank in transform-only | 29.8% and 27.2%; none and none at both grades | `make check-power` at both grades |
| Flops behind clock gates, spares apart | at least 92% | 97.8% (6,642 of 6,792), with the six root gates | `make check-gating` |
| Static IR drop | 1.6% at the workload's power; at most 2% per rail at 1.25 times full load at the fast grade's power | 0.321% and 0.367% (sign-off, both grades); 0.412% VDD and 0.488% VSS at 1.25 times the fast grade's 37.5 mW | sign-off `ir`, `make own-checks-fast` |
| DRC (main deck and the kit's extra decks), LVS, antennas | clean | clean; extra decks 0 markers on the final GDS (45 minutes) | sign-off `drc`, `lvs`, `antenna`; `make drc-extra` on the clean build |
| Spares and decap | islands and mix by the 1.3 rules, 1% to 3% of the area after synthesis; decap in the free rows | 71 islands, 1,491 spares, 2.52% (2.94% with ties), every register within 193.7 um; 107,088 decap cells | `make check-floorplan-final`, `make check-spares` |
| Rebuild | the final DEF and GDS byte for byte from a clean checkout | DEF `89aaeecc37e6b71b2784b8150fea3047`, GDS `6020ad011414393f2b64daa77fd1c389` in the working build and the clean build | `md5sum` |
| Sign-off | SIGNOFF PASS on both configurations with every own check, then `--release` on both | SIGNOFF PASS at both grades (30 passed each; faults 25 of 25 and 2 of 2), every own check of both grades, make exit 0 in 106 minutes; `--release` on both: SIGNOFF PASS, 31 passed each, record 20 of 20 | `make signoff SIGNOFF_ARGS=--record`, `signoff run ... --release` |


## Targets of release 1.3.1

Release 1.3.1 is release 1.3 with one new header bit,
bit 118 of beat 0, set when the vertex's clip-space w is zero or negative,
made in the metal layers alone on the release 1.3 database with 49 of its
spare cells. Its figures come from `make signoff SIGNOFF_ARGS=--record` on a
clean checkout of 3523075 (empty build folder, 89 minutes), which built release
1.3 from the sources and ran its whole sign-off and own checks, then built
the change (the patched copy of the sources, its synthesis, the metal change
on the 1.3 database and the flow's finishing steps) and ran the change's own
sign-off configuration (`signoff/moraine_tnl_eco.toml`), its views, proof
and own checks, followed by `signoff run signoff/moraine_tnl_eco.toml
--release` on the same build (SIGNOFF PASS, 32 passed, 26 minutes), unless
the row says otherwise (record in `runs/release_1_3_1.rst`). Later commits
hold documents and records, and drop a log filter from the error path of
the change's layout step in `eco.mk`. CI passed 20 of 20 steps on fresh clones of
3523075 and eb9ffb6 (`bash .ci/run` with an empty home folder, 11 minutes
each). The `make eco-*` targets and `eco/` files that the
rows and the section below name are those of commit 3523075; HEAD no longer
has them.

| Target | Bar | Measured | Run |
| --- | --- | --- | --- |
| Bench, 12 runs on the patched RTL | all pass | 12 of 12 (16 of 16 items) | sign-off `bench` of the change |
| The w flag on both lanes: 0 at the origin and off it, -1 LSB, 0x80000000, +1 LSB, the second vertex of a pair, two-sided, back to back, around core resets | bit 118 and bits 117:96 of every beat 0 against the model | 358 vertices in the new phase of `test=edges`, 106 with the flag, every case on both lanes | bench `+test=edges` |
| Bench on the patched synthesis and the change's netlist | every run from three random starts and all ones | 24 of 24 | sign-off `gatesim` of the change |
| Bench from random initial values | every run | seeds 1 to 16: 192 of 192 runs | `DESIGN=build/eco/src/design.json bash tests/seeds/run.sh` on the working build |
| Mutants caught | 85% and 70%, no survivor, one in the new logic drawn or planted | 30 of 30 and 20 of 20, no survivor; none drawn in the new logic, so a flag without w[31] is planted (`wflag_no_sign`) and caught by `test=edges` | sign-off `mutants`, `faults` |
| Coverage | 90% of lines and branches | 98.6% and 98.6% | sign-off `coverage` |
| Throughput, one directional light | at most 39.0 cycles per vertex | 39.00 | bench `+test=throughput` |
| Change's netlist against the patched RTL's synthesis | proved | pass | sign-off `equiv` |
| Change's netlist against the patched RTL | proved | pass; 494 of 22,503 points rest on 20,000 random cycles, as the sign-off notes | sign-off `rtl`, `make eco-equiv` (EQUIVALENT) |
| Frozen against release 1.3 | base layers, clock tree, pins, pin order, outline and ports as in 1.3; no cell added, removed, moved or resized | all six pass; 0 added, 0 removed, 0 moved, 0 resized; 150 nets rerouted | sign-off `frozen` |
| Layers against the 1.3 GDS | no base layer, TopMetal1, TopVia1 or TopMetal2 changed | Metal1 to Metal5 and Via1 to Via4 changed, nothing else (table below) | `make eco-masks` |
| Spares on the final layout | used spares on exactly their listed nets, the rest tied and open as placed | 49 held to the list, 1,442 unused as placed; a used spare left off the list fails (planted) | `make check-spares` on the change, sign-off `faults` |
| Routed setup, func and shift, slow corner with OCV and uncertainty | at least +0.1 ns | +0.483 ns | sign-off `slack` |
| Routed hold, every corner and mode | not negative | +0.086 ns | sign-off `slack` |
| The new paths | reported | setup at the slow corner +3.970 ns (lane 0) and +4.134 ns (lane 1); hold at the fast corner +0.169 ns and +0.141 ns, on the sign-off's extraction | `make risk-figures` on the change |
| Port budgets, port skew, slew, capacitance, fanout, clock-tree slew | the sign-off's limits | all pass; worst clock-tree slew 374.9 ps at the slow corner (1.3: 374.8 ps) against 1 ns, 127.4 ps at the registers at the typical corner against 150 ps | sign-off `slack`, `clocks`, `electrical`, `make check-clock-slew` |
| Full-load power, own run | at most 32.64 mW (1.3: 32.311) | 32.317 mW | `make check-power` on the change |
| Full-load power, sign-off figure | at most 30.40 mW (1.3: 30.098) | 30.104 mW | sign-off `power` |
| Idle standard-cell power | at most 2.51 mW (1.3: 2.485) | 2.485 mW | `make check-power` |
| Idle standard-cell power against full load | the pending row renewed | 8.7%, pending row renewed | `make check-power`, `signoff/pending` |
| Transform-only total power | at most 55% of full load | 9.609 mW, 29.7% | `make check-power` |
| SRAM enables, idle and transform-only | none; no light bank | none; none | `make check-power` |
| Flops behind clock gates, spares apart | at least 92% | 97.8% (6,531 of 6,681) | `python3 scripts/check_gating.py` on the patched synthesis |
| Static IR drop | 1.6% at the workload's power; 2% at 1.25 times | 0.324% VDD, 0.216% VSS; 0.433% VDD, 0.290% VSS | sign-off `ir`, `make check-ir` |
| DRC (kit main deck), LVS and antennas | no marker | clean (LVS: 191,883 instances, 61,084 nets, 220 ports); no antenna violation | sign-off `drc`, `lvs`, `antenna` |
| DRC, the kit's extra decks, on the change's GDS | no marker | no marker (862 rules) on the clean build's GDS, 36 minutes, and on the working build's, the same file, 42 minutes | `make eco-drc-extra` on the clean build |
| Scan shift through every chain of the change's netlist | each chain's length, every flop known | 8 chains (613 and 866 to 867), pass | `make check-scan` on the change |
| No unknown control output after reset | none | none | `make check-reset` on the change |
| The change's database rebuilt byte for byte | the same DEF and GDS | DEF `f68a1672…`, GDS `9f4827b3…` in the working build and the clean build; release 1.3 rebuilt as before (DEF `7b6c9fdd…`, GDS `43845bc6…`) | `md5sum` |
| Full sign-off of both configurations | SIGNOFF PASS on release 1.3 and on the change | SIGNOFF PASS for release 1.3 (30 passed, faults 20 of 20) and for the change (31 passed, `frozen` among them, faults 3 of 3), every own check on both; make exit 0 in 89 minutes | `make signoff SIGNOFF_ARGS=--record` on a clean checkout |
| Release 1.3.1 | SIGNOFF PASS with `--release` on the change's configuration | SIGNOFF PASS (32 passed, record 20 of 20 against the renewed `runs/signoff.csv`, faults 3 of 3), 26 minutes | `signoff run signoff/moraine_tnl_eco.toml --release` on the same build |

The block is one flat level, so no flat timing across a hierarchy is needed.
Density is left to the chip's fill run, since the block carries no metal
fill.

## Release 1.3.1

The rasterizer's integration found a gap in the vertex interface. A vertex
with clip-space w of zero or less has window coordinates that mean nothing,
and the only sign of it was the clip code, which is 0 for the point
(0, 0, 0, 0), so a receiver that draws every vertex with clip code 0 drew a
meaningless point. Release 1.3.1 sets bit 118 of beat 0 exactly when w, the
S15.16 word that the program writes to the clip coordinates, is zero or
negative, on both lanes and for one-sided and two-sided vertices; bits 119
and 117:96 stay zero and nothing else changes (Interface, Output beats).

The change is made the way a released block is changed: on the signed-off
1.3 database, in the metal layers alone, with the spare cells that 1.3
placed for it. Release 1.3's RTL, bench, constraints and flow scripts stay
as they are, so `make` still rebuilds its database byte for byte. The RTL,
model, case generator and bench changes are patches in `eco/` that `make`
applies to a copy of the sources (`build/eco/src`); `eco/wflag.tcl` makes
the change on the 1.3 final database; `signoff/moraine_tnl_eco.toml` signs
it off with the same locked limits, the patched copy as design and bench,
the patched RTL's synthesis for `equiv`, and a `[frozen]` table against
release 1.3. The plan is in the physical design document (Release 1.3.1: the
w flag in metal), written before the scripts and read by a reviewer who had
the specification and the plan only (design review rows W1 to W6).

- Each lane's flag is `w[31] | (w[30:0] == 0)` of its w register, ANDed
  with the header write of its macro and ORed into bit 54 of that macro's
  write data, the header's bit 22, which was a constant 0. The patched RTL
  describes exactly these gates, so the proofs compare like with like.
- The zero detect taps each w bit at the output of the inverter that the
  adders already have on it, or at the flop where only that has room below
  the fanout limit of 8. Two islands a lane reduce 13 taps each (NAND4,
  NAND3, two NAND2, O21AI, NOR3, NOR2, AND2), a third takes the other six
  bits and the header write and drives a `sg13g2_buf_4` towards the pin, and
  a `sg13g2_nand2_1` at the pin replaces the last inverter of the data bit,
  which keeps its input with an open output.
- The script finds every spare, tap and net by query, frees each used input
  from its tie net, and routes only the 150 touched nets on Metal2 and
  Metal3 while every other net is held as special wiring of its own shapes,
  so that the router moves no neighbour; the sign-off's `frozen` counts the
  same 150 nets rerouted and no cell added, removed, moved or resized.

| Island (centre, um) | Role | Spares used | Tied inputs moved |
| --- | --- | --- | --- |
| 12 (1207, 232) | lane 0, complements of w[16:4] | 8 | 20 |
| 19 (1038, 403) | lane 0, complements of w[3:2], w[0], w[17], w[19], w[28:21] | 8 | 20 |
| 29 (1207, 573) | lane 0, w[1], w[18], w[20], w[31], complements of w[30:29], flag and header write (`first`) | 7 | 15 |
| 34 (1715, 697) | lane 0, repeater | 1 | 1 |
| 48 (2058, 1011) | lane 0, nand2 at `u_obuf_hi` A_DIN[54] | 1 | 2 |
| 36 (1035, 743) | lane 1, complements of w[11:10], w[24:14] | 8 | 20 |
| 38 (1207, 913) | lane 1, complements of w[8:0], w[13], w[27:25] | 8 | 20 |
| 33 (1375, 697) | lane 1, w[9], w[12], w[28], w[31], complements of w[30:29], flag and header write (`second`) | 7 | 15 |
| 7 (1718, 149) | lane 1, nand2 at `u_obuf_lo` A_DIN[54] | 1 | 2 |

The 1.3.1 GDS against 1.3's, layer by layer (`make eco-masks`):

| Layer | Shapes in 1.3 | Added | Removed |
| --- | --- | --- | --- |
| Metal1 | 10,651,160 | 100 | 57 |
| Via1 | 4,243,519 | 100 | 57 |
| Metal2 | 5,137,423 | 2,073 | 942 |
| Via2 | 2,135,199 | 736 | 294 |
| Metal3 | 2,191,911 | 1,500 | 649 |
| Via3 | 1,216,421 | 0 | 47 |
| Metal4 | 325,021 | 0 | 78 |
| Via4 | 320,810 | 0 | 2 |
| Metal5 | 87,293 | 0 | 3 |
| every base layer, TopVia1, TopMetal1, TopMetal2 | | 0 | 0 |

Metal1 and Via1 change where new vias land on cell pins and where freed
tie wiring goes. Via3 to Metal5 only lose shapes: the router routes a net
whole, so the 68 existing nets that gain a load lost their old wires, some
of which ran on Metal4 and Metal5, and were routed anew on Metal2 and
Metal3. Keeping those wires needs a route of the new branch alone, which
the router refuses (a net whose own wire is held has its pins shut in), and
no choice of taps avoids it (physical design document, Routing). So nine
masks are remade: Metal1 to Metal5 and Via1 to Via4.

| Figure | Release 1.3 | Release 1.3.1 |
| --- | --- | --- |
| Setup, slow corner with OCV and uncertainty (sign-off) | +0.482 ns | +0.483 ns |
| Hold, every corner (sign-off) | +0.086 ns | +0.086 ns |
| The new paths (sign-off extraction) | | setup +3.970 and +4.134 ns (slow), hold +0.169 and +0.141 ns (fast) |
| Power, idle / transform-only / full load (own runs, typical) | 2.949 / 9.607 / 32.311 mW | 2.949 / 9.609 / 32.317 mW |
| Idle standard-cell power | 2.485 mW | 2.485 mW |
| Full-load power (sign-off) | 30.098 mW | 30.104 mW |
| IR drop at the workload's power, VDD / VSS (sign-off) | 0.32% / 0.22% | 0.324% / 0.216% |
| IR drop at 1.25 times full load, VDD / VSS | 0.433% / 0.290% | 0.433% / 0.290% |
| Spare cells used | 0 of 1,491 | 49 of 1,491 |
| Tied spare inputs moved to signals | | 115, from 33 tie nets |
| Nets rerouted | | 150 |
| Cells added, removed, moved, resized | | 0, 0, 0, 0 |

## Release 1.3

Release 1.3 keeps the RTL of 1.2 (frozen at 9b6c525), its bench and
expected beats, its constraints and its outline, and adds spare cells and
decap to the base layers, so that the next functional change can be made in
the metal layers alone (Metal1 to TopMetal1 and their vias; the block draws
nothing on TopMetal2) on the 1.3
database. The plan is in the physical design document (Spare cells and
decap) and was read by a reviewer through eight concrete cases (design
review rows S1 to S21).

- 71 spare islands stand on a staggered 170 um grid over every row, one grid
  row on the centre line, and 13 of them were added where row space was
  still out of reach. Every register is within 200 um of an island centre
  (194.2 um at worst), the reach that a one-gate fix on a path at the
  design's tenth-percentile slack (0.84 ns) can afford while keeping
  +0.1 ns.
- Each island holds 21 cells in the netlist's own proportions: inverters
  and buffers of drive 1 and 4, NAND2 (two), NOR2, AND2, OR2, NAND3, NOR3,
  NAND4, AOI21, AOI22, OAI21, XOR2, XNOR2, a mux, one scan flop with reset and
  two antenna diodes. No clock gate, since a metal fix could not balance a
  new gated branch. 1,491 spares take 2.52% of the area after synthesis, and
  with their 426 tie cells 2.94%.
- Every spare input is tied low through a tie cell of its island (at most 8
  loads each), every output is open, and the flops sit in reset off the
  tree and off the scan chains. The islands are placed `FIXED` and
  `dont_touch` before the first global placement, so no repair, the tree
  builder or the ECO stage touches them. `make check-spares` holds all this
  on the final layout against the plan that the placement wrote, with a
  planted fault, and the CI floorplan check holds count, mix, reach and
  area on the placed design.
- `make views` writes the spare-cell inventory (`moraine_tnl_spares.csv`,
  every spare with its island, place, unit region and tied pins) and an
  island table with the nearest clock leaves that can take one more flop.
- 108,438 decap cells (1.327 mm2, 3.69 nF between VDD and VSS at the
  typical corner by the kit's transistor models, 82 uW of leakage) fill the
  free rows before detailed routing, and 22,798 fill cells only the gaps of
  one to three sites. Within 10 um of the clock trunk's 81 buffers stand
  1,212 of them (40 pF), and of the six root gates 76 (2.4 pF). The ECO
  stage lifts decap and fill for its repair and puts back every decap whose
  sites stayed free before it reroutes.
- The final GDS has its dates cleared, and three clean checkouts (80ccfae
  twice and f5e6630) built the same DEF (MD5
  `7b6c9fdd76328fdf84ca6ce5d3d64865`) and GDS
  (`43845bc6f509bbccaa65f2d675bec53a`).
- The signal pins keep their edges and regions, but 129 of 218 moved along
  their edges with the placement, as 130 had from 1.1 to 1.2. Holding them
  at 1.2's places was tried and dropped: the tree then came out larger and
  idle standard-cell power missed its target (2.754 mW against 2.72).
- A probe made one change in the metal layers alone on the 1.3 database
  (`make probe-metal-fix`): two spare inverters of the nearest island into
  the data input of `u_lane0.w2_value[4]`, routed with no violation, every
  cell in place, the changed netlist proved equal to the RTL, and 0.131 ns of
  the register's 2.189 ns of setup slack spent.
- The proofs treat the spares as logic without a load: `make final-equiv`
  drops the decap and fill and lets off the 142 diodes, and the sign-off's
  `rtl` proves the RTL's 6,681 registers and leaves the 71 spare flops out.

Release 1.2 against 1.3, each from its own clean-checkout `make signoff`:

| Figure | 1.2 | 1.3 |
| --- | --- | --- |
| setup, slow corner, sign-off | +0.397 ns | +0.482 ns |
| hold, worst corner, sign-off | +0.040 ns | +0.086 ns |
| placed `core_clk` WNS / TNS, ideal clocks | -0.473 / -7.0 ns | -0.471 / -22.4 ns |
| power, own runs: idle / transform only / workload | 3.053 / 9.716 / 32.671 mW | 2.949 / 9.607 / 32.311 mW |
| standard cells, idle / workload | 2.589 / 28.981 mW (8.9%) | 2.485 / 28.622 mW (8.7%) |
| power, sign-off figure (of it leakage) | 30.505 mW (0.013 mW) | 30.098 mW (0.096 mW) |
| static IR drop VDD / VSS, sign-off / own at 1.25 times | 0.26% / 0.21%; 0.340% / 0.276% | 0.32% / 0.22%; 0.433% / 0.290% |
| utilization routed, spares counted, decap and fill not | 52.3% | 53.4% |
| clock latency, slow corner; worst clock-tree slew | 1.97 to 2.32 ns; 262.8 ps | 2.07 to 2.50 ns; 374.8 ps |
| wire length, vias | 4.012 m, 472,705 | 3.980 m, 482,003 |

Setup and hold moved with the placement around the islands; the netlist
after synthesis is the same. The decap adds 0.08 mW of leakage to every run,
and a smaller fabric tree (0.20 mW against 0.39 mW) took more than that off
the idle figure. The worst IR node and the worst clock-tree slew (at the
input of one leaf buffer) rose and stay far inside their limits.

Cells in the final layout by kind (`scripts/layout_cells.py`):

| Cells in the final layout | 1.2 | 1.3 |
| --- | --- | --- |
| logic, flops, clock gates, tie cells of the logic | 36,831, 6,681, 739, 2,247 | 36,906, 6,681, 739, 2,260 |
| clock tree buffers, repair and port buffers | 1,157, 9,862 | 1,236, 10,893 |
| antenna diodes of the router | 4 | 4 |
| spare cells, spare tie cells | none | 1,491, 426 |
| decap, fill | none, 398,398 | 108,438, 22,798 |
| SRAMs | 11 | 11 |
| all | 455,930 | 191,883 |

### Targets of release 1.3

Release 1.3's figures come from `make signoff SIGNOFF_ARGS=--record` on a
clean checkout of f5e6630 (empty build folder, 52 minutes), followed by
`make signoff SIGNOFF_ARGS=--release` on the same build (SIGNOFF PASS, 31
passed, make exit 0, 32 minutes), unless the row says otherwise (record in
`runs/release_1_3.rst`). CI passed 17 of 17 steps on fresh clones of
2cbc0d8, 49503df and 2688a12.

| Target | Bar | Measured | Run |
| --- | --- | --- | --- |
| Bench, 12 runs against the bit-exact model | all pass | 12 of 12 pass (16 of 16 items) | sign-off `bench` |
| Bench from Verilator's random initial values | every run passes | seeds 1 to 16: 192 of 192 runs (RTL unchanged since 9b6c525) | `make bench-seeds` on 80ccfae (seeds 14 and 16 in CI) |
| Faults planted in copies of the project, the spare check's among them | each fails its check | 20 of 20 | sign-off `faults` |
| Throughput, one directional light | at most 39.0 cycles per vertex | 39.00 (39.00 at shininess 128) | bench `+test=throughput` |
| Mutants caught | 85% of all, 70% of control, no survivor | 30 of 30, 20 of 20, no survivor | sign-off `mutants` |
| Coverage | 90% of lines and branches | 98.6% lines, 98.6% branches | sign-off `coverage` |
| Cells after synthesis | equal to 1.2's (47,318), spares apart | 47,318 | sign-off `size` |
| Spare islands, every register within reach | a grid over every row, 200 um | 71 islands (58 on the grid, 13 added); worst register 194.2 um, placed and final | `make check-floorplan` (CI), `make check-floorplan-final` |
| Spare area | 1% to 3% of the area after synthesis | 2.52% (1,491 cells, 18,293 um2); 2.94% with the 426 tie cells | `make check-floorplan` |
| Spares on the final layout | inputs tied, outputs open, off the chains, as placed | pass; planted fault caught | `make check-spares`, sign-off `faults` |
| Decap | free rows before detailed routing, fill only where no decap fits | 108,438 decap cells (1.327 mm2, 3.69 nF typical); 22,798 fill cells in gaps of 1 to 3 sites | `make decap-report` |
| A change in the metal layers alone, as a probe | routed without a violation, every cell as placed, proved | two spare inverters into a lane 0 saturate register's data input: no router violation, every cell unchanged, proved equal to the RTL, 0.131 ns of setup at 100 um | `make probe-metal-fix` on 2688a12 |
| Full-load power, own run (eight lights with spot and attenuation) | at most 33.3 mW (1.2: 32.671) | 32.311 mW | `make check-power` |
| Full-load power, sign-off figure | at most 31.1 mW (1.2: 30.505) | 30.098 mW | sign-off `power` |
| Idle standard-cell power | at most 2.72 mW (1.2: 2.589) | 2.485 mW, decap leakage included | `make check-power` |
| Idle standard-cell power against full load | the pending row renewed (1.2's target: 8%) | **8.7%: 1.2's target still missed**, pending row renewed | `make check-power`, `signoff/pending` |
| Transform-only total power | at most 55% of full load | 9.607 mW, 29.7% | `make check-power` |
| SRAM enables, idle and transform-only | none; no light bank | none; none | `make check-power` |
| Flops behind clock gates, spares apart | at least 92% | 97.8% (6,531 of 6,681); the 71 spare flops are on no gate and no tree | `make check-gating` |
| Placed core_clk WNS, slow corner, ideal clocks | no worse than -0.357 ns (the placement bar of 1.0) | **-0.471 ns (TNS -22.4 ns): missed**, as in 1.2; the repair after the tree closes it (+0.482 ns routed) | `flow/report_timing.tcl` on the placed database |
| Die area and outline | 2229 x 1486 um (3,312,294 um2) | 3,312,294 um2 | sign-off `goals` |
| Utilization routed, spares counted, decap and fill not | 52% to 54% | 53.4% | `make check-floorplan-final` |
| Keep-out, pin sides, macro rows and orientation, no TopMetal2 | the floorplan | all pass | CI floorplan check, `make check-gds` |
| Scan chains | 8, chain 0 fabric, 1 to 7 within 10%, spares off | 613 and 866 to 867, shifted through on the routed netlist; no spare on a chain | `make check-scan`, `make check-floorplan-final` |
| No unknown control output after reset, from unknown flops | none | none | `make check-reset` |
| Final netlist against the RTL, spares in it | proved | proved (exit 0); the sign-off's `rtl` passes, 490 of 22,503 points by 20,000 random cycles | `make final-equiv`, sign-off `rtl` |
| Routed setup, func and shift, slow corner with OCV and uncertainty | at least +0.1 ns | +0.482 ns | sign-off `slack` |
| Routed hold, every corner and mode | not negative | +0.086 ns | sign-off `slack` |
| Port budgets, port skew, slew, capacitance, fanout | the sign-off's limits | all pass | sign-off `slack`, `clocks`, `electrical` |
| Clock-tree slew | within the constraints' limit | 374.8 ps worst at the slow corner against 1.0 ns; 127 ps at the registers at the typical corner against 150 ps | `make check-clock-slew`, sign-off `clocks` |
| Static IR drop, ten supply pins as sources | 1.6% at the workload's power; 2% at 1.25 times | 0.32% VDD, 0.22% VSS; 0.433% VDD, 0.290% VSS | sign-off `ir`, `make check-ir` |
| DRC (kit main deck) and LVS | no marker | clean (LVS: 191,883 instances, decap included) | sign-off `drc`, `lvs` |
| DRC, the kit's extra decks, on the 1.3 layout | no marker | no marker (862 rules), twice, 40 and 38 minutes | `make drc-extra` on the working build with the same DEF and GDS |
| The final layout rebuilt byte for byte | the same DEF and GDS | DEF `7b6c9fdd…`, GDS `43845bc6…` in three clean builds and the working build | `md5sum`, `runs/release_1_3.rst` |
| Full sign-off | SIGNOFF PASS | SIGNOFF PASS (30 passed, 4 not applicable, faults 20 of 20) with every own check, view, proof and figure passing | `make signoff SIGNOFF_ARGS=--record` on a clean checkout of f5e6630 |
| Release 1.3 | SIGNOFF PASS with `--release` | SIGNOFF PASS (31 passed, record 20 of 20 against the renewed `runs/signoff.csv`, faults 20 of 20), with every own check again; make exit 0 | `make signoff SIGNOFF_ARGS=--release` on the same build |

## Release 1.2

Release 1.2 takes power where no work is done and keeps the function, the
cycles, the bench and the outline of 1.1. A breakdown of 1.1's power by kind
and unit (`make power-breakdown`, `runs/power_breakdown.rst`) showed 303 of
the 359 clock buffers above the root gates serving only the free sinks, 3.3
mW in every cycle, and the Newton unit's multiplier toggling in the 80% of
cycles without an operation.

- The clock tree keeps its balance over every register and macro pin, but
  spaces its buffers up to 600 um apart, routes the nets above the register
  clusters on Metal4 and Metal5, and aims at a slew of 200 ps. It has 1,049
  buffers on `core_clk` in place of 2,637, 62 of them above the root gates
  in place of 359, and 2.0 to 2.3 ns of latency in place of 3.1 to 3.5 ns
  (`runs/clock_tree.rst`, physical design document).
- The Newton unit's operand, product, result and front-end registers load
  only with their valid, so synthesis gates them (42 more gates) and the
  multiplier stays still between operations (Specification, Power
  recovery; Design review, G1 to G7 and Q1 to Q2). The RTL of release 1.2 is
  frozen at 9b6c525.
- The database carries the kit's via resistances from detailed placement
  on, and the ECO stage reads its parasitics before its constraints. The
  ECO stage now reads slow setup 52 ps below the sign-off on the same path
  (60 ps in 1.1); the rest is the router's extractor (`runs/eco_timing.rst`).
- A clock gate in front of each SRAM would have taken the macro branches off
  the trunk, but the testbench accepts only the root and FIFO entry
  gates as gate cells; read and write enables held low outside an access
  were dropped because the timer then loses the access power.

Power at the typical corner by kind, own runs, in mW (1.1 / 1.2):

| Kind | Idle | Transform only | Workload |
| --- | --- | --- | --- |
| core clock buffers above the root gates | 4.321 / 1.302 | 4.321 / 1.302 | 4.321 / 1.302 |
| fabric clock buffers above the entry gates | 0.463 / 0.387 | 0.463 / 0.387 | 0.463 / 0.387 |
| root gates | 0.013 / 0.013 | 0.016 / 0.016 | 0.035 / 0.039 |
| trees below the root gates | 0.000 / 0.000 | 0.808 / 0.550 | 6.398 / 4.366 |
| leaf gates | 0.149 / 0.146 | 0.403 / 0.410 | 1.926 / 2.036 |
| trees below the leaf gates | 0.001 / 0.000 | 0.349 / 0.240 | 1.755 / 1.255 |
| flops | 0.739 / 0.734 | 3.013 / 2.644 | 13.805 / 11.116 |
| other logic | 0.006 / 0.006 | 2.020 / 1.610 | 12.305 / 8.480 |
| SRAM clock pins without access | 0.463 / 0.463 | 0.448 / 0.448 | 0.433 / 0.433 |
| SRAM accesses | 0.001 / 0.001 | 2.108 / 2.108 | 3.256 / 3.256 |
| total | 6.157 / 3.053 | 13.950 / 9.716 | 44.698 / 32.671 |

By unit, in mW (1.1 / 1.2); the clock root holds both clocks' buffers above
any gate, and memories the macros with their read-capture registers and the
selection logic in front of them:

| Unit | Idle | Transform only | Workload |
| --- | --- | --- | --- |
| clock root | 4.785 / 1.689 | 4.785 / 1.689 | 4.785 / 1.689 |
| decoder | 0.003 / 0.003 | 0.226 / 0.214 | 0.020 / 0.017 |
| FIFO | 0.540 / 0.538 | 0.587 / 0.585 | 0.540 / 0.538 |
| sequencer | 0.125 / 0.123 | 0.635 / 0.587 | 3.699 / 3.364 |
| lane 0 | 0.005 / 0.005 | 1.449 / 1.308 | 8.372 / 7.401 |
| lane 1 | 0.005 / 0.005 | 1.377 / 1.288 | 7.659 / 7.103 |
| Newton unit | 0.004 / 0.004 | 1.518 / 0.709 | 12.796 / 5.939 |
| formatter | 0.003 / 0.003 | 0.245 / 0.237 | 2.088 / 1.985 |
| memories | 0.667 / 0.663 | 3.104 / 3.075 | 4.707 / 4.611 |
| reset synchronizers | 0.021 / 0.021 | 0.025 / 0.024 | 0.033 / 0.025 |

The clock tree before and after, slow corner, routed:

| Figure | 1.1 | 1.2 |
| --- | --- | --- |
| buffers on `core_clk` / above the root gates | 2,637 / 359 | 1,049 / 62 |
| cells above the root gates | 85 `buf_1`, 25 `buf_2`, 21 `buf_4`, 182 `buf_8`, 40 `buf_16`, 6 inverters | 12 `buf_1`, 9 `buf_2`, 15 `buf_4`, 19 `buf_8`, 7 `buf_16` |
| root gates' clock pins | 1.31 to 2.31 ns | 0.91 to 1.38 ns |
| latency at all registers and macro pins, skew | 3.15 to 3.49 ns, 344 ps | 1.97 to 2.32 ns, 354 ps |
| skew within each root gate's subtree | 73 to 285 ps | 179 to 254 ps |
| worst clock-tree slew, slow / typical / fast | 183 / 124 / 82 ps | 263 / 186 / 161 ps |
| idle power of the buffers above the root gates | 4.32 mW | 1.30 mW |

The ECO stage against the sign-off (worst ends, same layout each):

| Check | 1.1 ECO / sign-off | 1.2 ECO / sign-off |
| --- | --- | --- |
| setup, slow corner | +0.255 / +0.315 ns, the same path | +0.345 / +0.397 ns, the same path |
| hold, slow corner | +0.158 / +0.224 ns, the same path | +0.087 / +0.061 ns, the same path |
| hold, fast corner, after the ECO's repair | +0.002 / +0.082 ns | +0.002 / +0.040 ns |

The idle target of 8% of full load is missed: idle fell by more than half,
but the full load fell by 27%, and what is left in idle (the trunk branches
to the SRAM pins and free flops, the fabric tree and 150 free flops) toggles
by design while the clocks run. It stands in `signoff/pending` with its
figure.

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
  area plan, V1 to V5 from release 1.1.1, and G1 to G7 and Q1 and Q2 from
  the two readings of the power plan of release 1.2).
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
- Release 1.2: 26.9% less power under full load (27.3% by the sign-off's
  figure) and 54.5% less idle standard-cell power than 1.1 on the same
  outline, with the function, cycles, bench and every other target of 1.1
  held, a designed clock tree, the Newton unit's load enables, the ECO stage
  timed with the kit's vias, and a whole sign-off run (SIGNOFF PASS) from a
  clean checkout of 7031e2b with every own check.
- Release 1.3: 71 spare islands with every register within 200 um, their
  inventory as a hand-off view and their state held by an own check with a
  planted fault, 108,438 decap cells in the free rows, the ECO stage putting
  the decap back, and the final layout rebuilt byte for byte, with every
  target of 1.2 held but the idle share, and a whole sign-off run (SIGNOFF
  PASS) from a clean checkout of f5e6630 with every own check; the kit's
  extra DRC decks clean on its layout.
- Release 1.3.1: the w flag in header bit 118, made in the metal layers
  alone on the 1.3 database with 49 spares of 9 islands, proved equal to the
  patched RTL, frozen against 1.3 (no cell added, removed, moved or
  resized; only Metal1 to Metal5 and Via1 to Via4 changed), and signed off
  on its own configuration (SIGNOFF PASS, also with `--release`) from a
  clean checkout of 3523075 with every own check on both releases.
- Release 2.0: the 160 MHz grade on a new layout at the outline of 1.3,
  placed at -0.297 ns against -0.31 ns after two RTL rounds that move no
  cycle, with the w flag in the RTL, signed off at 140 and 160 MHz from one
  clean-checkout `make signoff` with every own check of both grades and then
  with `--release` on both, the
  recovery windows at 160 MHz derived and checked, and the kit's extra DRC
  decks clean on its GDS.
- Release 2.1: the one-lane build's staging store and the eye normal's
  precision in every lit path mended, with a test of each that failed
  before the mend, two more colour faults found by the review of the mends
  mended with tests of their own, the stock store image and every ROM
  routine's word kept, a new layout at the outline of 1.3 signed off at 140
  and 160 MHz from one clean-checkout `make signoff` with every own check
  of both grades and then with `--release` on both, the kit's extra DRC
  decks clean on its GDS, and release 1.3.1's metal change kept in
  `eco/release_1_3_1`.
- Release 2.2: the eye normal at the normal's own scale in every lit path,
  with five tests and the last part of `test=exponents` that failed before
  the mend, the two Known limits of 2.1 removed, the flow's power recovery
  run in a hook of its own, and a new layout at the outline of 1.3 signed
  off at 140 and 160 MHz from one clean-checkout `make signoff` with every
  own check of both grades, with more setup and hold slack at both grades
  than 2.1.
- Release 1.1: 20.3% fewer cells and 22.3% less standard-cell area than 1.0,
  on a 12% smaller die, with a whole sign-off run (SIGNOFF PASS) from a clean
  checkout, every own check, the views and the known-risk figures, the
  release runs at 15565cc, and the kit's extra DRC decks clean on its
  layout.

Open and known weak in release 2.2:

- The throughput case takes 40.00 cycles per vertex, which meets the
  requirement of at most 40 with no margin and misses the project's aim of
  39.0 by one cycle; the scan of the normal costs it, and no order of the
  pair's words or rearrangement of its colour sum that we tried in the
  cycle model came under 80 cycles a pair (Runs, Release 2.2, Cycles). The
  plan's schedule bar of 72 cycles a pair (36 a vertex) is not met (80; 78
  in 2.1). Every other case takes up to 24 cycles a pair more than in 2.1
  (eight lights with 0 to 3 positional: 978 against 954).
- Routed utilization is 53.9%, 0.1 points under the 54% that keeps the
  outline, with power recovery after global routing; without it the same
  placement routed at 54.1%. The repairs move the cell area by about half a
  point between close netlists. 1,432 tie cells drive one SRAM test, mask or
  delay pin each (about 10,400 um2); the placement's repair gives every
  constant block pin a tie cell of its own again, so sharing them at the
  floorplan saved nothing.
- Power recovery keeps 0.1 ns of setup slack at the flow's estimate; the
  fast grade signs off with +0.192 ns. After the repairs of global routing
  the layout tool warns that switching neighbours could push the slew of 12
  SRAM data inputs over the aim of its repair (13 before the recovery, 7 in
  2.1; tools' log excerpts, Release 2.2). No limit asks for that, and the
  sign-off's electrical check passes (worst SRAM input slew 0.548 ns against
  0.595 ns).
- The eye normal keeps about 24 - log2(r) bits under an axis ratio r; the
  Accuracy section stops at 100 and beyond about 1,000 a highlight at
  shininess 128 can be off by more than 2^-9 (a Known limit). A host
  program that uses NSCAN must end with CLRS before the stock lit program
  runs, and the normal matrix no longer has an exponent word.
- The colour error at shininess 128 has a floor near 1e-3 from the S15.16
  step of the LOG2 result, half the limit.
- The one-lane build is checked by the bench run `lanes1_staging` alone,
  with stand-ins for the lane 1 instances that the bench counts; the other
  runs stop on limits set for two lanes, and no one-lane netlist was
  synthesized or laid out.
- The ECO stage's rule for a clock port over the fanout limit acted only in
  a probe in 2.1; neither routed layout needed it. Timing repair after
  global routing moves the loads of scan ports off their input buffers, and
  the ECO stage puts a buffer back; the repair itself is unchanged.
- The locked limits hold `core_clk`'s setup uncertainty to 0.215 ns in every
  func mode, so the fast grade is signed off with 0.215 ns, not 3% of
  6.25 ns (0.1875 ns).
- At 6.25 ns the locked bench checks only the general recovery limit of 16
  fabric cycles. Three mutants of the fast grade's draw survive the
  sign-off's bench there and are caught only by the project's recovery
  check (`tests/faults/fast_survivors.sh`). Resets of both pins are held to
  the 16-cycle limit alone at both grades.
- 206 of the 218 signal pins moved along their edges against 2.1, within
  their regions; the chip takes the 2.2 positions from its DEF or abstract.
  The stock microcode image is new, so a host must load the 2.2 image.
- Idle standard-cell power is 8.8% (140 MHz) and 8.5% (160 MHz) of full
  load, against the 8% aim of release 1.2 (pending row renewed), 0.4 and
  0.3 points under 2.1.
- The integration notes give the power, IR drop and clock insertion of 2.2
  at both grades, but their checks table and the spare-cell and decap
  sections keep the figures of the 1.3 run; those of 2.2 are in this README,
  the Runs document and the views.

Open and known weak from earlier releases, with their figures:

- Idle standard-cell power is 8.7% of full load in releases 1.3 and 1.3.1 (8.9% in 1.2)
  against release 1.2's target of 8% (pending, `signoff/pending`), after
  three attempts on the clock tree (`runs/clock_tree.rst`). What is left
  toggles while the clocks run: the trunk's branches to the SRAM pins, read
  flags and read-capture gates and to the free flops (0.95 mW), which the
  testbench keeps from a gate of their own, the fabric tree (0.20 mW), the
  free flops (0.73 mW), and now the decap's leakage (0.08 mW).
- Release 1.3.1's change remade nine masks, Metal1 to Metal5 and Via1 to
  Via4: the router routes a net whole, so the 68 nets that gained a load
  lost their old Metal4 and Metal5 pieces. A change that kept Metal4 and up
  would need a route of new branches alone, which the router cannot do.
- The change left two inverters (`rebuffer20365`, `rebuffer20367`) with
  their input on the data net and an open output, and four tie cells whose
  every load it freed with a net of no load; both stay in the netlist and
  in LVS as they are.
- The change's power runs and reset check drive the committed bench with the
  committed cases, which the change's own checks hold equal to the patched
  copy's (only `test=edges` differs). The sign-off's mutant draw put no
  mutant in the new logic; a planted fault stands in. No spare flop or diode
  has been used yet, and the spare flops' clock hook-up is untried.
- The change's `[frozen]` start is the release 1.3 DEF, since the sign-off
  cannot read the layout tool's database (`tools/README.rst`).
- A spare flop needs a clock leaf with room for one more pin: only 59 leaves
  of `core_clk` outside the inferred gates have room, the nearest is 198.5 um
  from an island at the median and 877 um at worst, so a register fix often
  needs a long clock wire. A spare flop used by a fix is not scanned, and the
  spares' faults are untestable; the project has no stuck-at coverage figure
  to price either.
- The reach is a Manhattan distance to the island's centre and does not go
  round the macros. A one-gate fix fits a path at the tenth-percentile slack,
  not the worst paths, and not inside the lanes' accumulate loop (5.5 ns
  bound). The spare area is 2.94% with the tie cells, near the 3% ceiling,
  which holds the mix to one flop an island; a word-wide change needs the
  base layers.
- 129 of the 218 signal pins moved along their edges against release 1.2,
  within their regions, so the chip must take the 1.3 positions from the
  DEF or abstract. Holding the pins cost the idle target.
- Seven islands have no unit within 100 um of them (unit region `none` in
  the inventory).
- The decap's capacitance counts its two transistors only, and its benefit is
  not measured, since only static IR drop is analysed.
- Placed setup reads -0.471 ns on the Newton multiplier, over the placement
  bar of -0.357 ns; the repair after the tree closes it and the routed
  layout has +0.482 ns.
- The clock tree's worst slew at the slow corner is 374.8 ps at the input of
  one leaf buffer (262.8 ps in 1.2), against a limit of 1 ns, and the own IR
  drop at 1.25 times the workload rose from 0.340% to 0.433% on VDD, at the
  west end of `u_obuf_hi`.
- The release 1.3 layout is 53.4% utilized, 0.6 points below the upper end
  of its band.
- The clock tree's skew within a unit subtree is 159 to 283 ps at the slow
  corner (`make clock-tree-report`), the price of the small tree of 1.2;
  routed hold is +0.086 ns at its worst.
- Unit figures of the power breakdown follow the nearest named load for
  unnamed cells, so they are not exact at unit borders.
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
- The ECO stage reads slow-corner setup 52 ps below the sign-off, since the
  router's extractor reads 3 to 6% more capacitance, and at the worst SRAM
  hold end 26 ps above it; only the worst ends were compared
  (`runs/eco_timing.rst`). The router also times an output budget against
  the late clock arrival, which no setting changes.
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
| `tests/` | stimulus, expected beats and host programs of the bench runs (`tests/cases/`), unit benches, model tests, netlist benches, the random-start runs (`tests/seeds/`), the one-lane run (`tests/lanes1/`), the fabric-reset probe (`tests/probes/`) and the faults that the sign-off plants (`tests/faults/`) |
| `eco/` | the scripts and patches of earlier metal changes that no layout of main needs, outside the build and CI, each with the commit at which it runs (`eco/README.rst`) |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc`, shared `common.sdc`, and the flow's `flow.sdc` |
| `flow/` | floorplan, macro placement, pins, power grid, scan and placement hooks, the ECO stage, view and risk-figure scripts; the physical design document |
| `scripts/` | the project's own checks: floorplan, spare cells, gating, scan shift, reset, power, IR drop, GDS and clock slew; the spare inventory and the decap and power reports |
| `signoff/` | sign-off configurations (the block at 140 MHz, at 160 MHz, and the extra DRC decks in a run of their own) with their shared settings, the locked limits and the pending list (one row: the idle share) |
| `doc/` | specification, interface, resets, integration notes, unit documents, verification plan, design review record |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | tool command lines, the synthesis script, versions and which tool runs each step |

## Tools

The sign-off is the machine's `signoff` command (version 1.6d), configured in
`signoff/moraine_tnl.toml` for the standard grade, `signoff/moraine_tnl_160mhz.toml`
for the fast grade and `signoff/moraine_tnl_extra.toml`
for the kit's extra DRC decks (release 1.3.1's change has its own,
kept in `eco/release_1_3_1`); only its SIGNOFF PASS counts as signed off. The
block also needs Verilator, OpenROAD (with OpenSTA) and OpenROAD-flow-scripts
with the ihp-sg13g2 platform, Yosys, KLayout, ImageMagick for the picture, the
IHP SG13G2 kit under `$PDK_ROOT`, ngspice for the decap's capacitance, Python 3, and the team's synthesis, layout,
simulation and equivalence tools, whose versions and command lines are in
`tools/`.

## Commands

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command: model tests, unit benches, the bench, its mutants and coverage through sign-off, the fabric-reset probe, the schedule cases' probe, the bench from random starts at seeds 14 and 16, the one-lane run, the bench at 6.25 ns with its recovery windows, the flow to placement with its checks, equivalence and the early sign-off run |
| `make bench` | the twelve bench runs through sign-off, after `make bench-cases` copies the committed cases to `build/eco/src/tests/cases`, where the bench reads them by default |
| `make bench-fast`, `make check-recovery-fast`, `make fault-recovery-fast` | the twelve bench runs at 6.25 ns from random initial values, their recovery ranges against the windows at 160 MHz, and the same check on a planted bad log |
| `make own-checks-fast` | the fast grade's own checks: power, enables and IR drop from runs at 6.25 ns (`build/power/flow_160mhz`), the recovery windows, and the three survivors of its mutant draw (`tests/faults/fast_survivors.sh`) |
| `make bench-seeds` | the twelve bench runs from Verilator's random initial values, seeds 1 to 16 (`BENCH_SEEDS=...` for others) |
| `make bench-lanes1` | the bench run `lanes1_staging` on the RTL with `LANES = 1` (`LANES=2 bash tests/lanes1/run.sh` runs it with two) |
| `make probe-reset-fabric` | `test=reset_fabric` with a probe in the decoder and the FIFO that checks the two lost-packet events |
| `make probe-pair-cases` | every case of the schedule table (Microcode, Schedule) on the top-level bench, its cycles per pair against the cycle model's |
| `make ucode` | assembles the microcode image and regenerates the routine ROM |
| `make cases` | regenerates the stimulus and expected beats from the model |
| `make place` | synthesis, floorplan and placement into `build/flow/` |
| `make ci-flow`, `make ci-equiv` | the flow's CI checks and the equivalence proof |
| `make final` | the flow to the GDS into `build/flow/`, with the ECO stage after routing (`make eco`) |
| `make signoff` | the whole sign-off at both grades: the flow to the GDS from the sources, the hand-off views and the proof of their netlist (`make final-equiv`), a whole sign-off run with its planted faults, then the own checks (`make own-checks`, the spare check among them), the known-risk figures, the power breakdown, the clock-tree report and the decap report; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make final-equiv` | proves the hand-off netlist equal to the RTL |
| `make probe-buffer-x` | a four-state run of the RTL that shows which data pins of the output buffer are ever unknown |
| `make drc-extra` | the kit's extra DRC decks on the final layout, in a sign-off run of their own (hours) |
| `make risk-figures`, `make pin-table` | the known-risk figures from the sign-off run's extraction; the integration notes' pin table from the final DEF |
| `make views` | the block's views for chip integration into `build/views/` (GDS, LEF, netlists, timing models and SPEF at three corners, mode constraints, the spare-cell inventory, power and IR reports) |
| `make power-breakdown` | the power of the three own runs by kind and unit, with the free sinks of the clock tree |
| `make clock-tree-report` | buffers, latency and skew of the core clock's trunk and of each root gate's subtree |
| `make check-spares` | the spare cells of the final layout against the plan that the placement wrote |
| `make probe-metal-fix` | a change in the metal layers alone on the final database with two spare inverters, its routing, cell comparison and proof |
| `make decap-report` | the decap's count, area, capacitance and leakage, and the decap beside the clock trunk and root gates |
| `python3 scripts/layout_cells.py DEF...` | the cells of final DEFs by kind, as in the release tables |
| `make picture` | a picture of the final layout (`doc/layout.png`, release 2.1's) |

`build/` is where every result goes; it can be a link to a cache folder.
