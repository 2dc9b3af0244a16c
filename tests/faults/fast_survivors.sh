#!/usr/bin/env bash
# The three mutants that the 160 MHz sign-off's draw left alive, each in a
# copy of the sources, through the bench at 6.25 ns and the recovery check,
# which must reject every one of them.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD:-$root/build/fast_survivors}
rm -rf "$work"
mkdir -p "$work"
cd "$root"

copy() {
  mkdir -p "$work/$1"
  git ls-files | tar cf - -T - | tar xf - -C "$work/$1"
  mkdir -p "$work/$1/build"
  (cd "$work/$1" && python3 tests/cases/gen_cases.py > /dev/null)
}

# survivor 7: the core reset synchronizer sees test_mode stuck at 0
copy test_mode_low
python3 - "$work/test_mode_low" <<'PY'
import sys
path = sys.argv[1] + "/rtl/moraine_tnl.sv"
text = open(path).read()
old = "    .rst_n_in  (core_rst_n),\n    .test_mode (test_mode),"
assert text.count(old) == 1
open(path, "w").write(text.replace(old, "    .rst_n_in  (core_rst_n),\n    .test_mode (1'b0),"))
PY

# survivor 22: the core handshake leaves WAIT whatever the fabric side shows
# survivor 27: bit 0 of the core handshake's view of the fabric state stuck at 0
for name in wait_any state_bit0; do
  copy $name
  python3 - "$work/$name" $name <<'PY'
import sys
root, name = sys.argv[1:3]
handshake = open(root + "/rtl/tnl_fifo_handshake.sv").read()
mutant = handshake.replace("module tnl_fifo_handshake", "module tnl_fifo_handshake_mutant", 1)
if name == "wait_any":
    old = "        if (other_view == WAIT || other_view == RUN) begin"
    assert mutant.count(old) == 1
    mutant = mutant.replace(old, "        if (1'b1 || other_view == RUN) begin")
else:
    at = mutant.index(") u_state_sync (")
    start = mutant.rfind("tnl_sync #(", 0, at)
    mutant = mutant[:start] + "tnl_sync_mutant #(" + mutant[start + len("tnl_sync #("):]
    sync = open(root + "/rtl/tnl_sync.sv").read()
    old = "      stage1 <= d;"
    assert sync.count(old) == 1
    sync_mutant = sync.replace("module tnl_sync", "module tnl_sync_mutant", 1).replace(old, "      stage1 <= d & ~WIDTH'(1);")
    open(root + "/rtl/tnl_sync.sv", "w").write(sync + "\n" + sync_mutant)
open(root + "/rtl/tnl_fifo_handshake.sv", "w").write(handshake + "\n" + mutant)
fifo = open(root + "/rtl/tnl_fifo.sv").read()
old = "  tnl_fifo_handshake u_core_handshake ("
assert fifo.count(old) == 1
open(root + "/rtl/tnl_fifo.sv", "w").write(fifo.replace(old, "  tnl_fifo_handshake_mutant u_core_handshake ("))
PY
done

caught=0
for name in test_mode_low wait_any state_bit0; do
  (cd "$work/$name" && PERIOD=6.25 BUILD=build/fast bash tests/seeds/run.sh 1 > build/bench.log 2>&1)
  if (cd "$work/$name" && python3 scripts/recovery_check.py build/fast --prefix seed1. > build/recovery.log 2>&1); then
    echo "$name: not caught"
  else
    caught=$((caught + 1))
    echo "$name: caught, $(grep -m1 '^FAIL' "$work/$name/build/recovery.log")"
  fi
done
echo "$caught of 3 survivors caught by the recovery check at 6.25 ns"
[ "$caught" = 3 ]
