#!/usr/bin/env bash
# Cycles per pair of every case of the schedule table on the top-level bench,
# against the cycle model (tests/probes/pair_cases.py)
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/probes/pair_cases}
mkdir -p "$build/cases"
cd "$root"

python3 tests/probes/pair_cases.py write "$build/cases" > "$build/write.log" 2>&1 || {
  cat "$build/write.log"
  echo "PROBE FAIL pair_cases: the cases could not be written"
  exit 1
}

# the sign-off's bench on the RTL, as tests/seeds/run.sh builds it
files=$(python3 -c '
import json
design = json.load(open("design.json"))
bench = design["bench"]
print(" ".join(bench["files"][:1] + design["files"] + bench["files"][1:]))')
verilator --binary --timing --timescale 1ns/1ps -j 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  -I"$root/tb" -I"$root/rtl" -I"$root" \
  --top-module tnl_tb -Mdir "$build/obj" -o bench $files > "$build/build.log" 2>&1 || {
  tail -30 "$build/build.log"
  echo "PROBE FAIL pair_cases: the build failed"
  exit 1
}

while read -r name _; do
  timeout 600 "$build/obj/bench" +verilator+seed+1 +test="$name" +cases="$build/cases" \
    +period_ns=7.142 > "$build/cases/$name.log" 2>&1
done < "$build/cases/cases.txt"

python3 tests/probes/pair_cases.py check "$build/cases"
