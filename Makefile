# moraine_tnl: models, tests, synthesis, layout and sign-off

SHELL := /bin/bash
PYTHON ?= python3

.PHONY: all ucode cases bench-cases bench-fast check-recovery-fast fault-recovery-fast test-model test-units bench bench-seeds bench-lanes1 probe-reset-fabric probe-pair-cases probe-metal-fix check check-gating ci signoff own-checks picture drc-extra

all: place

include flow.mk
include scripts/netsim.mk
include scripts/power.mk
include views.mk
include tools/probe.mk

# microcode image for the host and the routine ROM in the RTL
ucode:
	mkdir -p build/ucode
	$(PYTHON) ucode/asm.py --rom rtl/tnl_sequencer_rom.sv

# design file of the fast grade, for its sign-off configuration
GRADE_DESIGN := build/grade_160mhz/design.json

$(GRADE_DESIGN): design.json scripts/grade_design.py
	python3 scripts/grade_design.py 6.25 --out $@

# stimulus and expected beats of every bench run
cases:
	$(PYTHON) tests/cases/gen_cases.py

# The top-level bench reads its cases from build/eco/src/tests/cases when no
# +cases= is given, as the sign-off runs it; the generator writes them there
# too, and this copies the committed ones there without it.
BENCH_CASES := build/eco/src/tests/cases

