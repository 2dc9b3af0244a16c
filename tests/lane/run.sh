#!/bin/sh
# Builds the lane bench in Verilator and runs it for three seeds, for both
# lanes with 32 and 20 registers. LANE and REGISTERS pick one of them, BUILD
# the output folder.
set -e

here=$(cd "$(dirname "$0")" && pwd)
lanes=${LANE:-0 1}
counts=${REGISTERS:-32 20}

for lane in $lanes; do
  for registers in $counts; do
    build=${BUILD:-$here/../../build/lane/bench}/lane${lane}_r$registers
    mkdir -p "$build"

    verilator --binary --timing -j 4 --top-module tb_lane -GLANE="$lane" -GREGISTERS="$registers" \
      -F "$here/files.f" --Mdir "$build" -o tb_lane > "$build.log" 2>&1 ||
      { cat "$build.log"; exit 1; }

    for seed in 1 2 3; do
      "$build/tb_lane" +seed="$seed"
    done
  done
done
