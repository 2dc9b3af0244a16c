#!/usr/bin/env bash
# Cycles per pair of the throughput case on the sequencer RTL, against model/schedule.py
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/ucode/pair_rate}
rom=${ROM_SOURCE:-$root/rtl/tnl_sequencer_rom.sv}
rtl=$root/rtl

command -v verilator >/dev/null || { echo "verilator not found"; exit 1; }
mkdir -p "$build"
python3 "$root/ucode/asm.py" -o "$build/store.hex" > "$build/asm.log"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_pair_rate -Mdir "$build/obj" \
  "$rom" \
  "$rtl/tnl_clock_control.sv" \
  "$rtl/tnl_sequencer_fetch.sv" \
  "$rtl/tnl_sequencer_control.sv" \
  "$rtl/tnl_sequencer_scoreboard.sv" \
  "$rtl/tnl_sequencer_issue.sv" \
  "$rtl/tnl_sequencer.sv" \
  "$rtl/tnl_newton_rom.sv" \
  "$rtl/tnl_newton_front.sv" \
  "$rtl/tnl_newton_mul.sv" \
  "$rtl/tnl_newton.sv" \
  "$root/tests/ucode/tb_pair_rate.sv" > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

failed=0
for program in lit unlit; do
  lighting=$([ $program = lit ] && echo 1 || echo 0)
  "$build/obj/Vtb_pair_rate" +store="$build/store.hex" +lighting=$lighting > "$build/$program.log"
  measured=$(awk '/^cycles/ { printf "%.2f", $2 / $4 }' "$build/$program.log")
  range=$(cd "$root" && python3 - "$program" <<'PY'
import sys
from model import schedule
from model.isa import entry_address
machine, ivb = schedule.throughput_machine()
program = sys.argv[1]
machine.scene.lighting = program == "lit"
entry = entry_address(machine.space, program)
periods = [schedule.estimate(machine.space, entry, lambda run: machine.context(ivb), machine.lane,
                             params={"phase": phase})[0] for phase in range(4)]
print("%.2f %.2f" % (min(periods), max(periods)))
PY
)
  low=${range% *}
  high=${range#* }
  if [ -z "$measured" ]; then
    echo "$program: no result"; failed=1; continue
  fi
  if awk -v m="$measured" -v l="$low" -v h="$high" 'BEGIN { exit !(m >= l && m <= h) }'; then
    echo "$program: $measured cycles per pair on the RTL, model $low to $high"
  else
    echo "$program: $measured cycles per pair on the RTL, model $low to $high: MISMATCH"
    failed=1
  fi
done
exit $failed
