#!/usr/bin/env bash
# Top-level bench from random initial values, every run at each seed given
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/seeds}
design=${DESIGN:-design.json}
limit=${LIMIT:-120}
seeds=${*:-1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16}
mkdir -p "$build"
cd "$root"

# files, timescale, runs and the first clock's period (PERIOD overrides it)
# from design.json, or
# from DESIGN (relative to the project's root) for another copy of the sources
read_design() {
  python3 -c '
import json, sys
design = json.load(open(sys.argv[2]))
bench = design["bench"]
key = sys.argv[1]
if key == "files":
    print(" ".join(bench["files"][:1] + design["files"] + bench["files"][1:]))
elif key == "timescale":
    print(bench["timescale"])
elif key == "period":
    print(design["clocks"][0]["period_ns"])
else:
    print("\n".join(bench["plusargs"]))
' "$1" "$design"
}

files=$(read_design files) || exit 1
timescale=$(read_design timescale) || exit 1
period=${PERIOD:-$(read_design period)} || exit 1
mapfile -t runs < <(read_design runs)
[ "${#runs[@]}" -gt 0 ] || { echo "no runs in design.json"; exit 1; }

# the sign-off's bench build, with every flop and memory word random
verilator --binary --timing --timescale "$timescale" -j 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  -I"$root/tb" -I"$root/rtl" -I"$root" \
  --top-module tnl_tb -Mdir "$build/obj" -o bench $files > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; echo "build failed"; exit 1; }

passed=0
failed=0
for seed in $seeds; do
  for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log="$build/seed$seed.$name.log"
    start=$EPOCHREALTIME
    timeout "$limit" "$build/obj/bench" +verilator+rand+reset+2 +verilator+seed+"$seed" \
      $run +period_ns="$period" > "$log" 2>&1
    status=$?
    seconds=$(awk -v a="$start" -v b="$EPOCHREALTIME" 'BEGIN { printf "%.1f", b - a }')

    # the last line of the bench's own, past the simulator's closing notes
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$status" = 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL\|^%Error' "$log"; then
      verdict=PASS
      passed=$((passed + 1))
    else
      verdict=FAIL
      failed=$((failed + 1))
      [ "$status" = 124 ] && last="timed out after $limit s"
    fi
    printf 'seed %-3s %-18s %s %6s s  %s\n' "$seed" "$name" "$verdict" "$seconds" \
      "$([ "$verdict" = PASS ] || grep -m 1 '^BENCH FAIL' "$log" || echo "$last")"
  done
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ] && [ "$passed" -gt 0 ]
