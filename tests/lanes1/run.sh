#!/usr/bin/env bash
# Top-level bench run test=lanes1_staging on the RTL built with LANES = 1 (LANES overrides it)
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
lanes=${LANES:-1}
build=${BUILD:-$root/build/lanes1/lanes$lanes}
limit=${LIMIT:-120}
mkdir -p "$build"
cd "$root"

# the top level with the parameter's default changed, as the bench has no LANES
top=rtl/moraine_tnl.sv
line='  parameter int LANES = 2'
count=$(grep -cxF "$line" "$top")
if [ "$count" != 1 ]; then
  echo "BENCH FAIL lanes1_staging: '$line' found $count times in $top, expected once"
  exit 1
fi
sed "s/^$line\$/  parameter int LANES = $lanes/" "$top" > "$build/moraine_tnl.sv"
grep -qxF "  parameter int LANES = $lanes" "$build/moraine_tnl.sv" || { echo "BENCH FAIL lanes1_staging: LANES not set"; exit 1; }

files=$(python3 -c '
import json, sys
design = json.load(open("design.json"))
bench = design["bench"]
rtl = [sys.argv[1] if f == "rtl/moraine_tnl.sv" else f for f in design["files"]]
print(" ".join(bench["files"][:1] + rtl + bench["files"][1:]))
' "$build/moraine_tnl.sv") || exit 1

# the bench build of tests/seeds/run.sh, with the stand-ins of the lane 1 instances
start=$SECONDS
verilator --binary --timing --timescale 1ns/1ps -j 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  -I"$root/tb" -I"$root/rtl" -I"$root" \
  --top-module tnl_tb -Mdir "$build/obj" -o bench $files tests/lanes1/lane1_standins.sv > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; echo "BENCH FAIL lanes1_staging: the build failed"; exit 1; }
echo "build with LANES = $lanes: $((SECONDS - start)) s"

log="$build/lanes1_staging.log"
start=$SECONDS
timeout "$limit" "$build/obj/bench" +test=lanes1_staging +cases="$root/tests/cases" +period_ns=7.142 > "$log" 2>&1
status=$?
grep '^lanes1:\|^tnl_tb: first mismatch\|^tnl_tb:   expected\|^tnl_tb:   got\|^BENCH FAIL\|^FIGURE cycles' "$log"
echo "run: $((SECONDS - start)) s"

last=$(grep -v '^- ' "$log" | tail -n 1)
if [ "$status" = 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL\|^%Error' "$log"; then
  echo "BENCH PASS lanes1_staging with LANES = $lanes"
  exit 0
fi
[ "$status" = 124 ] && echo "timed out after $limit s"
echo "FAIL lanes1_staging with LANES = $lanes (exit $status, last line: $last)"
exit 1
