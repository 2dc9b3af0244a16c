#!/bin/sh
# Builds the formatter unit bench with Verilator, for two lanes and one, and runs it
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/ports/formatter}
seeds=${SEEDS:-"1 2 3 4"}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

port="$root/rtl/tnl_formatter_port.sv"
formatter="$root/rtl/tnl_formatter.sv"

# planted faults: 1 a port that issues one read too many, 2 the follow bit left in
# the beats, 3 a reservation one entry short
plant() {
  sed "$2" "$1" > "$build/$(basename "$1")"
  cmp -s "$1" "$build/$(basename "$1")" && { echo "planted bug did not apply"; exit 2; }
  echo "$build/$(basename "$1")"
}
case "${PLANT:-0}" in
  1) port=$(plant "$port" 's/(credits <= 3.d3)/(credits <= 3'"'"'d4)/') ;;
  2) formatter=$(plant "$formatter" 's/beat\[119\] = 1.b0;/beat[119] = view[119];/') ;;
  3) formatter=$(plant "$formatter" 's/> 10.d256)/> 10'"'"'d257)/') ;;
esac

sources="$root/rtl/tnl_sram.sv $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v
  $port $formatter $root/tests/formatter/tnl_formatter_tb.sv"

failed=0
for lanes in 2 1; do
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique -GLANES=$lanes \
    --top-module tnl_formatter_tb -Mdir "$build/obj$lanes" -o tnl_formatter_tb \
    $sources > "$build/build$lanes.log" 2>&1 || { cat "$build/build$lanes.log"; exit 1; }
  for seed in $seeds; do
    log="$build/lanes${lanes}_seed$seed.log"
    "$build/obj$lanes/tnl_formatter_tb" +verilator+rand+reset+2 +verilator+seed+$seed +seed=$seed > "$log" 2>&1 || true
    verdict=$(grep "^BENCH" "$log" | tail -n 1)
    echo "lanes $lanes seed $seed: $(grep -h 'drain rate\|^emits' "$log" | tr '\n' ' ')$verdict"
    case "$verdict" in
      "BENCH PASS") ;;
      *) failed=$((failed + 1)); grep -m 5 ERROR "$log" || true ;;
    esac
  done
done
[ "$failed" = 0 ]