bench-cases:
	mkdir -p $(BENCH_CASES)
	cp tests/cases/*.stim tests/cases/*.exp $(BENCH_CASES)/

# models, assembler and programs against the floating-point reference
test-model:
	$(PYTHON) tests/newton/test_model.py
	$(PYTHON) tests/ucode/run.py

# unit benches
test-units:
	bash tests/newton/run.sh
	bash tests/lane/run.sh
	bash tests/sequencer/run.sh
	bash tests/decoder/run.sh
	bash tests/fifo/run.sh
	bash tests/formatter/run.sh

# the top-level bench through the sign-off command
bench: bench-cases
	signoff run signoff/moraine_tnl.toml --only lock,design,bench --out build/signoff/bench

# the bench runs from random initial values, at each seed
BENCH_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16

bench-seeds: bench-cases
	bash tests/seeds/run.sh $(BENCH_SEEDS)

# test=lanes1_staging on the RTL built with one lane
bench-lanes1:
	bash tests/lanes1/run.sh

# every bench run at the fast grade's core period, and the recovery windows
# of pkt_ready at that clock, which the bench checks only against its
# general limit there
bench-fast: bench-cases
	PERIOD=6.25 BUILD=build/fast bash tests/seeds/run.sh 1

check-recovery-fast: bench-fast
	python3 scripts/recovery_check.py build/fast --prefix seed1.

# the same check on a copy of the logs with a core reset back too early,
# which it must reject
fault-recovery-fast: bench-fast
	rm -rf build/fast_fault
	mkdir -p build/fast_fault
	cp build/fast/seed1.test=*.log build/fast_fault/
	python3 tests/faults/recovery_core_early.py build/fast_fault/seed1.test=reset_core.log
	! python3 scripts/recovery_check.py build/fast_fault --prefix seed1. > build/fast_fault/check.log
	grep '^FAIL test=reset_core: core resets: 7 to' build/fast_fault/check.log

# test=reset_fabric again, with a probe in the decoder and the FIFO that the
# sign-off's bench may not have
probe-reset-fabric:
	bash tests/probes/run.sh

# every case of the schedule table (Microcode, Schedule) on the top-level
# bench, against the cycle model
probe-pair-cases:
	bash tests/probes/pair_cases.sh

check: test-model test-units bench probe-reset-fabric probe-pair-cases

# share of flops behind clock gates and the unit root gates
check-gating: $(SYNTH_NETLIST)
	python3 scripts/check_gating.py $(SYNTH_NETLIST)

ci:
	bash .ci/run

# A change in the metal layers alone on the final database, as a probe of the
# spare cells: two inverters of the island nearest to a lane 0 saturate
# register go into its data input, which keeps the function. The cells must
# stay as they were and the changed netlist must prove equal to the RTL.
PROBE_FIX_DIR := build/probe/metal_fix

probe-metal-fix: $(FINAL_DEF)
	rm -rf $(PROBE_FIX_DIR)
	mkdir -p $(PROBE_FIX_DIR)/views
	$(call METAL_FIX,$(FINAL_ODB),u_lane0.w2_value*,$(PROBE_FIX_DIR)) || (tail -20 $(PROBE_FIX_DIR)/fix.log; false)
	grep '^PROBE' $(PROBE_FIX_DIR)/fix.log
	python3 tests/probes/same_cells.py $(FINAL_DEF) $(PROBE_FIX_DIR)/fixed.def
	cp $(PROBE_FIX_DIR)/fixed.v $(PROBE_FIX_DIR)/views/moraine_tnl.v
	$(MAKE) --no-print-directory prove-final VIEWS_DIR=$(PROBE_FIX_DIR)/views FINAL_EQUIV_DIR=$(PROBE_FIX_DIR)/equiv

# the project's own checks of the final layout, and those of the fast grade:
# power, enables and IR drop from bench runs with the core clock at 6.25 ns,
# the recovery windows at that clock, and the survivors of the fast grade's
# mutant draw, which the bench at 6.25 ns cannot catch and that check must
OWN_CHECKS := check-gating check-floorplan-final check-spares check-scan check-reset check-power check-ir check-gds check-clock-slew

own-checks: $(OWN_CHECKS)

own-checks-fast:
	status=0; \
	$(MAKE) --no-print-directory check-power check-ir POWER_PERIOD_NS=6.25 POWER_DIR=build/power/flow_160mhz \
	  POWER_FULL_MAX_MW=39.89 || status=1; \
	$(MAKE) --no-print-directory check-recovery-fast || status=1; \
	$(MAKE) --no-print-directory fault-recovery-fast || status=1; \
	bash tests/faults/fast_survivors.sh || status=1; \
	exit $$status

# The whole sign-off of the layout, built once from the sources and signed
# off at both grades. The hand-off views and the proof of their netlist come
# before the sign-off runs, whose planted faults include one in that
# netlist. The own checks of both grades and the known-risk figures from the
# sign-off's extraction follow, then the power by kind and unit, the clock
# tree by part and the decap. Every step runs even when an earlier one
# fails, and any failing fails. SIGNOFF_ARGS=--record renews
# runs/signoff.csv from both runs.
SIGNOFF_ARGS ?=

signoff: $(FINAL_DEF) bench-cases $(GRADE_DESIGN)
	status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory final-equiv || status=1; \
	signoff run signoff/moraine_tnl.toml $(SIGNOFF_ARGS) --out build/signoff/full || status=1; \
	signoff run signoff/moraine_tnl_160mhz.toml $(SIGNOFF_ARGS) --out build/signoff/fast || status=1; \
	$(MAKE) --no-print-directory -k -j3 own-checks || status=1; \
	$(MAKE) --no-print-directory own-checks-fast || status=1; \
	$(MAKE) --no-print-directory risk-figures || status=1; \
	$(MAKE) --no-print-directory power-breakdown clock-tree-report decap-report || status=1; \
	exit $$status

# The kit's extra DRC decks on the final layout, in a run of their own since
# the latch-up deck alone takes hours. The run prints PASS for drc only when
# every deck ended without a marker.
drc-extra: $(FINAL_DEF)
	mkdir -p build/signoff
	signoff run signoff/moraine_tnl_extra.toml --only drc --out build/signoff/drc_extra | tee build/signoff/drc_extra.log
	grep -q '^PASS  drc' build/signoff/drc_extra.log

# the README's picture of the final layout
picture: $(FINAL_DEF)
	convert $(FLOW_DIR)/final.png -resize 900x -background white -flatten -colors 128 PNG8:doc/layout.png
