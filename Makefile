# moraine_tnl: models, tests, synthesis, layout and sign-off

SHELL := /bin/bash
PYTHON ?= python3

.PHONY: all ucode cases test-model test-units bench check check-gating ci signoff

all: place

include flow.mk

# microcode image for the host and the routine ROM in the RTL
ucode:
	mkdir -p build/ucode
	$(PYTHON) ucode/asm.py --rom rtl/tnl_sequencer_rom.sv

# stimulus and expected beats of every bench run
cases:
	$(PYTHON) tests/cases/gen_cases.py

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
bench:
	signoff run signoff/moraine_tnl.toml --only lock,design,bench --out build/signoff/bench

check: test-model test-units bench

# share of flops behind clock gates and the unit root gates
check-gating: $(SYNTH_NETLIST)
	python3 scripts/check_gating.py $(SYNTH_NETLIST)

ci:
	bash .ci/run

signoff:
	signoff run signoff/moraine_tnl.toml --out build/signoff/full
