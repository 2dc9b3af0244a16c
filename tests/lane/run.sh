#!/bin/sh
# Builds the lane bench in Verilator and runs it for three seeds.
# LANE=0 or 1 selects the lane instance, BUILD the output folder.
set -e

here=$(cd "$(dirname "$0")" && pwd)
lane=${LANE:-1}
build=${BUILD:-$here/../../build/lane/bench}/lane$lane
mkdir -p "$build"

verilator --binary --timing -j 4 --top-module tb_lane -GLANE="$lane" \
  -F "$here/files.f" --Mdir "$build" -o tb_lane > "$build.log" 2>&1 ||
  { cat "$build.log"; exit 1; }

for seed in 1 2 3; do
  "$build/tb_lane" +seed="$seed"
done
