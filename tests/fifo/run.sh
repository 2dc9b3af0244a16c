#!/bin/sh
# Builds the FIFO unit bench with Verilator, runs it over several seeds, then the handshake model
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/ports/fifo}
seeds=${SEEDS:-"1 2 3 4 5 6 7 8"}
mkdir -p "$build"

sources="$root/rtl/tnl_sync.sv $root/rtl/tnl_reset_sync.sv $root/rtl/tnl_clock_gate.sv $root/tb/tnl_tb_pkg.sv $root/tb/sg13g2_slgcp_1.sv $root/rtl/tnl_fifo_handshake.sv $root/rtl/tnl_fifo.sv"

# PLANT=1 builds a copy of the FIFO whose tracker never drops a cut packet
if [ "${PLANT:-0}" = 1 ]; then
  sed 's/dropping <= remaining_next != 8.d0;/dropping <= 1'"'"'b0;/' "$root/rtl/tnl_fifo.sv" > "$build/tnl_fifo.sv"
  cmp -s "$root/rtl/tnl_fifo.sv" "$build/tnl_fifo.sv" && { echo "planted bug did not apply"; exit 2; }
  sources="$root/rtl/tnl_sync.sv $root/rtl/tnl_reset_sync.sv $root/rtl/tnl_clock_gate.sv $root/tb/tnl_tb_pkg.sv $root/tb/sg13g2_slgcp_1.sv $root/rtl/tnl_fifo_handshake.sv $build/tnl_fifo.sv"
fi

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --top-module tnl_fifo_tb -Mdir "$build/obj" -o tnl_fifo_tb \
  $sources "$root/tests/fifo/tnl_fifo_tb.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

failed=0
for seed in $seeds; do
  "$build/obj/tnl_fifo_tb" +verilator+rand+reset+2 +verilator+seed+$seed +seed=$seed > "$build/seed$seed.log" 2>&1 || true
  verdict=$(grep "^BENCH" "$build/seed$seed.log" | tail -n 1)
  echo "seed $seed: $(grep -h 'throughput\|recovery at most' "$build/seed$seed.log" | tr '\n' ' ')$verdict"
  case "$verdict" in
    "BENCH PASS") ;;
    *) failed=$((failed + 1)); grep -m 5 ERROR "$build/seed$seed.log" || true ;;
  esac
done

python3 "$root/tests/fifo/handshake_model.py" || failed=$((failed + 1))
[ "$failed" = 0 ]
