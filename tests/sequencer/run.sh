#!/usr/bin/env bash
# Sequencer unit bench: builds and runs it in Verilator for two lanes and one
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/sequencer}
seed=${SEED:-1}
bench=$root/tests/sequencer
rtl=$root/rtl

command -v verilator >/dev/null || { echo "verilator not found"; exit 1; }

# both builds side by side, two compile jobs each, without C++ optimization
build_bench() {
  local lanes=$1
  local out=$build/lanes$lanes
  mkdir -p "$out"
  verilator --binary --timing -j 2 --timescale 1ns/100ps \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
    -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-UNUSEDSIGNAL \
    -GLANES=$lanes --top-module tb_tnl_sequencer -Mdir "$out" \
    -I"$bench" \
    "$bench/sequencer_reference_pkg.sv" \
    "$bench/sequencer_cases_pkg.sv" \
    "$rtl/tnl_clock_control.sv" \
    "$rtl/tnl_sequencer_fetch.sv" \
    "$rtl/tnl_sequencer_control.sv" \
    "$rtl/tnl_sequencer_scoreboard.sv" \
    "$rtl/tnl_sequencer_issue.sv" \
    "$rtl/tnl_sequencer.sv" \
    "$bench/tb_tnl_sequencer.sv" > "$out/build.log" 2>&1
}

build_bench 2 &
build_two=$!
build_bench 1 &
build_one=$!
wait $build_two || { cat "$build/lanes2/build.log"; exit 1; }
wait $build_one || { cat "$build/lanes1/build.log"; exit 1; }

passed=0
failed=0
for lanes in 2 1; do
  out=$build/lanes$lanes
  if "$out/Vtb_tnl_sequencer" +seed="$seed" > "$out/run.log" 2>&1; then
    status=0
  else
    status=1
  fi
  cat "$out/run.log"
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -1 || true)
  if [ -z "$line" ]; then
    failed=$((failed + 1))
    continue
  fi
  passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
  # a bench that stopped with errors but reported no failed test still fails
  if [ $status -ne 0 ] && [ "$(echo "$line" | cut -d' ' -f3)" -eq 0 ]; then
    failed=$((failed + 1))
  fi
done

echo "sequencer: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
