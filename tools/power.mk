# Simulator command lines for the power runs of scripts/power.mk

POWER_SIM_TOOL ?= poppy

# netlist bench that writes SAIF: build folder, file list
# Warnings are not fatal: the cells read from Liberty carry no timescale and
# the clock gate is a latch, and both only draw warnings.
POWER_SIM_BUILD = $(POWER_SIM_TOOL) verilate --binary --timing --trace-saif --trace-underscore -Wno-fatal \
  --top power_bench -Mdir $(1) -f $(2)

# the built bench: build folder
POWER_SIM_BENCH = $(1)/Vpower_bench
