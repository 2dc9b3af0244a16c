#!/usr/bin/env bash
# Sequencer unit bench in Verilator, for two lanes and one, then the assembled programs
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/sequencer}
seed=${SEED:-1}
bench=$root/tests/sequencer
rtl=$root/rtl

command -v verilator >/dev/null || { echo "verilator not found"; exit 1; }

# two builds side by side, two compile jobs each, without C++ optimization
build_bench() {
  local out=$1
  local lanes=$2
  local rom=$3
  mkdir -p "$out"
  verilator --binary --timing -j 2 --timescale 1ns/100ps \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
    -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-UNUSEDSIGNAL \
    -GLANES=$lanes --top-module tb_tnl_sequencer -Mdir "$out" \
    -I"$bench" \
    "$bench/sequencer_reference_pkg.sv" \
    "$bench/sequencer_cases_pkg.sv" \
    "$rom" \
    "$rtl/tnl_clock_control.sv" \
    "$rtl/tnl_sequencer_fetch.sv" \
    "$rtl/tnl_sequencer_control.sv" \
    "$rtl/tnl_sequencer_scoreboard.sv" \
    "$rtl/tnl_sequencer_issue.sv" \
    "$rtl/tnl_sequencer.sv" \
    "$bench/tb_tnl_sequencer.sv" > "$out/build.log" 2>&1
}

build_pair() {
  local prefix=$1
  local rom=$2
  build_bench "$build/${prefix}2" 2 "$rom" &
  local build_two=$!
  build_bench "$build/${prefix}1" 1 "$rom" &
  local build_one=$!
  wait $build_two || { cat "$build/${prefix}2/build.log"; exit 1; }
  wait $build_one || { cat "$build/${prefix}1/build.log"; exit 1; }
}

passed=0
failed=0
run_bench() {
  local log=$1
  shift
  local status=0
  "$@" > "$log" 2>&1 || status=1
  cat "$log"
  local line
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1 || true)
  if [ -z "$line" ]; then
    failed=$((failed + 1))
    return
  fi
  passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
  # a bench that stopped with errors but reported no failed test still fails
  if [ $status -ne 0 ] && [ "$(echo "$line" | cut -d' ' -f3)" -eq 0 ]; then
    failed=$((failed + 1))
  fi
}

# unit cases on the bench's loadable ROM
build_pair lanes "$bench/model/tnl_sequencer_rom.sv"
for lanes in 2 1; do
  run_bench "$build/lanes$lanes/run.log" "$build/lanes$lanes/Vtb_tnl_sequencer" +seed="$seed"
done

# The assembled programs run on the ROM built with them. STORE_IMAGE and
# ROM_SOURCE take another pair of files instead.
if [ -n "${STORE_IMAGE:-}" ] && [ -n "${ROM_SOURCE:-}" ]; then
  store=$STORE_IMAGE
  rom=$ROM_SOURCE
else
  mkdir -p "$build/program"
  store=$build/program/store.hex
  rom=$build/program/tnl_sequencer_rom.sv
  rm -f "$store" "$rom"
  python3 "$root/ucode/asm.py" -o "$store" --rom "$rom" > "$build/program/asm.log" 2>&1 || cat "$build/program/asm.log"
fi
if [ -f "$store" ] && [ -f "$rom" ]; then
  build_pair program "$rom"
  for lanes in 2 1; do
    run_bench "$build/program$lanes/run.log" "$build/program$lanes/Vtb_tnl_sequencer" +seed="$seed" +store="$store"
  done
else
  echo "no assembled programs to run"
  failed=$((failed + 1))
fi

echo "sequencer: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
