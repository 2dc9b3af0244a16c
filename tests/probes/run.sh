#!/bin/sh
# Runs test=reset_fabric with the probe of its lost-packet events bound into the decoder and the FIFO
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/probes/reset_fabric}
seeds=${SEEDS:-"1 2 3 4"}
events=${EVENTS:-2}
mkdir -p "$build"
cd "$root"

# the sign-off's bench, with the probe file added at the end
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["bench"]["files"] if f != "tb/tnl_tb_pkg.sv"))')

verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module tnl_tb -Mdir "$build/obj" -o tnl_tb \
  tb/tnl_tb_pkg.sv $rtl $bench tests/probes/reset_fabric_probe.sv > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  echo "PROBE FAIL reset_fabric: the build failed"
  exit 1
}

failed=0
for seed in $seeds; do
  log="$build/seed$seed.log"
  "$build/obj/tnl_tb" +verilator+seed+$seed +test=reset_fabric +cases=tests/cases +period_ns=7.142 +probe_events=$events > "$log" 2>&1
  status=$?
  grep -h "^reset_fabric probe:\|^PROBE FAIL\|^BENCH FAIL" "$log"
  bench=$(grep "^BENCH" "$log" | tail -n 1)
  probe=$(grep "^PROBE" "$log" | tail -n 1)
  if [ "$status" = 0 ] && [ "$bench" = "BENCH PASS" ] && ! grep -q "^PROBE FAIL" "$log" && \
     [ "${probe#PROBE PASS}" != "$probe" ]; then
    echo "seed $seed: $probe"
  else
    echo "seed $seed: failed (exit $status, ${bench:-no bench verdict}, ${probe:-no probe verdict})"
    failed=$((failed + 1))
  fi
done

if [ "$failed" = 0 ]; then
  echo "PROBE PASS reset_fabric: seeds $seeds"
else
  echo "PROBE FAIL reset_fabric: $failed of the seeds $seeds failed"
  exit 1
fi
